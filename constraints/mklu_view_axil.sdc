# ============================================================================
# mklu_view_axil.sdc : AXI4-Lite cycles when the chip times the top's view
# ============================================================================

# The timing view relates the AXI4-Lite arcs to core_clk, its only clock
# pin, but the registers behind them run on cfg_clk, which is core_clk
# divided by two and in phase with cfg_clk_out. Every transfer on these
# ports therefore has two core_clk cycles, as the unit's netlist gives it.
# Setup moves one core_clk cycle later at the capture end for inputs and
# one cycle earlier at the launch end for outputs, and hold stays at the
# edges that the netlist checks. The view check holds the result to the
# netlist's own timing at every AXI4-Lite pin.

if {![info exists mklu_instance]} {
  set mklu_instance u_mklu
}

set axil_inputs  [get_pins -filter "direction == input"  $mklu_instance/s_axil_*]
set axil_outputs [get_pins -filter "direction == output" $mklu_instance/s_axil_*]

set_multicycle_path -setup -end   2 -through $axil_inputs
set_multicycle_path -hold  -end   1 -through $axil_inputs
set_multicycle_path -setup -start 2 -through $axil_outputs
set_multicycle_path -hold  -start 1 -through $axil_outputs
