# ============================================================================
# conformance.tcl : manufacturability rules on a routed layout
# ============================================================================

# A report left by an earlier run is removed first, because the new one is
# written only after every rule has run.
set report_file $::env(CONFORMANCE_REPORT)
file delete -force $report_file
set report_lines {}
set failed 0

proc write_report {status} {
  file mkdir [file dirname $::report_file]
  set file [open $::report_file w]
  puts $file [join $::report_lines \n]
  close $file
  puts [join $::report_lines \n]
  exit $status
}

# A rule that cannot be checked ends the run with status 2, to tell it from
# the status 1 of a violation.
proc unchecked {reason} {
  lappend ::report_lines "ERROR  unchecked: $reason"
  write_report 2
}

proc rule {name ok detail} {
  lappend ::report_lines [format "%-4s  %-18s  %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failed
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set lefs $::env(LAYOUT_LEFS)
if {[info exists ::env(LAYOUT_BLOCK_LEFS)]} {
  lappend lefs {*}$::env(LAYOUT_BLOCK_LEFS)
}
foreach lef $lefs {
  if {![file readable $lef]} {
    unchecked "no LEF $lef"
  }
  read_lef $lef
}

if {[info exists ::env(LAYOUT_IN_DB)] && $::env(LAYOUT_IN_DB) ne ""} {
  set layout $::env(LAYOUT_IN_DB)
  if {![file readable $layout]} {
    unchecked "no database $layout"
  }
  if {[catch {read_db $layout} message]} {
    unchecked "database $layout not read: $message"
  }
} elseif {[info exists ::env(LAYOUT_IN_DEF)] && $::env(LAYOUT_IN_DEF) ne ""} {
  set layout $::env(LAYOUT_IN_DEF)
  if {![file readable $layout]} {
    unchecked "no DEF $layout"
  }
  if {[catch {read_def $layout} message]} {
    unchecked "DEF $layout not read: $message"
  }
} else {
  unchecked "neither LAYOUT_IN_DB nor LAYOUT_IN_DEF given"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  unchecked "$layout holds no design"
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {layer x0 y0 x1 y1} {
  return "$layer ([to_um $x0] [to_um $y0]) ([to_um $x1] [to_um $y1])"
}

set routing_levels [dict create]
foreach layer [$tech getLayers] {
  dict set routing_levels [$layer getName] [$layer getRoutingLevel]
}

proc level_of {name} {
  if {![dict exists $::routing_levels $name]} {
    unchecked "no layer $name in the technology"
  }
  return [dict get $::routing_levels $name]
}

# A level with a partition inside is the top.
set level partition
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mklu_part"} {
    set level top
    break
  }
}
set top_layer $::env(LAYOUT_TOP_LAYER)
lappend report_lines "conformance  [$block getName]  $level level  routed to $top_layer  $layout"

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# Metal boxes of one net, routed and special wiring, as {layer x0 y0 x1 y1}.
# A via gives its landing box on each metal.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc metal_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        if {$via eq "NULL"} {
          unchecked "via of no known type on net [$net getName]"
        }
        lassign [$::shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set layer [$::shape getTechLayer]
        if {$layer eq "NULL"} {
          unchecked "wire shape without a layer on net [$net getName]"
        }
        lappend boxes [list [$layer getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend boxes [list [$layer getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
        }
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Reserved tracks of M6 and M7
# ----------------------------------------------------------------------------

# The reserved centres come from the track grid, every fifth track from the
# first, as the rules of the flow place their obstructions. They are not
# read from the obstructions, which a broken database can have lost.
set reserve_top [expr {max([level_of $top_layer], [level_of M6])}]
set reserve_text {}
set reserved [dict create]
set across [dict create]
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    if {[level_of $name] <= $reserve_top} {
      unchecked "no track grid on $name"
    }
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set centres {}
  for {set index 0} {$index < [llength $tracks]} {incr index 5} {
    lappend centres [lindex $tracks $index]
  }
  dict set reserved $name [lsort -integer $centres]
  dict set across $name [expr {$horizontal ? "y" : "x"}]

  set obstructions 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $name} {
      incr obstructions
    }
  }
  lappend reserve_text "$name [llength $centres] of [llength $tracks] tracks ($obstructions obstructions)"
}

# Index of the first centre at or above a value.
proc first_at_or_above {centres value} {
  set low 0
  set high [llength $centres]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $centres $middle] < $value} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

