# ============================================================================
# mklu_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# The forwarded clock's own select passes scan_clk in this mode, so the
# AXI4-Lite master runs on the scan clock, and the port is a clock generated
# there, as in the functional mode, with no output budget.
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -divide_by 1 \
  [get_ports cfg_clk_out]

set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both clock muxes pass scan_clk, which clocks every register, the divider
# and the partitions included.
set_case_analysis 1 [get_ports test_mode]

# Scan flops take their scan inputs for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports m_res_*]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and reach only the first stages of their
# synchronizers. One functional core period bounds the wire to them here
# too, and hold has no meaning for an asynchronous pin.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Every other data port (scan_clk), 30% of the shift period
# ----------------------------------------------------------------------------

set scan_budget [expr {0.3 * $scan_period}]

set shift_inputs [delete_from_list [all_inputs -no_clocks] \
                    [get_ports {core_clk core_rst_n cfg_rst_n}]]

set_input_delay  {*}$scan_outside -max $scan_budget $shift_inputs
set_input_delay  {*}$scan_outside -min 0            $shift_inputs
set shift_outputs [delete_from_list [all_outputs] [get_ports cfg_clk_out]]

set_output_delay {*}$scan_outside -max $scan_budget $shift_outputs
set_output_delay {*}$scan_outside -min 0            $shift_outputs
