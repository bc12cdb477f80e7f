# ============================================================================
# abstract.tcl : partition abstract and one corner's timing view
# ============================================================================

# The timing view is written from the constraints less set_driving_cell,
# which would count the input driver into every arc of the view.
set views_sdc $::env(LAYOUT_OUT_DIR)/mklu_part_views.sdc
set source_sdc [open $::env(LAYOUT_SDC)]
set filtered [open $views_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $filtered $line
  }
}
close $source_sdc
close $filtered
set ::env(LAYOUT_SDC) $views_sdc

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

set corner $::env(LAYOUT_VIEW_CORNER)

# A routed partition is timed on its extracted wires behind its own tree.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(LAYOUT_PLATFORM)/rcx_patterns.rules
  write_spef $::env(LAYOUT_OUT_DIR)/views_$corner.spef
  read_spef $::env(LAYOUT_OUT_DIR)/views_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name mklu_part_$corner $::env(LAYOUT_OUT_DIR)/mklu_part_$corner.lib
puts "abstract: $corner timing view from a [expr {$routed ? {routed} : {placed}}] partition"

# The abstract is written once, with the slow view.
if {$corner ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set m6 [$tech findLayer M6]
set reserved [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  expr {([$box yMin] + [$box yMax]) / 2}
}]
set reserved [lsort -integer $reserved]
set power_centers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend power_centers [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set abstract $::env(LAYOUT_OUT_DIR)/mklu_part.lef
write_abstract_lef -bloat_occupied_layers $abstract

# The abstract comes with one obstruction a layer, reaching past the outline,
# and its obstructions are written again below.
set file [open $abstract]
set text [read $file]
close $file
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  error "abstract: no obstructions in $abstract"
}
set obstruction_layers [lsort -unique [regexp -all -inline -line {^\s*LAYER \S+} $obstructions]]
set obstruction_layers [lmap entry $obstruction_layers { lindex $entry 1 }]

set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc lef_rect {x0 y0 x1 y1} {
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
}

# Signal pins by layer, all on the south edge
set pins [dict create]
set pin_reach 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        error "abstract: pin [$bterm getName] is not on the south edge"
      }
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] [$box yMax]]
      set pin_reach [expr {max($pin_reach, [$box yMax])}]
    }
  }
}

# A layer with pins is blocked over the outline less a notch at each pin,
# which reaches the layer's spacing to either side and one track pitch past
# the pin's inner end, the end-of-line keepout of M3 and M5. The notch ends
# at the neighbouring tracks, so the partition's wires there stay blocked.
# The rule width keeps the top's wires in a notch at minimum spacing, where
# a block of the outline's width would ask for the wide-metal spacing.
proc notched_rects {layer boxes} {
  set spacing [$layer getSpacing]
  set reach [$layer getPitch]
  set notches {}
  set edges [list 0 $::width]
  set bottom 0
  foreach box $boxes {
    lassign $box x0 x1 y1
    set left [expr {max(0, $x0 - $spacing)}]
    set right [expr {min($::width, $x1 + $spacing)}]
    set depth [expr {$y1 + $reach}]
    lappend notches [list $left $right $depth]
    lappend edges $left $right
    set bottom [expr {max($bottom, $depth)}]
  }
  set rects [list [lef_rect 0 $bottom $::width $::height]]
  set edges [lsort -integer -unique $edges]
  set run_start 0
  set run_depth -1
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set depth 0
    foreach notch $notches {
      lassign $notch notch_left notch_right notch_depth
      if {$notch_left <= $left && $notch_right >= $right} {
        set depth [expr {max($depth, $notch_depth)}]
      }
    }
    if {$depth != $run_depth} {
      if {$run_depth >= 0 && $run_depth < $bottom} {
        lappend rects [lef_rect $run_start $run_depth $left $bottom]
      }
      set run_start $left
      set run_depth $depth
    }
  }
  if {$run_depth < $bottom} {
    lappend rects [lef_rect $run_start $run_depth $::width $bottom]
  }
  return $rects
}

# Each reserved M6 track within a track of the pins' inner ends is blocked
# too. The router's pin access does not see the top's own obstruction on
# that track, and it would land vias from the M5 pins on it.
set edge_tracks {}
set half [expr {[$m6 getWidth] / 2}]
foreach center $reserved {
  if {$center - $half < $pin_reach + [$m6 getPitch]} {
    lappend edge_tracks [lef_rect 0 [expr {$center - $half}] $width [expr {$center + $half}]]
  }
}
set m6_rule ""
if {[llength $edge_tracks]} {
  set m6_rule [format "    LAYER M6 DESIGNRULEWIDTH %.3f ;\n%s\n" [to_um [$m6 getWidth]] [join $edge_tracks "\n"]]
}

# A partition whose signals stop at M5 has on M6 only its supply straps,
# which are pins of the abstract already, and its clock trunks. Each trunk
# wire is blocked as drawn, so the top routes over the partition between
# them at the spacing that the wire's own width asks for. Widened by the
# spacing, a block counted as wide metal and took two more tracks, which
# left the top's scan wires over a partition more nets than tracks.
# A partition that routes on M6 blocks the four signal tracks of each gap
# between reserved tracks, with the design rules of a minimum-width wire,
# and leaves open the reserved tracks and the gaps that hold the power
# wires.
set m6_blocks {}
if {[[$tech findLayer $rule_top_layer] getRoutingLevel] < [$m6 getRoutingLevel]} {
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "M6"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend m6_blocks [lef_rect $x0 $y0 $x1 $y1]
      }
    }
  }
  if {[llength $m6_blocks]} {
    append m6_rule [format "    LAYER M6 ;\n%s\n" [join $m6_blocks "\n"]]
  }
} else {
  set edge [expr {$half + [$m6 getSpacing]}]
  foreach lower [lrange $reserved 0 end-1] upper [lrange $reserved 1 end] {
    set powered 0
    foreach center $power_centers {
      if {$center > $lower && $center < $upper} {
        set powered 1
        break
      }
    }
    if {!$powered} {
      lappend m6_blocks [lef_rect 0 [expr {$lower + $edge}] $width [expr {$upper - $edge}]]
    }
  }
  append m6_rule [format "    LAYER M6 DESIGNRULEWIDTH %.3f ;\n%s\n" [to_um [$m6 getWidth]] [join $m6_blocks "\n"]]
}

# Every other layer is blocked over the outline alone.
set rules {}
foreach name $obstruction_layers {
  if {$name eq "M6"} continue
  if {[dict exists $pins $name]} {
    set layer [$tech findLayer $name]
    append rules [format "    LAYER %s DESIGNRULEWIDTH %.3f ;\n%s\n" $name [to_um [$layer getWidth]] \
      [join [notched_rects $layer [dict get $pins $name]] "\n"]]
  } else {
    append rules [format "    LAYER %s ;\n%s\n" $name [lef_rect 0 0 $width $height]]
  }
}
append rules $m6_rule

set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
set text [string replace $text $start [expr {$end - 1}] "\n  OBS\n[string trimright $rules "\n"]"]
set file [open $abstract w]
puts -nonewline $file $text
close $file
puts "abstract: [dict size $pins] pin layers notched, [llength $edge_tracks] edge tracks and [llength $m6_blocks] M6 blocks"
