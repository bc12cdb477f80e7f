# ============================================================================
# route_global.tcl : global route with repair on its parasitics
# ============================================================================

source $::env(LAYOUT_FLOW)/flow_sdc.tcl
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

set reports $::env(LAYOUT_OUT_DIR)/reports

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

source $::env(LAYOUT_FLOW)/hooks.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-$rule_top_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/route_global_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
# Extraction after the detailed route read hold up to 22 ps worse than the
# global route's estimate, at the SRAM inputs and the input pins of the
# partition, so hold is repaired there with a margin above that. The top
# has no SRAM, and at 40 ps it padded nearly every scan input of its 21,000
# registers, so its level gives a margin of its own.
set hold_margin 40
if {[info exists ::env(LAYOUT_HOLD_MARGIN)]} {
  set hold_margin $::env(LAYOUT_HOLD_MARGIN)
}
set hold_setup_margin {}
if {[info exists ::env(LAYOUT_HOLD_SETUP_MARGIN)]} {
  set hold_setup_margin [list -setup_margin $::env(LAYOUT_HOLD_SETUP_MARGIN)]
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_global_incremental.rpt
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_global_hold.rpt

save_stage 6_route_global
