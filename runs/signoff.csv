name,figure,value
cgeq,bench_idle_end_ns,18845
cgeq,bench_idle_start_ns,25
cgeq,bench_load_end_ns,30891.6
cgeq,bench_load_start_ns,4874.85
cgeq,bench_pass_cycles,96
cgeq,cell_area_um2,12128.4
cgeq,core_area_um2,31493.2
cgeq,die_area_um2,33078.4
cgeq,excepted_endpoints,0
cgeq,exceptions,1
cgeq,hold_slack_ns,0.00773
cgeq,period_ns,0.941
cgeq,power_mw,22.8338
cgeq,setup_slack_ns,0.025859
cgeq,synth_cells,73621
cgeq,timed_endpoints,76391
cgeq,wire_length_um,638761
