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
foreach line [split [read $source_sdc] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+0\s+\[get_ports\s+scan_en\]} $line]} {
    incr dropped
    continue
  }
  puts $filtered $line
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
