# ============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ============================================================================

# Reads one placed database (partition or top) and checks outline,
# utilization, keep-outs, macro orientation, pin sides, reserved tracks,
# padding, routing layers, scan chains and the scan enable tree. Prints one
# line per check and exits 1 if any fails.

source $::env(LAYOUT_FLOW)/setup.tcl

set passed 0
set failed 0
proc check {name ok {detail ""}} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name $detail"
  } else {
    incr ::failed
    puts "FAIL  $name $detail"
  }
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
  return [rect [$object getBBox]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc bloat {box by} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set die  [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set die_center_x [expr {($die_x0 + $die_x1) / 2}]
set die_center_y [expr {($die_y0 + $die_y1) / 2}]

set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "mklu_part"} {
    lappend partitions $inst
  } else {
    lappend macros $inst
  }
}
set level [expr {[llength $partitions] > 0 ? "top" : "partition"}]

# The level's own top layer may lie below its limit, never above it.
set layer_limit [expr {$level eq "top" ? "M7" : "M6"}]
set top_layer $::env(LAYOUT_TOP_LAYER)
puts "check_floorplan: [$block getName], $level level"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# One free row at the south edge, and at the north edge of the partition,
# keeps every rail inside the outline. The top's north rows end short of
# the edge anyway, since its height is not a whole number of rows.
lassign $core core_x0 core_y0 core_x1 core_y1
set north_inset [expr {$die_y1 - $core_y1}]
set north_ok [expr {$level eq "partition" ? $north_inset == [um 0.27] : $north_inset < [um 0.27]}]
check outline/core_inset [expr {$core_x0 == $die_x0 && $core_x1 == $die_x1
  && $core_y0 - $die_y0 == [um 0.27] && $north_ok}] \
  "core [to_um $core_y0] to [to_um $core_y1] of [to_um $die_y1] um"
set last_row 0
foreach row [$block getRows] {
  set last_row [expr {max($last_row, [[$row getBBox] yMax])}]
}
check outline/rows_inside [expr {$last_row <= $die_y1 - [um 0.135]}] \
  "last row ends at [to_um $last_row] of [to_um $die_y1] um"


set cell_area 0
set block_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($die_width) * $die_height}]
set placed_utilization [expr {100.0 * ($cell_area + $block_area) / $core_area}]
check utilization/placed [expr {$placed_utilization <= 80.0}] \
  [format "%.1f%% of the core, at most 80%%" $placed_utilization]

if {$level eq "partition"} {
  check outline/width_step [expr {$die_width % [um 1.728] == 0}] [format "%.3f um" [to_um $die_width]]
  check outline/height_step [expr {$die_height % [um 8.64] == 0}] [format "%.3f um" [to_um $die_height]]

  # The outline must start at the target utilization. A partition widened
  # for the spine starts lower, which is a miss of the target, so the check
  # reports the figure and fails; the width the spine asks for is given.
  set target [odb::dbDoubleProperty_find $block target_utilization]
  set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
  set macro_area [odb::dbDoubleProperty_find $block macro_area]
  set spine [odb::dbDoubleProperty_find $block spine_height]
  if {$target eq "NULL" || $synthesized eq "NULL" || $macro_area eq "NULL" || $spine eq "NULL"} {
    check utilization/starting 0 "the floorplan left no figures"
  } else {
    set starting [expr {100.0 * ([$synthesized getValue] + [$macro_area getValue]) \
      / ([to_um $die_width] * [to_um $die_height])}]
    set spine_width [expr {[um 1.728] * int(ceil((1.5 * ([um [$spine getValue]] + 2 * $die_height) - [um 48])
      / 3.0 / [um 1.728]))}]
    set at_target [expr {abs($starting - [$target getValue]) <= 1.5}]
    set for_spine [expr {$die_width == $spine_width ? ", the width that a spine of [$spine getValue] um needs" : ""}]
    check utilization/starting $at_target \
      [format "%.1f%% against a target of %.0f%%, width %.3f um%s" \
        $starting [$target getValue] [to_um $die_width] $for_spine]
  }
} else {
  set ratio [expr {double($die_width) / $die_height}]
  check outline/landscape_3_to_2 [expr {abs($ratio - 1.5) <= 0.015}] [format "width over height %.3f" $ratio]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set halo [um 1.08]
set hard_blocks [concat $macros $partitions]

set misplaced {}
foreach inst $hard_blocks {
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || $x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    lappend misplaced [$inst getName]
  }
}
check macros/fixed_inside_die [expr {[llength $misplaced] == 0}] $misplaced

