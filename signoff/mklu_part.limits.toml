# mklu_part: one of six identical partitions, two lanes and their banks
kind  = "block"
kit   = "asap7"
cells = 57000                      # ceiling: twice the 28,300 cells of one partition at RTL freeze

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128    = 3.0
fakeregfile_128x64 = 2.0

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# outline of one partition at RTL freeze: 158.976 x 95.04 um
[[goal]]
figure = "die_area_um2"
max    = 15110
