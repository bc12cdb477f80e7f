# ============================================================================
# groute.tcl : global route of a placed level, to judge congestion
# ============================================================================

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

set reports $::env(LAYOUT_OUT_DIR)/reports

# The stock reduction of a quarter on every layer; the reserved tracks are
# taken off by their obstructions on top of it.
set_global_routing_layer_adjustment M2-$rule_top_layer 0.25

global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/groute_congestion.rpt -verbose

source $::env(LAYOUT_FLOW)/congestion.tcl

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/groute_setup.rpt

save_stage 4_groute
