# ============================================================================
# pins.tcl : partition pins on the spine edge
# ============================================================================

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

# The partition is drawn as a top-row partition, so the spine is south of
# it. Pins are placed after the grid, which they must keep clear of.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The clock pin is in the middle of the spine edge, so the trunk reaches the
# three partitions of a row alike.
set die [$block getDieArea]
place_pin -pin_name core_clk -layer M5 \
  -location [list [to_um [expr {([$die xMin] + [$die xMax]) / 2}]] [to_um [$die yMin]]] \
  -force_to_die_boundary

# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------

# The interfaces take stretches of the edge from west to east, each as long
# as its share of the pins: lane inputs from the unpack at the west end, as
# the columns enter the top at its west edge, then responses, value reads
# and the reorder columns' ports, then the scheduler and request crossbar
# ports. Left to itself, the pin placer gathered most pins in the middle
# 30 um of the edge, above the lanes, and the top's wires crowded into
# them. Responses stand in the middle because their outputs leave the bank
# registers with the least budget of any partition path (195 ps), and the
# banks sit at both ends.
set interfaces {
  column   {lane_in_* beat_alloc row_valid row_position lane_row_count seed load_mode table_clear}
  response {bank_resp_* table_busy val_rd_* resp_* beat_complete cancel_* apply_* rob_read_* lane_read_*}
  request  {lane_bank* lane_grant_* lane_req_* bank_port_* bank_pop}
}
set interface_pins {}
set pin_count 0
foreach {name patterns} $interfaces {
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  lappend interface_pins $names
  incr pin_count [llength $names]
}

set corner [um 2]
set stretch_start [expr {[$die xMin] + $corner}]
set edge_length [expr {[$die xMax] - [$die xMin] - 2 * $corner}]
foreach names $interface_pins {
  set stretch_end [expr {$stretch_start + $edge_length * [llength $names] / $pin_count}]
  set_io_pin_constraint -pin_names $names -region bottom:[to_um $stretch_start]-[to_um $stretch_end]
  set stretch_start $stretch_end
}

# Reset, scan enable and scan pins go wherever the edge has room.
set other_pins [lmap port [get_ports {rst_n scan_en scan_in* scan_out*}] { get_full_name $port }]
set_io_pin_constraint -pin_names $other_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2

save_stage 3_pins
