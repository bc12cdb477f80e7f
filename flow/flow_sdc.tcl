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
close $source_sdc
close $filtered
if {$dropped != 1} {
  error "flow_sdc: expected one case analysis on scan_en, found $dropped"
}
set ::env(LAYOUT_SDC) $flow_sdc
