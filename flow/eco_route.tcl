# ============================================================================
# eco_route.tcl : changed nets of a routed level routed again
# ============================================================================

source $::env(LAYOUT_FLOW)/route_repair.tcl
source $::env(LAYOUT_FLOW)/clock_trunks.tcl

# Location and master of every cell, so that moved and resized cells are
# found after a change.
proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc placed_cells {} {
  set placed [dict create]
  foreach inst [$::block getInsts] {
    dict set placed [$inst getName] [cell_state $inst]
  }
  return $placed
}

# Where a trunk changes M6 track the router can step across on M4, between
# two M5 stubs (run r41, 0.12 um at the top), which the clock layer rule
# forbids, and it does so again when the net is routed anew. Such a net
# loses its wires and is routed alone with M5 as the lowest layer; it
# reaches its pins through via stacks. Wire pieces below M5 up to 2 um long
# and within 1 um of one of the net's own pins are pin access.
proc jogged_trunks {floor} {
  set jogged {}
  set reach  [um 1]
  set access [um 2]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [clock_trunks [clock_network $::block] $floor] {
    if {[$net getWire] eq "NULL"} continue
    set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $floor} continue
      set near 0
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      foreach pin [expr {$length <= $access ? $pins : {}}] {
        set dx [expr {max(0, [$pin xMin] - [$shape xMax], [$shape xMin] - [$pin xMax])}]
        set dy [expr {max(0, [$pin yMin] - [$shape yMax], [$shape yMin] - [$pin yMax])}]
        if {hypot($dx, $dy) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend jogged $net
        break
      }
    }
  }
  return $jogged
}

# Wires of every net whose cells are new, moved or resized are taken out,
# and the router puts them back, within the incremental global route that
# the caller started before its changes.
proc route_changes {placed report} {
  global block tech fill_cells rule_route_top_layer rule_clock_layer
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"

  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement

  detailed_route -output_drc $report -verbose 1 \
    -bottom_routing_layer M2 -top_routing_layer $rule_route_top_layer

  # Extraction refuses a layout with shorts, so markers left here are
  # cleared as after the first detailed route: the nets in violation are
  # routed anew.
  for {set pass 1} {$pass <= 2 && [route_violations $report] > 0} {incr pass} {
    puts "eco: [route_violations $report] violations left, pass [expr {$pass + 1}],\
   [clear_violations $report] nets routed anew"
    detailed_route -output_drc $report -verbose 1 \
      -bottom_routing_layer M1 -top_routing_layer $rule_route_top_layer
  }
  puts "eco: [route_violations $report] violations left"

  set clock_floor [[$tech findLayer $rule_clock_layer] getRoutingLevel]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set jogged [jogged_trunks $clock_floor]
    puts "eco: [llength $jogged] trunk nets with a jog below $rule_clock_layer"
    if {[llength $jogged] == 0} break
    foreach net $jogged {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $report -verbose 1 \
      -bottom_routing_layer $rule_clock_layer -top_routing_layer $rule_route_top_layer
  }
  puts "eco: [route_violations $report] violations left"
}
