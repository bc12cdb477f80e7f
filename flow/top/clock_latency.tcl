# ============================================================================
# clock_latency.tcl : clock arrival at every sink of the top
# ============================================================================

# The mode is read from LATENCY_MODE (func or shift) and its own constraints.
set mode func
if {[info exists ::env(LATENCY_MODE)]} {
  set mode $::env(LATENCY_MODE)
}
set ::env(LAYOUT_SDC) constraints/mklu_$mode.sdc

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

source $::env(LAYOUT_FLOW)/hooks.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed database is extracted. Before that, the wires come from a global
# route where LATENCY_PARASITICS is global, else from placement, the trunk
# at the resistance of M5.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set parasitics placement
if {$routed} {
  set parasitics extracted
} elseif {[info exists ::env(LATENCY_PARASITICS)]} {
  set parasitics $::env(LATENCY_PARASITICS)
}
set_wire_rc -clock -layer M5
switch $parasitics {
  extracted {
    # Timing reads the extracted figures only from their file.
    extract_parasitics -ext_model_file $::env(LAYOUT_PLATFORM)/rcx_patterns.rules
    write_spef $::env(LAYOUT_OUT_DIR)/latency_$mode.spef
    read_spef $::env(LAYOUT_OUT_DIR)/latency_$mode.spef
  }
  global {
    set_global_routing_layer_adjustment M2-$rule_top_layer 0.25
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Partition trees
# ----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/top/partition_tree.tcl

set partition_tables [dict create \
  slow [tree_tables [lindex $::env(LAYOUT_BLOCK_LIBS) 0]] \
  fast [tree_tables [lindex $::env(LAYOUT_BLOCK_FAST_LIBS) 0]]]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of the rising edge at a pin, in one corner.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

# Sinks of each corner by class: {class {{name early late} ...}}
set divider_pins {}
foreach pin [get_pins -quiet u_clock_reset.u_divider.*/CLK] {
  lappend divider_pins [get_full_name $pin]
}

set sinks [dict create]
foreach corner {slow fast} {
  set classes [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $pin]
    set arrival [rise_arrival $pin $corner]
    if {$arrival eq ""} continue
    lassign $arrival clock early late
    if {[get_property $cell is_macro]} {
      set slew [get_property $pin slew_max_rise]
      set tables [dict get $partition_tables $corner]
      set inner_min [table_value [dict get $tables min] $slew]
      set inner_max [table_value [dict get $tables max] $slew]
      dict lappend classes partition_pin [list $name $early $late]
      dict lappend classes partition_flops \
        [list $name [expr {$early + $inner_min}] [expr {$late + $inner_max}] $early $late $inner_min $inner_max]
    } elseif {$name in $divider_pins} {
      dict lappend classes divider [list $name $early $late]
    } else {
      dict lappend classes $clock [list $name $early $late]
    }
  }
  dict set sinks $corner $classes
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc summary {entries} {
  set early_min 1e9
  set late_max -1e9
  set mid_min 1e9
  set mid_max -1e9
  set mid_sum 0.0
  set earliest ""
  set latest ""
  foreach entry $entries {
    lassign $entry name early late
    set mid [expr {($early + $late) / 2}]
    set mid_sum [expr {$mid_sum + $mid}]
    if {$early < $early_min} {
      set early_min $early
      set earliest $name
    }
    if {$late > $late_max} {
      set late_max $late
      set latest $name
    }
    set mid_min [expr {min($mid_min, $mid)}]
    set mid_max [expr {max($mid_max, $mid)}]
  }
  return [list [llength $entries] $early_min $late_max $mid_min $mid_max \
            [expr {$mid_sum / max(1, [llength $entries])}] $earliest $latest]
}

set report [open $::env(LAYOUT_OUT_DIR)/reports/clock_latency_$mode.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}

# Early and late arrivals carry the derates, and mid is their mean. The
# insertion is the latest late arrival, the skew the spread of the mids.
say "clock latency, mode $mode, $parasitics parasitics, ps"
say [format "%-6s %-16s %6s %8s %8s %8s %8s %8s %8s" corner sinks count early late mid_min mid_max mean skew]
foreach corner {slow fast} {
  set classes [dict get $sinks $corner]
  foreach class [lsort [dict keys $classes]] {
    lassign [summary [dict get $classes $class]] count early late mid_min mid_max mean
    say [format "%-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $class $count \
      $early $late $mid_min $mid_max $mean [expr {$mid_max - $mid_min}]]
  }

  # Flat figures: the top's registers of each clock, and for the core and
  # scan clocks the earliest and the latest register of each partition.
  foreach clock [lsort [dict keys $classes]] {
    if {$clock in {partition_pin partition_flops divider}} continue
    set flat [dict get $classes $clock]
    if {$clock in {core_clk scan_clk} && [dict exists $classes partition_flops]} {
      foreach entry [dict get $classes partition_flops] {
        lassign $entry name - - early late inner_min inner_max
        lappend flat [list $name:first [expr {$early + $inner_min}] [expr {$late + $inner_min}]]
        lappend flat [list $name:last [expr {$early + $inner_max}] [expr {$late + $inner_max}]]
      }
    }
    lassign [summary $flat] count early late mid_min mid_max mean earliest latest
    say [format "%-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner "$clock flat" $count \
      $early $late $mid_min $mid_max $mean [expr {$mid_max - $mid_min}]]
    say [format "       insertion %.1f, skew %.1f; earliest %s, latest %s" $late [expr {$mid_max - $mid_min}] \
      $earliest $latest]
  }
}
close $report
