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
cgeq_eco1,bench_idle_end_ns,18845
cgeq_eco1,bench_idle_start_ns,25
cgeq_eco1,bench_load_end_ns,30891.6
cgeq_eco1,bench_load_start_ns,4874.85
cgeq_eco1,bench_pass_cycles,96
cgeq_eco1,cell_area_um2,11974
cgeq_eco1,core_area_um2,31493.2
cgeq_eco1,die_area_um2,33078.4
cgeq_eco1,excepted_endpoints,0
cgeq_eco1,exceptions,1
cgeq_eco1,hold_slack_ns,0.005994
cgeq_eco1,period_ns,0.941
cgeq_eco1,power_mw,22.4278
cgeq_eco1,setup_slack_ns,0.038257
cgeq_eco1,synth_cells,73543
cgeq_eco1,timed_endpoints,76391
cgeq_eco1,wire_length_um,602911