set overlapping {}
foreach a $hard_blocks {
  foreach b $hard_blocks {
    if {$a ne $b && [overlaps [box_of $a] [box_of $b]]} {
      lappend overlapping [$a getName]
    }
  }
}
check macros/no_overlap [expr {[llength $overlapping] == 0}] $overlapping

# Rows and cells keep the halo clear around every macro.
set row_hits 0
foreach row [$block getRows] {
  foreach inst $macros {
    if {[overlaps [box_of $row] [bloat [box_of $inst] [expr {$halo - 1}]]]} {
      incr row_hits
    }
  }
}
check keepout/rows_clear_of_halo [expr {$row_hits == 0}] "$row_hits rows"

set cell_hits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach macro $hard_blocks {
    if {[overlaps [box_of $inst] [bloat [box_of $macro] [expr {$halo - 1}]]]} {
      incr cell_hits
    }
  }
}
check keepout/cells_clear_of_halo [expr {$cell_hits == 0}] "$cell_hits cells"

# Side of a macro on which its signal pins lie, after its orientation.
proc pin_side {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distances [dict create west [expr {$mean_x - $x0}] east [expr {$x1 - $mean_x}] \
                   south [expr {$mean_y - $y0}] north [expr {$y1 - $mean_y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

if {$level eq "partition"} {
  set rams [lsearch -all -inline -glob [lmap m $macros { list [[$m getMaster] getName] $m }] fakeram*]
  set rams [lmap pair $rams { lindex $pair 1 }]
  set files [lmap m $macros { expr {[string match fakeregfile* [[$m getMaster] getName]] ? $m : [continue]} }]
  check macros/count [expr {[llength $rams] == 2 && [llength $files] == 6}] \
    "[llength $rams] bucket RAMs, [llength $files] register files"

  set at_edges 0
  foreach inst $rams {
    lassign [box_of $inst] x0 y0 x1 y1
    if {($x0 == $die_x0 || $x1 == $die_x1) && $y1 == $die_y1} {
      incr at_edges
    }
  }
  check macros/bucket_rams_at_east_west_edges [expr {$at_edges == 2 && [llength $rams] == 2}]

  set north 0
  foreach inst $files {
    if {[lindex [box_of $inst] 3] == $die_y1} {
      incr north
    }
  }
  check macros/register_files_on_north_edge [expr {$north == [llength $files]}] "$north of [llength $files]"

  set outward {}
  foreach inst [concat $rams $files] {
    lassign [box_of $inst] x0 y0 x1 y1
    set side [pin_side $inst]
    set center [expr {($x0 + $x1) / 2}]
    if {($side eq "east" && $center > $die_center_x) || ($side eq "west" && $center < $die_center_x)
        || $side in {north south}} {
      lappend outward "[$inst getName]:$side"
    }
  }
  check macros/pins_face_inward [expr {[llength $outward] == 0}] $outward
} else {
  check partitions/count [expr {[llength $partitions] == 6}] "[llength $partitions] instances"

  set rows [dict create]
  foreach inst $partitions {
    lassign [box_of $inst] x0 y0 x1 y1
    set orientation [$inst getOrient]
    dict lappend rows [expr {$y0 > $die_center_y ? "north" : "south"}] [list $x0 $x1 $y0 $y1 $orientation $inst]
  }
  set facing 1
  foreach {row members} $rows {
    foreach member $members {
      set orientation [lindex $member 4]
      set side [pin_side [lindex $member 5]]
      if {($row eq "north" && ($orientation ne "R0" || $side ne "south"))
          || ($row eq "south" && ($orientation ne "MX" || $side ne "north"))} {
        set facing 0
      }
    }
  }
  check partitions/rows_face_spine [expr {$facing && [dict size $rows] == 2}] \
    "north row R0 with pins south, south row MX with pins north"

  set widest 0
  foreach {row members} $rows {
    set members [lsort -integer -index 0 $members]
    set widest [expr {max($widest, [lindex $members 0 0] - $die_x0, $die_x1 - [lindex $members end 1])}]
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
      set widest [expr {max($widest, [lindex $right 0] - [lindex $left 1])}]
    }
  }
  check partitions/channels_at_most_12um [expr {$widest <= [um 12]}] [format "widest %.3f um" [to_um $widest]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set edges {}
  foreach bpin [$bterm getBPins] {
    lassign [box_of $bpin] x0 y0 x1 y1
    if {$y0 == $die_y0} {
      lappend edges south
    } elseif {$y1 == $die_y1} {
      lappend edges north
    } elseif {$x0 == $die_x0} {
      lappend edges west
    } elseif {$x1 == $die_x1} {
      lappend edges east
    } else {
      lappend edges inside
    }
  }
  return [lsort -unique $edges]
}

# Row of the partition that a port reaches through buffers: downstream from
# an input port, upstream from an output port.
proc partition_row {bterm} {
  set downstream [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$downstream ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "mklu_part"} {
        return [expr {[$inst getOrient] eq "MX" ? "south" : "north"}]
      }
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {$downstream ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return ""
}

set pin_layers_ok 1
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$name ne ($level eq "partition" ? "M6" : "M9")} {
          set pin_layers_ok 0
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        set pin_layers_ok 0
      }
    }
  }
}
check pins/layers $pin_layers_ok "signal pins up to $top_layer, supply pins on the supply layer"

if {$level eq "partition"} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[pin_edge $bterm] ne "south"} {
      lappend wrong [plain_name [$bterm getName]]
    }
  }
  check pins/spine_edge [expr {[llength $wrong] == 0}] [lrange $wrong 0 9]

  lassign [box_of [lindex [[$block findBTerm core_clk] getBPins] 0]] x0 y0 x1 y1
  set offset [expr {abs(($x0 + $x1) / 2 - $die_center_x)}]
  check pins/clock_mid_spine_edge [expr {$offset <= [um 1]}] [format "%.3f um from the middle" [to_um $offset]]
} else {
  set corner_reach [expr {max($die_width, $die_height) / 4}]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain_name [$bterm getName]]
    set edge [pin_edge $bterm]
    lassign [box_of [lindex [$bterm getBPins] 0]] x0 y0 x1 y1
    if {[string match s_key_* $name] || [string match s_val_* $name] || [string match s_off_* $name]} {
      set ok [expr {$edge eq "west"}]
    } elseif {[string match m_res_* $name]} {
      set ok [expr {$edge eq "east"}]
    } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
      # A partition's chain leaves by the edge behind its row; the top's own
      # chains by the southwest corner.
      set row [partition_row $bterm]
      if {$row ne ""} {
        set ok [expr {$edge eq $row}]
      } else {
        set ok [expr {$edge in {south west} && $x0 - $die_x0 <= $corner_reach && $y0 - $die_y0 <= $corner_reach}]
      }
    } else {
      set ok [expr {$edge in {south west} && $x0 - $die_x0 <= $corner_reach && $y0 - $die_y0 <= $corner_reach}]
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  check pins/sides_by_interface [expr {[llength $wrong] == 0}] [lrange $wrong 0 9]
}

