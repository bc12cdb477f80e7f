# ============================================================================
# mklu_part_func.sdc : partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set core_period 740.7

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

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

# Scan shift is off in this mode, so the scan flops take their data inputs.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port is registered on both sides, and the top's register can stand
# up to 400 um of wire away from the pin. Of the 715.7 ps that uncertainty
# leaves, the top's launch (60 ps clock to output) and the repeated wire
# (about 240 ps at the slow corner) take 300 ps ahead of an input, which
# leaves 415 ps for the logic behind the pin and the setup of its register.
# An output leaves its register through a buffer, about 120 ps. The bank's
# response registers sit behind clock gates, whose branches reach them up to
# 75 ps after the mean arrival of the tree, so 195 ps are kept inside and
# the top keeps 520 ps for the wire, its select logic and setup. The top
# times these pins through the partition's own timing views.

set core_input_max  300
set core_output_max 520

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set scan_ports [get_ports {scan_en scan_in* scan_out*}]
set core_inputs [delete_from_list [all_inputs -no_clocks] $scan_ports]
set core_outputs [delete_from_list [all_outputs] $scan_ports]

set_input_delay  {*}$core_outside -max $core_input_max  $core_inputs
set_input_delay  {*}$core_outside -min 0                $core_inputs
set_output_delay {*}$core_outside -max $core_output_max $core_outputs
set_output_delay {*}$core_outside -min 0                $core_outputs

# scan ports, 30% of the period
set scan_budget [expr {0.3 * $core_period}]

set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]
