name,figure,value
mklu,bench_cycles,2669
mklu,bench_entries_per_kcycle,8982
mklu,bench_probe_latency_cycles,16
mklu,cell_area_um2,22721.5
mklu,core_area_um2,132384
mklu,die_area_um2,182157
mklu,excepted_endpoints,800
mklu,exceptions,10
mklu,hold_slack_ns,0.004117
mklu,max_delays_ns,0.7407
mklu,multicycles,3
mklu,period_ns,0.7407
mklu,power_mw,658.281
mklu,setup_slack_ns,0.002039
mklu,synth_cells,110052
mklu,timed_endpoints,96688
mklu,wire_length_um,2.95498e+06
mklu_part,bench_cycles,2669
mklu_part,bench_entries_per_kcycle,8982
mklu_part,bench_probe_latency_cycles,16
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
