# ============================================================================
# cts_repair.tcl : repair and reports behind a new clock tree
# ============================================================================

# The port budgets count from the mean arrival at the registers once the
# tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Where a level sets it, hold repair leaves setup this margin for the
# routed wires, so that its delay lands on the short branch of a path and
# not on the shared end of a long one.
set hold_setup_margin {}
if {[info exists ::env(LAYOUT_HOLD_SETUP_MARGIN)]} {
  set hold_setup_margin [list -setup_margin $::env(LAYOUT_HOLD_SETUP_MARGIN)]
}

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15 {*}$hold_setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.rpt

save_stage 5_cts
