# Placement with repair

source flow/load.tcl
read_checkpoint 4_scan_stitch
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout in both modes
read_mode shift
buffer_ports -buffer_cell $port_buffer
repair_design
read_mode func
repair_design

# Legalize
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Report the placed timing at the slow corner
estimate_parasitics -placement
set report $build_dir/reports/place
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay max -group_path_count 100000 -slack_max 30 -format end > $report.endpoints.rpt
report_worst_slack -max > $report.summary.rpt
report_tns >> $report.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.rpt
report_design_area >> $report.summary.rpt

write_checkpoint 5_place
