# ============================================================================
# balance.tcl : top clock groups balanced again on the routed wires
# ============================================================================

source $::env(LAYOUT_FLOW)/flow_sdc.tcl
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl
source $::env(LAYOUT_FLOW)/eco_route.tcl

set reports $::env(LAYOUT_OUT_DIR)/reports

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_FLOW)/hooks.tcl

# The incremental global route drops the parasitics, so extraction comes
# after it.
set placed [placed_cells]
remove_fillers
global_route -start_incremental
extract_parasitics -ext_model_file $::env(LAYOUT_PLATFORM)/rcx_patterns.rules
write_spef $::env(LAYOUT_OUT_DIR)/balance.spef
read_spef $::env(LAYOUT_OUT_DIR)/balance.spef

source $::env(LAYOUT_FLOW)/top/routed_balance.tcl
detailed_placement

route_changes $placed $reports/balance_drc.rpt

save_stage 7_balance
