# ============================================================================
# mklu_part_shift.sdc : partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

set scan_period 10000

# The top selects scan_clk onto the partition's only clock pin in test mode.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan flops take their scan inputs for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, 30% of the shift period on every port
# ----------------------------------------------------------------------------

set scan_budget [expr {0.3 * $scan_period}]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max $scan_budget [all_inputs -no_clocks]
set_input_delay  {*}$scan_outside -min 0            [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max $scan_budget [all_outputs]
set_output_delay {*}$scan_outside -min 0            [all_outputs]
