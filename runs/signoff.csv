name,figure,value
cgeq,bench_idle_end_ns,18845
cgeq,bench_idle_start_ns,25
cgeq,bench_load_end_ns,30891.6
cgeq,bench_load_start_ns,4874.85
cgeq,bench_pass_cycles,96
cgeq,cell_area_um2,11970.2
cgeq,core_area_um2,31493.2
cgeq,die_area_um2,33078.4
cgeq,excepted_endpoints,0
cgeq,exceptions,1
cgeq,hold_slack_ns,0.005994
cgeq,period_ns,0.941
cgeq,power_mw,22.4187
cgeq,setup_slack_ns,0.038259
cgeq,synth_cells,73475
cgeq,timed_endpoints,76371
cgeq,wire_length_um,602276
