name,figure,value
cgeq,bench_idle_end_ns,18845
cgeq,bench_idle_start_ns,25
cgeq,bench_load_end_ns,30891.6
cgeq,bench_load_start_ns,4874.85
cgeq,bench_pass_cycles,96
cgeq,cell_area_um2,12573
cgeq,core_area_um2,31493.2
cgeq,die_area_um2,33078.4
cgeq,excepted_endpoints,0
cgeq,exceptions,1
cgeq,hold_slack_ns,0.017752
cgeq,period_ns,0.941
cgeq,power_mw,22.4648
cgeq,setup_slack_ns,0.02646
cgeq,synth_cells,73543
cgeq,timed_endpoints,76391
cgeq,wire_length_um,593036
cgeq_eco2,bench_idle_end_ns,18845
cgeq_eco2,bench_idle_start_ns,25
cgeq_eco2,bench_load_end_ns,30891.6
cgeq_eco2,bench_load_start_ns,4874.85
cgeq_eco2,bench_pass_cycles,96
cgeq_eco2,cell_area_um2,12573
cgeq_eco2,core_area_um2,31493.2
cgeq_eco2,die_area_um2,33078.4
cgeq_eco2,excepted_endpoints,0
cgeq_eco2,exceptions,1
cgeq_eco2,hold_slack_ns,0.017752
cgeq_eco2,period_ns,0.941
cgeq_eco2,power_mw,22.4696
cgeq_eco2,setup_slack_ns,0.02646
cgeq_eco2,synth_cells,75563
cgeq_eco2,timed_endpoints,76391
cgeq_eco2,wire_length_um,596480
