name,figure,value
cgeq,bench_idle_end_ns,18845
cgeq,bench_idle_start_ns,25
cgeq,bench_pass_cycles,96
cgeq,cell_area_um2,11684.8
cgeq,core_area_um2,31493.2
cgeq,die_area_um2,33078.4
cgeq,excepted_endpoints,0
cgeq,exceptions,1
cgeq,hold_slack_ns,0.0054
cgeq,period_ns,0.941
cgeq,power_mw,36.585
cgeq,setup_slack_ns,0.040526
cgeq,synth_cells,71394
cgeq,timed_endpoints,76106
cgeq,wire_length_um,602552