# ----------------------------------------------------------------------------
# Reserved tracks and routing layers
# ----------------------------------------------------------------------------

foreach name [expr {$level eq "partition" ? {M6} : {M6 M7}}] {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set centers {}
  set spans_outline 1
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $name} continue
    if {$horizontal} {
      lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
      set spans_outline [expr {$spans_outline && [$box xMin] <= $die_x0 && [$box xMax] >= $die_x1}]
    } else {
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      set spans_outline [expr {$spans_outline && [$box yMin] <= $die_y0 && [$box yMax] >= $die_y1}]
    }
  }
  set expected {}
  for {set index 0} {$index < [llength $tracks]} {incr index 5} {
    lappend expected [lindex $tracks $index]
  }
  check reserve/$name [expr {[lsort -integer $centers] eq $expected && $spans_outline}] \
    "[llength $centers] obstructions for [llength $expected] reserved of [llength $tracks] tracks"

  # No supply wire on a reserved track or within a spacing of one.
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set crossing 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set shapes {}
          foreach via_box [$box getViaBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend shapes [rect $via_box]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          set shapes [list [rect $box]]
        } else {
          continue
        }
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          set low  [expr {$horizontal ? $y0 : $x0}]
          set high [expr {$horizontal ? $y1 : $x1}]
          foreach center $expected {
            if {$low < $center + $keep && $high > $center - $keep} {
              incr crossing
            }
          }
        }
      }
    }
  }
  check reserve/$name/supply_clear [expr {$crossing == 0}] "$crossing supply shapes on reserved tracks"
}