set unrouted 0
set checked [dict create signal 0 supply 0]
set crossings [dict create signal 0 supply 0]
set worst_crossing ""
set worst_length -1
set nearest ""
set nearest_distance ""
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  if {$kind eq "signal" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
  foreach box [metal_boxes $net] {
    lassign $box name x0 y0 x1 y1
    if {![dict exists $reserved $name]} continue
    dict incr checked $kind
    set centres [dict get $reserved $name]
    if {[dict get $across $name] eq "y"} {
      set low $y0
      set high $y1
      set length [expr {$x1 - $x0}]
    } else {
      set low $x0
      set high $x1
      set length [expr {$y1 - $y0}]
    }
    set index [first_at_or_above $centres $low]
    if {$index < [llength $centres] && [lindex $centres $index] <= $high} {
      dict incr crossings $kind
      if {$length > $worst_length} {
        set worst_length $length
        set worst_crossing "$kind net [$net getName] [box_text $name $x0 $y0 $x1 $y1]"
      }
    } elseif {$kind eq "signal"} {
      set distances {}
      if {$index < [llength $centres]} {
        lappend distances [expr {[lindex $centres $index] - $high}]
      }
      if {$index > 0} {
        lappend distances [expr {$low - [lindex $centres $index-1]}]
      }
      # Ties go to the first shape by name, so that the report does not
      # follow the order in which the database was read.
      set distance [tcl::mathfunc::min {*}$distances]
      set shape_text "net [$net getName] [box_text $name $x0 $y0 $x1 $y1]"
      if {$nearest_distance eq "" || $distance < $nearest_distance
          || ($distance == $nearest_distance && [string compare $shape_text $nearest] < 0)} {
        set nearest_distance $distance
        set nearest $shape_text
      }
    }
  }
}
if {$unrouted > 0} {
  unchecked "$unrouted signal nets without wires in $layout"
}

set signal_crossings [dict get $crossings signal]
set supply_crossings [dict get $crossings supply]
if {$signal_crossings + $supply_crossings > 0} {
  set worst "longest on a centre: $worst_crossing"
} elseif {$nearest ne ""} {
  set worst "nearest signal shape [to_um $nearest_distance] um off a centre: $nearest"
} else {
  set worst "no signal shape on M6 or M7"
}
rule reserved_tracks [expr {$signal_crossings + $supply_crossings == 0}] \
  "[join $reserve_text {, }]; on a reserved centre line: $signal_crossings of [dict get $checked signal]\
 signal and clock shapes, $supply_crossings of [dict get $checked supply] supply shapes; $worst"

# ----------------------------------------------------------------------------
# Padding of cells with five or more signal pins
# ----------------------------------------------------------------------------

# Fill and decap cells go in after placement and may abut a padded cell.
# Tap cells are fixed before placement and still count as neighbours, since
# the placer keeps padding clear of fixed cells as well.
set rows [$block getRows]
if {[llength $rows] == 0} {
  unchecked "no placement rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_ys [dict create]
foreach row $rows {
  dict set row_ys [[$row getBBox] yMin] 1
}

set signal_pins [dict create]
set by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {![$inst isPlaced]} {
    unchecked "cell [$inst getName] not placed"
  }
  if {[$master isFiller]} continue
  set name [$master getName]
  if {![dict exists $signal_pins $name]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    dict set signal_pins $name $count
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $row_ys $y]} {
    unchecked "cell [$inst getName] off the rows at y [to_um $y]"
  }
  dict lappend by_row $y [list [$box xMin] [$box xMax] [expr {[dict get $signal_pins $name] >= 5}] $inst]
}

