# ============================================================================
# flow_sdc.tcl : functional constraints with scan_en left free
# ============================================================================

# From the clock tree on, the stages time scan_en and the scan paths in the
# core clock, so repair gives scan_en a buffer tree and pads the chains for
# hold. The functional constraints hold scan_en at 0 by case analysis, which
# would hide both, so that one line is left out of the copy read here.
set flow_sdc $::env(LAYOUT_OUT_DIR)/flow.sdc
set source_sdc [open $::env(LAYOUT_SDC)]
set filtered [open $flow_sdc w]
set dropped 0

# Sign-off takes one corner at a time, and its port budgets count from the
# register nearest that corner's mean clock arrival. With both corners
# loaded, one register serves both, and on the top it stood 11 ps before the
# slow corner's (run r44), so that the flow read the input setup paths as
# much better than sign-off did. Where LAYOUT_CORNER_REFERENCES is set, the
# copy counts each -max budget from the register nearest the slow corner's
# mean and each -min budget from the one nearest the fast corner's.
set corner_references [expr {[info exists ::env(LAYOUT_CORNER_REFERENCES)] && $::env(LAYOUT_CORNER_REFERENCES)}]
set references 0
foreach line [split [read $source_sdc] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+0\s+\[get_ports\s+scan_en\]} $line]} {
    incr dropped
    continue
  }
  if {$corner_references} {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> name clock]} {
      puts $filtered $line
      puts $filtered "set ${name}_late  \[corner_reference $clock slow\]"
      puts $filtered "set ${name}_early \[corner_reference $clock fast\]"
      incr references
      continue
    }
    if {[regexp {^(\s*set_(?:input|output)_delay\s+\{\*\}\$)(\w+)(\s+-(max|min)\s.*)$} $line -> head name tail bound]} {
      set line "$head${name}_[expr {$bound eq "max" ? "late" : "early"}]$tail"
    }
  }
  puts $filtered $line
}
if {$corner_references && $references == 0} {
  error "flow_sdc: no at_mean_arrival reference to split by corner"
}

# Sign-off holds scan_en at 0 in the functional mode and at 1 in shift, so
# it never times scan_en itself. A setup check at the core period would
# only spend repair on its buffer tree across the die. Setup from scan_en
# is therefore checked at 13 core periods (9.63 ns), inside the 10 ns scan
# period, and hold stays at the launch edge, where it is repaired as before.
# Both counts are in periods of the launching core clock (-start). Counted
# at the capture end, the hold check into the cfg registers moved 8.9 ns.
# The scan shift testbench asserts that scan_en settles at least 13 core
# periods before each rising clock edge.
puts $filtered "\n# flow only: scan_en at the scan period"
puts $filtered "set_multicycle_path -setup -start 13 -from \[get_ports scan_en\]"
puts $filtered "set_multicycle_path -hold -start 12 -from \[get_ports scan_en\]"
close $source_sdc
close $filtered
if {$dropped != 1} {
  error "flow_sdc: expected one case analysis on scan_en, found $dropped"
}
set ::env(LAYOUT_SDC) $flow_sdc

# The register nearest one corner's mean arrival of a clock, as the
# sign-off's own procedure finds it for one loaded corner. The registers
# chosen are kept in reference_pins, so that no later step moves their
# clock.
set reference_pins {}
proc corner_reference {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} {
    return [at_mean_arrival $clock]
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  lappend ::reference_pins [get_full_name $pin]
  return [list -clock $clock -reference_pin $pin]
}
