# ============================================================================
# rules.tcl : manufacturability rules tightened onto the stock kit
# ============================================================================

# Sourced by every stage after the design is loaded. The track reserve is
# written into the database once; padding and layers are settings of the
# tools and are given again at each stage.

set rule_top_layer   $::env(LAYOUT_TOP_LAYER)
set rule_clock_layer M5
set rule_reserve_every 5

# ----------------------------------------------------------------------------
# Padding of cells with five or more signal pins
# ----------------------------------------------------------------------------

set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "rules: one site of padding on [llength $padded_masters] masters"

# ----------------------------------------------------------------------------
# Reserved tracks on M6 and M7
# ----------------------------------------------------------------------------

set die [$block getDieArea]

# A partition whose signals stop at M5 still draws its supply on M6, so M6
# is reserved at every level and M7 where the level routes on it.
set reserve_top [expr {max([[$tech findLayer $rule_top_layer] getRoutingLevel], [[$tech findLayer M6] getRoutingLevel])}]
set reserved_layers {}
foreach name {M6 M7} {
  if {[[$tech findLayer $name] getRoutingLevel] <= $reserve_top} {
    lappend reserved_layers $name
  }
}

set existing_reserve 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $reserved_layers} {
    incr existing_reserve
  }
}

# Each reserved track is covered by an obstruction of the wire's width over
# the whole outline, so neither the router nor the grid can put metal there.
if {$existing_reserve == 0} {
  foreach name $reserved_layers {
    set layer [$tech findLayer $name]
    set grid  [$block findTrackGrid $layer]
    set half  [expr {[$layer getWidth] / 2}]
    set reserved 0
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    for {set index 0} {$index < [llength $tracks]} {incr index $rule_reserve_every} {
      set position [lindex $tracks $index]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer \
          [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
      } else {
        odb::dbObstruction_create $block $layer \
          [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
      }
      incr reserved
    }
    puts "rules: $reserved of [llength $tracks] tracks of $name reserved"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Clock nets that reach no register or macro pin (those above the leaf
# buffers) are kept between M5 and the level's clock layer, M6 in a
# partition and M7 at the top. In a partition that is above its signals,
# whose top layer is M5.
set rule_clock_top_layer $::env(LAYOUT_CLOCK_TOP_LAYER)
set_routing_layers -signal M2-$rule_top_layer -clock $rule_clock_layer-$rule_clock_top_layer

set rule_route_top_layer $rule_top_layer
if {[[$tech findLayer $rule_clock_top_layer] getRoutingLevel] > [[$tech findLayer $rule_top_layer] getRoutingLevel]} {
  set rule_route_top_layer $rule_clock_top_layer
}
