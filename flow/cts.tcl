# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at both corners
# ============================================================================

source $::env(LAYOUT_FLOW)/flow_sdc.tcl
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

set reports $::env(LAYOUT_OUT_DIR)/reports

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk runs on M5, whose resistance is under half of the platform's
# clock wire value, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# LVT buffers, whatever flavour the logic has, keep the insertion delay
# within its budget from the chip's clock spine.
set clock_buffers [lmap size {4 8 12f} { format BUFx%s_ASAP7_75t_L $size }]

# The router counts the clock pin of a clock gate as a register's, so it
# routed every tree net that reached a gate on the signal layers, and left
# up to 12.6 um of such trunk below M5. Each gate therefore gets a buffer of
# its own beside it before the tree is built. The tree's nets then reach
# buffers and registers only, and the net into each gate stays within the
# reach of its two pins.
set gate_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
foreach pin $gate_clocks {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pin -location [list [to_um $x] [to_um $y]] \
    -buffer_name clock_gate_feed -net_name clock_gate_feed
}
puts "cts: [llength $gate_clocks] clock gates fed by a buffer of their own"

clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 40

source $::env(LAYOUT_FLOW)/cts_repair.tcl
