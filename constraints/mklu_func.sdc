# ============================================================================
# mklu_func.sdc : top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 740.7

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is defined on the buffer after the divide-by-two register, because
# a generated clock on the register's own output stops the tree builder.
set cfg_clk_pin [get_pins u_clock_reset.u_divider.u_clock_buffer/Y]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_clk_pin

# The AXI4-Lite master is clocked from this pin, so its budgets count from it.
create_generated_clock -name cfg_clk_out -source $cfg_clk_pin -master_clock cfg_clk \
  -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The clock muxes pass core_clk and the divider, and scan_clk is unused.
set_case_analysis 0 [get_ports test_mode]

# Scan flops take their data inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports m_res_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk_out]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and reach only the first stages of their
# synchronizers, which release them on the clock. One core period bounds
# the wire to those stages, and hold has no meaning for an asynchronous pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Key, value and offset streams (core_clk, west edge)
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_key_tdata* s_key_tkeep* s_key_tlast s_key_tvalid
                               s_val_tdata* s_val_tvalid
                               s_off_tdata* s_off_tkeep* s_off_tlast s_off_tvalid}]
set stream_outputs [get_ports {s_key_tready s_val_tready s_off_tready}]

set_input_delay  {*}$core_outside -max 300 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 300 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Results (core_clk, east edge)
# ----------------------------------------------------------------------------

set result_inputs  [get_ports m_res_tready]
set result_outputs [get_ports {m_res_tdata* m_res_tlast m_res_tvalid}]

set_input_delay  {*}$core_outside -max 370 $result_inputs
set_input_delay  {*}$core_outside -min 0   $result_inputs
set_output_delay {*}$core_outside -max 370 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite (cfg_clk_out, southwest corner)
# ----------------------------------------------------------------------------

set axil_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                             s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid
                             s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

set_input_delay  {*}$cfg_outside -max 600 $axil_inputs
set_input_delay  {*}$cfg_outside -min 0   $axil_inputs
set_output_delay {*}$cfg_outside -max 600 $axil_outputs
set_output_delay {*}$cfg_outside -min 0   $axil_outputs

# ----------------------------------------------------------------------------
# Scan ports (core_clk), 30% of the period
# ----------------------------------------------------------------------------

set scan_budget [expr {0.3 * $core_period}]

set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
# The six partitions are timed by their own views. Their port budgets are
# 300 ps ahead of an input pin and 520 ps after an output pin, against the
# mean clock arrival, which leaves the top's registers room for 400 um of
# repeated wire and the crossbar selects on either side.

# ----------------------------------------------------------------------------
# Seed (control unit to the partitions)
# ----------------------------------------------------------------------------

set seed_registers [get_cells u_control.seed*]

# The top's layout and sign-off hold each partition as a block, whose seed
# pins end the paths. Read flat, a partition is a module, whose pins are no
# endpoints, so the paths end at its seed registers instead.
if {[get_property [lindex [get_cells g_part*] 0] is_hierarchical]} {
  set seed_pins [get_pins g_part*/seed_q*/D]
} else {
  set seed_pins [get_pins g_part*/seed*]
}

# The seed changes only at an idle point, and no key enters a lane's first
# hash stage at the edge of a change or at the two edges after it, as the
# top's assertion seed_settled_before_hash checks. The partitions' seed
# registers are therefore given two cycles for the wire across the die,
# with hold kept at the launch edge.
set_multicycle_path -setup 2 -from $seed_registers -to $seed_pins
set_multicycle_path -hold  1 -from $seed_registers -to $seed_pins
