# ============================================================================
# eco.tcl : timing repair on extracted wires of the routed level
# ============================================================================

source $::env(LAYOUT_FLOW)/flow_sdc.tcl
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl
source $::env(LAYOUT_FLOW)/eco_route.tcl

set reports $::env(LAYOUT_OUT_DIR)/reports

# Sign-off picks the port references on extracted wires. Where the flow
# splits them by corner, it reads the constraints after the extraction
# below for the same reason.
set ::clock_tree_built 1
set references_extracted [expr {[info exists ::env(LAYOUT_CORNER_REFERENCES)] && $::env(LAYOUT_CORNER_REFERENCES)}]
if {!$references_extracted} {
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  source $::env(LAYOUT_FLOW)/hooks.tcl
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# Extraction reads setup a few picoseconds worse than the global route's
# estimate on the input paths into the hash, so the last misses are
# repaired here on the routed wires, with a small margin for the new cells.
set placed [placed_cells]

# The incremental global route drops the parasitics, so extraction comes
# after it, and its figures are read back from its own file.
remove_fillers
global_route -start_incremental
extract_parasitics -ext_model_file $::env(LAYOUT_PLATFORM)/rcx_patterns.rules
write_spef $::env(LAYOUT_OUT_DIR)/eco.spef
read_spef $::env(LAYOUT_OUT_DIR)/eco.spef

# A load that the constraints set after the parasitics is timed wrongly
# until they are read again.
if {$references_extracted} {
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  source $::env(LAYOUT_FLOW)/hooks.tcl
  read_spef $::env(LAYOUT_OUT_DIR)/eco.spef
}
report_worst_slack -max
report_worst_slack -min

# The top clocks its input registers that are short of setup later.
if {[info exists ::env(LAYOUT_INPUT_SKEW)] && $::env(LAYOUT_INPUT_SKEW)} {
  source $::env(LAYOUT_FLOW)/top/input_skew.tcl
}

# The hold buffers of the global route stage were sized on estimated wires,
# and a few of them drive a register file's tied write-mask pins past the
# slew limit once extracted, so slew and load are repaired first.
repair_design
repair_timing -setup -setup_margin 10

# Hold buffers on the input paths into the hash took the last picoseconds
# of their setup once routed (-0.17 ps in run r41), so hold repair keeps a
# setup margin of its own.
repair_timing -hold -hold_margin 10 -setup_margin 5
detailed_placement

route_changes $placed $reports/eco_drc.rpt

save_stage 7_eco
