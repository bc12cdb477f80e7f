# ============================================================================
# break_layout.tcl : routed database with one rule broken
# ============================================================================

read_db $::env(LAYOUT_IN_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set case  $::env(CONFORMANCE_BREAK)

proc add_path {net layer_name x0 y0 x1 y1} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "break_layout: $layer_name wire on [$net getName] from ([expr {double($x0) / $::dbu}]\
 [expr {double($y0) / $::dbu}]) to ([expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}])"
}

# Draws 10 um of wire along a layer on one of its tracks, through the
# middle of the die.
proc add_on_track {net layer_name index} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set half [expr {5 * $::dbu}]
  set middle_x [expr {([$::die xMin] + [$::die xMax]) / 2}]
  set middle_y [expr {([$::die yMin] + [$::die yMax]) / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set y [lindex [$grid getGridY] $index]
    add_path $net $layer_name [expr {$middle_x - $half}] $y [expr {$middle_x + $half}] $y
  } else {
    set x [lindex [$grid getGridX] $index]
    add_path $net $layer_name $x [expr {$middle_y - $half}] $x [expr {$middle_y + $half}]
  }
}

# Net of the clock port, above the root buffer.
proc clock_port_net {} {
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
      return $net
    }
  }
  error "break_layout: no clock port"
}

switch $case {
  reserve {
    # The obstructions go too, so that the wire alone is caught.
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    set victim ""
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set victim $net
        break
      }
    }
    add_on_track $victim M6 500
  }

  padding {
    # First padded cell of the first row, moved right onto its neighbour
    set by_row [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || [$master isFiller]} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      set box [$inst getBBox]
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {$signal_pins >= 5}] $inst]
    }
    set moved 0
    dict for {y cells} $by_row {
      set cells [lsort -integer -index 0 $cells]
      foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
        lassign $left left_x0 left_x1 left_padded left_inst
        lassign $right right_x0 right_x1 right_padded right_inst
        if {!$left_padded || [$left_inst getPlacementStatus] ne "PLACED"} continue
        set gap [expr {$right_x0 - $left_x1}]
        $left_inst setLocation [expr {[lindex [$left_inst getLocation] 0] + $gap}] [lindex [$left_inst getLocation] 1]
        puts "break_layout: [$left_inst getName] moved [expr {double($gap) / $dbu}] um to abut [$right_inst getName]"
        set moved 1
        break
      }
      if {$moved} break
    }
  }

  trunk {
    # M3 beside the middle of the port net's longest M5 run
    set net [clock_port_net]
    set longest {}
    set length 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [$shape getLength] > $length} {
        set length [$shape getLength]
        set longest [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    lassign $longest x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    add_path $net M3 $x [expr {$y - 5 * $dbu}] $x [expr {$y + 5 * $dbu}]
  }

  ceiling {
    # One layer above the level's clock limit
    set above M7
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "mklu_part"} {
        set above M8
        break
      }
    }
    add_on_track [clock_port_net] $above 1
  }

  default {
    error "break_layout: no case $case"
  }
}

write_db $::env(CONFORMANCE_OUT_DB)
