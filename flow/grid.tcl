# ============================================================================
# grid.tcl : narrow straps and their vias between reserved tracks
# ============================================================================

# The kit asks 0.072 um from a wire wider than 0.032 um, so between two
# reserved tracks of M6 or M7 only minimum-width wires fit. The grid
# generator cannot drop a via on a strap that narrow (its via shapes overhang
# the crossing), so these straps and their vias are drawn here, every wire on
# a track and every via the kit's default one for the pair of layers.

proc net_swire {net} {
  set swires [$net getSWires]
  if {[llength $swires] > 0} {
    return [lindex $swires 0]
  }
  return [odb::dbSWire_create $net ROUTED]
}

# Draws minimum-width wires of one net on the tracks first, first + step,
# ... of a layer, over the core or over an area {x0 y0 x1 y1} in database
# units; with pins, each wire is also a pin.
proc narrow_straps {net_name layer_name first step {pins 0} {area {}}} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set net   [$block findNet $net_name]
  if {$area eq ""} {
    set core [$block getCoreArea]
    set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  lassign $area x_min y_min x_max y_max
  set grid  [$block findTrackGrid $layer]
  set half  [expr {[$layer getWidth] / 2}]
  set swire [net_swire $net]

  set bterm [$block findBTerm $net_name]
  if {$pins && $bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }

  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set drawn 0
  for {set index $first} {$index < [llength $tracks]} {incr index $step} {
    set center [lindex $tracks $index]
    if {$horizontal} {
      if {$center - $half < $y_min || $center + $half > $y_max} continue
      set box [list $x_min [expr {$center - $half}] $x_max [expr {$center + $half}]]
    } else {
      if {$center - $half < $x_min || $center + $half > $x_max} continue
      set box [list [expr {$center - $half}] $y_min [expr {$center + $half}] $y_max]
    }
    odb::dbSBox_create $swire $layer {*}$box STRIPE
    if {$pins} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$box
      $bpin setPlacementStatus FIRM
    }
    incr drawn
  }
  return $drawn
}

proc default_via {lower_name upper_name} {
  foreach via [[[ord::get_db] getTech] getVias] {
    if {[$via isDefault] && [[$via getBottomLayer] getName] eq $lower_name
        && [[$via getTopLayer] getName] eq $upper_name} {
      return $via
    }
  }
  error "grid: no default via from $lower_name to $upper_name"
}

proc strap_shapes {net layer_name} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Puts a via on every crossing of two lists of shapes, into the net's wiring,
# where the via's metal on each layer lies within that layer's shape.
proc cross_vias {net via lower upper} {
  set bottom [$via getBottomLayer]
  set top    [$via getTopLayer]
  set enclosures {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $bottom || $layer eq $top} {
      lappend enclosures $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set swire [net_swire $net]
  set placed 0
  foreach a $lower {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $upper {
      lassign $b bx0 by0 bx1 by1
      set x0 [expr {max($ax0, $bx0)}]
      set y0 [expr {max($ay0, $by0)}]
      set x1 [expr {min($ax1, $bx1)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$x0 >= $x1 || $y0 >= $y1} continue
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set inside 1
      foreach {layer box} $enclosures {
        lassign $box vx0 vy0 vx1 vy1
        lassign [expr {$layer eq $bottom ? $a : $b}] sx0 sy0 sx1 sy1
        if {$x + $vx0 < $sx0 || $y + $vy0 < $sy0 || $x + $vx1 > $sx1 || $y + $vy1 > $sy1} {
          set inside 0
        }
      }
      if {!$inside} continue
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr placed
    }
  }
  return $placed
}

# Puts the default via of two adjacent layers on every crossing of a net's
# straps on them.
proc strap_vias {net_name lower_name upper_name} {
  set net [[ord::get_db_block] findNet $net_name]
  return [cross_vias $net [default_via $lower_name $upper_name] \
    [strap_shapes $net $lower_name] [strap_shapes $net $upper_name]]
}

# Puts the default via on every crossing of the supply pins of the blocks of
# one master, on the lower layer, with the net's straps on the upper layer.
proc block_pin_vias {net_name master_name lower_name upper_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    foreach pair [[$inst findITerm $net_name] getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] eq $lower_name} {
        lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return [cross_vias $net [default_via $lower_name $upper_name] $pins [strap_shapes $net $upper_name]]
}
