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

# Every layer in use is blocked over the whole partition, but for M6. There
# the obstruction covers only the four signal tracks of each gap between
# reserved tracks, with the design rules of a minimum-width wire, which is
# what those tracks hold. The reserved tracks stay open to the chip above,
# and the gaps that hold the power wires stay open for the top's vias.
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

set edge [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set m6_blocks {}
foreach lower [lrange $reserved 0 end-1] upper [lrange $reserved 1 end] {
  set powered 0
  foreach center $power_centers {
    if {$center > $lower && $center < $upper} {
      set powered 1
      break
    }
  }
  if {!$powered} {
    lappend m6_blocks [format "     RECT  %.3f %.3f %.3f %.3f ;" 0 [to_um [expr {$lower + $edge}]] \
      [to_um [[$block getDieArea] xMax]] [to_um [expr {$upper - $edge}]]]
  }
}

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set abstract $::env(LAYOUT_OUT_DIR)/mklu_part.lef
write_abstract_lef -bloat_occupied_layers $abstract

# A partition whose signals stop at M5 has on M6 only its supply straps,
# which are pins of the abstract already, and its clock trunks. The whole
# M6 block goes, and each trunk wire is blocked instead, widened by the
# spacing, so the top routes over the partition between them.
set file [open $abstract]
set text [read $file]
close $file
set m6_whole {\n    LAYER M6 ;\n     RECT [^;]* ;}
if {[[$tech findLayer $rule_top_layer] getRoutingLevel] < [$m6 getRoutingLevel]} {
  set m6_blocks {}
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set spacing [$m6 getSpacing]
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
        lappend m6_blocks [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [to_um [expr {$x0 - $spacing}]] [to_um [expr {$y0 - $spacing}]] \
          [to_um [expr {$x1 + $spacing}]] [to_um [expr {$y1 + $spacing}]]]
      }
    }
  }
  set m6_rule ""
  if {[llength $m6_blocks]} {
    set m6_rule [format "\n    LAYER M6 ;\n%s" [join $m6_blocks "\n"]]
  }
} else {
  set m6_rule [format "\n    LAYER M6 DESIGNRULEWIDTH %.3f ;\n%s" [to_um [$m6 getWidth]] [join $m6_blocks "\n"]]
}
if {[regsub $m6_whole $text $m6_rule text] != 1} {
  error "abstract: no single M6 obstruction to replace"
}
set file [open $abstract w]
puts -nonewline $file $text
close $file
puts "abstract: [llength $m6_blocks] M6 obstructions"
