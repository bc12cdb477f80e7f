name,figure,value
mklu_part,bench_cycles,2669
mklu_part,bench_entries_per_kcycle,8982
mklu_part,cell_area_um2,6766.56
mklu_part,core_area_um2,15023.2
mklu_part,die_area_um2,15109.1
mklu_part,excepted_endpoints,0
mklu_part,exceptions,2
mklu_part,hold_slack_ns,0.011131
mklu_part,period_ns,0.7407
mklu_part,power_mw,91.8709
mklu_part,setup_slack_ns,0.00161
mklu_part,synth_cells,28316
mklu_part,timed_endpoints,38128
mklu_part,wire_length_um,309178
