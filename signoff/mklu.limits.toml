# mklu: map-key lookup unit, top level with six hardened partitions
kind  = "block"
kit   = "asap7"
cells = 228000                     # ceiling: twice the 114,000 cells of the top's own logic at RTL freeze

[limits]
ir_drop_pct = 2.0                  # top share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.4815
uncertainty_ns = [0.010, 0.025]

# cfg_clk forwarded to the AXI4-Lite master
[[timing.clock]]
name           = "cfg_clk_out"
modes          = ["func"]
period_ns      = 1.4815
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# column inputs from the decoder at the west edge
[[timing.port]]
name      = ["s_key_*", "s_val_*", "s_off_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# results to the aggregator across the tile
[[timing.port]]
name      = ["m_res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# AXI4-Lite, counted from cfg_clk_out
[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# scan ports in every mode
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 30]
output_pct = [0, 30]

# every other port while scan shifts
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

# drive and load of every other port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained probe throughput, two-thirds of the 12-entry peak
[[goal]]
figure = "bench_entries_per_kcycle"
min    = 8000

# outline of the top at RTL freeze: 522.72 x 348.48 um, the spine set by its wires
[[goal]]
figure = "die_area_um2"
max    = 182160
