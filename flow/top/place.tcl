# ============================================================================
# place.tcl : top placement, scan stitching and timing repair
# ============================================================================

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl
source $::env(LAYOUT_FLOW)/hooks.tcl

set reports $::env(LAYOUT_OUT_DIR)/reports

# The spine holds its cells at a low share of its area, so they are spread
# thin, and placement makes room for wires where global routes crowd: the
# crossbars cross the whole spine and it is the tightest place for wires.
set density 0.35

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $density
source $::env(LAYOUT_FLOW)/scan/stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -skip_initial_place -density $density

estimate_parasitics -placement

# Port buffers pass over scan_en, which case analysis holds in this mode, so
# it gets one by hand; the tree behind it is built on request.
buffer_ports -inputs -outputs
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_$primary_vt \
  -buffer_name scan_enable_port -net_name scan_enable
repair_design -case_ports

detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set scan_enable_loads 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  incr scan_enable_loads
}
puts "place: scan_en drives $scan_enable_loads pins from its port"

save_stage 4_place