check layers/top_routing_layer \
  [expr {[$block getMaxRoutingLayer] == [[$tech findLayer $top_layer] getRoutingLevel]
    && [$block getMaxRoutingLayer] <= [[$tech findLayer $layer_limit] getRoutingLevel]}] \
  "level [$block getMaxRoutingLayer], $top_layer wanted, $layer_limit at most"

set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
      incr high_wires
    }
  }
}
check layers/no_signal_wire_above_top [expr {$high_wires == 0}] "$high_wires wires above $top_layer"

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  lassign [box_of $inst] x0 y0 x1 y1
  dict lappend by_row $y0 [list $x0 $x1 [expr {$signal_pins >= 5}] [$master isFiller]]
}
set padded 0
set tight 0
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 [lmap cell $cells { expr {[lindex $cell 3] ? [continue] : $cell} }]]
  foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {([lindex $left 2] || [lindex $right 2]) && $gap < $site_width} {
      incr tight
    }
  }
  foreach cell $cells {
    incr padded [lindex $cell 2]
  }
}
check padding/one_site_each_side [expr {$tight == 0}] "$tight tight neighbours of $padded padded cells"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a net through buffers and inverters to the scan input it feeds,
# or else to a scan output port. Functional loads and ports are passed over.
proc next_scan_input {net} {
  set queue [list $net]
  set seen {}
  set port {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list inst $inst]
      }
      # A partition's chain is checked at its own level; here it is passed
      # from its scan input pin to the scan output pin of the same index.
      if {[[$inst getMaster] isBlock]
          && [regexp {^scan_in(\[[0-9]+\])?$} [[$iterm getMTerm] getName] -> index]} {
        set out [$inst findITerm "scan_out$index"]
        if {$out ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {$port eq "" && [string match scan_out* [plain_name [$bterm getName]]]} {
        set port [list port $bterm]
      }
    }
  }
  return $port
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clock_of [get_full_name $cell] [get_name $clock]
  }
}

set chains 0
set longest 0
set broken {}
set mixed {}
set synchronizers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in(\[[0-9]+\])?$} [plain_name [$bterm getName]]]} continue
  incr chains
  set length 0
  set clocks {}
  set step [next_scan_input [$bterm getNet]]
  while {[lindex $step 0] eq "inst" && $length <= 4096} {
    set inst [lindex $step 1]
    incr length
    dict incr scan_flops [$inst getName]
    if {[dict exists $clock_of [$inst getName]]} {
      lappend clocks [dict get $clock_of [$inst getName]]
    }
    if {[string match *reset_sync* [$inst getName]]} {
      lappend synchronizers [$inst getName]
    }
    set step [next_scan_input [[$inst findITerm QN] getNet]]
  }
  if {[lindex $step 0] ne "port" || ![string match scan_out* [plain_name [[lindex $step 1] getName]]]} {
    lappend broken [plain_name [$bterm getName]]
  }
  if {[llength [lsort -unique $clocks]] > 1} {
    lappend mixed [plain_name [$bterm getName]]
  }
  set longest [expr {max($longest, $length)}]
}

set unchained 0
set twice 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr twice
  }
}
check scan/chains_reach_scan_out [expr {$chains > 0 && [llength $broken] == 0}] "$chains chains, broken: $broken"
check scan/chain_length [expr {$longest <= 1024}] "longest $longest flops, at most 1024"
check scan/every_flop_once [expr {$unchained == 0 && $twice == 0}] \
  "[dict size $scan_flops] scan flops, $unchained unchained, $twice in two chains"
check scan/one_clock_a_chain [expr {[llength $mixed] == 0}] $mixed
check scan/no_synchronizer_in_chains [expr {[llength $synchronizers] == 0}] $synchronizers

# scan_en reaches every SE pin through its own buffer tree.
set enable_pins 0
set widest_fanout 0
set direct 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
      incr enable_pins
      if {[llength [$net getBTerms]] > 0} {
        incr direct
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  set widest_fanout [expr {max($widest_fanout, $fanout)}]
}
check scan/enable_tree [expr {$enable_pins == [dict size $scan_flops] && $direct == 0 && $widest_fanout <= 64}] \
  "$enable_pins SE pins reached, $direct on the port net, widest fanout $widest_fanout"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
