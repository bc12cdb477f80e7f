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

set edge_pins [lmap port [get_ports *] { get_full_name $port }]
set edge_pins [lsearch -all -inline -not -exact $edge_pins core_clk]
set_io_pin_constraint -pin_names $edge_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2

save_stage 3_pins
