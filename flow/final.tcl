# ============================================================================
# final.tcl : hand-off files and timing on extracted wires
# ============================================================================

source $::env(LAYOUT_FLOW)/flow_sdc.tcl
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

set reports $::env(LAYOUT_OUT_DIR)/reports
set out     $::env(LAYOUT_OUT_DIR)

# Where the flow splits the port references by corner, the constraints
# are read on extracted wires, as in the ECO stage.
set ::clock_tree_built 1
set references_extracted [expr {[info exists ::env(LAYOUT_CORNER_REFERENCES)] && $::env(LAYOUT_CORNER_REFERENCES)}]
if {!$references_extracted} {
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
save_stage 8_final
write_def     $out/final.def
# Fill, decap and tap cells have no logic and stay out of the netlist.
set physical_cells [concat $fill_cells [lmap vt {R L SL} { format TAPCELL_ASAP7_75t_%s $vt }]]
write_verilog -remove_cells $physical_cells $out/final.v
if {!$references_extracted} {
  write_sdc $out/final.sdc
}

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(LAYOUT_PLATFORM)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
if {$references_extracted} {
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out/final.spef
  write_sdc $out/final.sdc
}
report_design_area
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
