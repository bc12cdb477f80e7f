# ============================================================================
# route_detail.tcl : detailed route and antenna repair
# ============================================================================

source $::env(LAYOUT_FLOW)/flow_sdc.tcl
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

set reports $::env(LAYOUT_OUT_DIR)/reports

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

source $::env(LAYOUT_FLOW)/hooks.tcl

# The guides of the saved global route are rebuilt from the same settings.
set_global_routing_layer_adjustment M2-$rule_top_layer 0.25
global_route -congestion_iterations 50

# Fill goes in ahead of the router, since decap cells placed after it can
# break the spacing to its wires.
filler_placement $fill_cells
global_connect
check_placement

source $::env(LAYOUT_FLOW)/route_repair.tcl

# Routing starts at M2. With M1 open the router patched cell pins on M1,
# and one such patch beside a V0 broke the deck's V0.M1.AUX.3 rule.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
  -bottom_routing_layer M2 -top_routing_layer $rule_route_top_layer

# The router stops once its rounds no longer gain. A new call starts from
# the wires that stand, less those around the markers. At the top, calls on
# the standing wires kept two shorted scan nets over a partition through 50
# rounds, and routed anew the two closed in one call. A net taken out alone
# under a crowded cell was left open, hence the nets of the cells nearby.
for {set pass 1} {$pass <= 2 && [route_violations $reports/route_drc.rpt] > 0} {incr pass} {
  puts "route: [route_violations $reports/route_drc.rpt] violations left, pass [expr {$pass + 1}],\
 [clear_violations $reports/route_drc.rpt] nets routed anew"
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer M2 -top_routing_layer $rule_route_top_layer
}
puts "route: [route_violations $reports/route_drc.rpt] violations left"

# Antenna violations left by the router get diodes and a second pass.
if {[check_antennas -report_file $reports/route_antennas.rpt] > 0} {
  repair_antennas
  remove_fillers
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 \
    -bottom_routing_layer M2 -top_routing_layer $rule_route_top_layer
  check_antennas -report_file $reports/route_antennas.rpt
}

save_stage 7_route