set padded 0
set tight [dict create]
set closest ""
set closest_gap ""
foreach y [lsort -integer [dict keys $by_row]] {
  set cells [lsort -integer -index 0 [dict get $by_row $y]]
  foreach cell $cells {
    incr padded [lindex $cell 2]
  }
  foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
    lassign $left left_x0 left_x1 left_padded left_inst
    lassign $right right_x0 right_x1 right_padded right_inst
    if {!$left_padded && !$right_padded} continue
    set gap [expr {$right_x0 - $left_x1}]
    if {$gap < $site_width} {
      if {$left_padded} {
        dict set tight $left_inst 1
      }
      if {$right_padded} {
        dict set tight $right_inst 1
      }
    }
    if {$closest_gap eq "" || $gap < $closest_gap} {
      set closest_gap $gap
      set closest "[$left_inst getName] and [$right_inst getName] at ([to_um $left_x1] [to_um $y])"
    }
  }
}
if {$padded == 0} {
  unchecked "no cell with five or more signal pins"
}
rule padding [expr {[dict size $tight] == 0}] \
  "$padded cells checked, [dict size $tight] within one site ([to_um $site_width] um) of another cell;\
 closest gap [to_um $closest_gap] um between $closest"

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/clock_trunks.tcl

set clock_nets [clock_network $block]
if {[llength $clock_nets] == 0} {
  unchecked "no clock nets"
}
set trunks [clock_trunks $clock_nets]
if {[llength $trunks] == 0} {
  unchecked "no clock net above the leaf buffers among [llength $clock_nets] clock nets"
}

# Pin access below M5 is allowed for a piece of metal at most 2 um long
# that comes within 1 um of a pin of its own net, which covers the via
# stack and the short jogs the router makes onto a cell pin.
set access_length [expr {2 * $dbu}]
set access_reach  [expr {1 * $dbu}]
set clock_floor   [level_of M5]
set ceiling_name  [expr {$level eq "top" ? "M7" : "M6"}]
set clock_ceiling [level_of $ceiling_name]

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc near_pin {pins x0 y0 x1 y1 reach} {
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set dx [expr {max(0, $px0 - $x1, $x0 - $px1)}]
    set dy [expr {max(0, $py0 - $y1, $y0 - $py1)}]
    if {hypot($dx, $dy) <= $reach} {
      return 1
    }
  }
  return 0
}

set low_shapes 0
set low_nets [dict create]
set longest_low -1
set longest_text ""
set worst_low -1
set worst_low_text ""
set trunk_shapes 0
foreach net $trunks {
  set pins [pin_boxes $net]
  foreach box [metal_boxes $net] {
    incr trunk_shapes
    lassign $box name x0 y0 x1 y1
    if {[level_of $name] >= $clock_floor} continue
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set access [expr {$length <= $access_length && [near_pin $pins $x0 $y0 $x1 $y1 $access_reach]}]
    if {$length > $longest_low} {
      set longest_low $length
      set longest_text "net [$net getName] [box_text $name $x0 $y0 $x1 $y1]"
    }
    if {!$access} {
      incr low_shapes
      dict set low_nets $net 1
      if {$length > $worst_low} {
        set worst_low $length
        set worst_low_text "net [$net getName] [box_text $name $x0 $y0 $x1 $y1]"
      }
    }
  }
}
if {$trunk_shapes == 0} {
  unchecked "no wires on the [llength $trunks] clock nets above the leaf buffers"
}

set high_shapes 0
set high_text ""
foreach net $clock_nets {
  foreach box [metal_boxes $net] {
    lassign $box name x0 y0 x1 y1
    if {[level_of $name] > $clock_ceiling} {
      incr high_shapes
      if {$high_text eq ""} {
        set high_text "; above $ceiling_name: net [$net getName] [box_text $name $x0 $y0 $x1 $y1]"
      }
    }
  }
}

if {$longest_low < 0} {
  set longest_detail "no trunk metal below M5"
} else {
  set longest_detail "longest below M5 [to_um $longest_low] um, $longest_text"
}
if {$low_shapes > 0} {
  append longest_detail "; longest beyond pin access [to_um $worst_low] um, $worst_low_text"
}
rule clock_trunk_layers [expr {$low_shapes == 0 && $high_shapes == 0}] \
  "[llength $trunks] trunk nets of [llength $clock_nets] clock nets; $low_shapes shapes on\
 [dict size $low_nets] trunk nets below M5 beyond pin access (2 um within 1 um of a pin),\
 $high_shapes clock shapes above $ceiling_name; $longest_detail$high_text"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

write_report [expr {$failed > 0 ? 1 : 0}]
