# ECO on the routed layout

source flow/load.tcl
set ::clock_tree_built 1
read_checkpoint 8_detailed_route {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report $build_dir/reports/eco

# Time the routed wires
read_extraction 8_detailed_route
report_worst_slack -max > $report.before.rpt
report_tns >> $report.before.rpt
report_worst_slack -min >> $report.before.rpt
report_tns -min >> $report.before.rpt

# Repair the last setup and hold misses in place, then route what changed
# Hold repair here mends misses only. Padding the ends that already meet the margin put 2,700 hold cells on the
# routed layout, and those on the solution registers' data pins cost 2.6 ps of setup.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_hold $routed_hold_margin -hold_missed_only
read_mode shift
repair_design
repair_hold $routed_hold_margin -hold_missed_only
read_mode func
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $report.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

write_checkpoint 9_eco

# Report the timing of the final wires at both corners
read_extraction 9_eco
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format full_clock_expanded > $report.$corner.setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded > $report.$corner.hold.rpt
}
report_worst_slack -max > $report.summary.rpt
report_tns >> $report.summary.rpt
report_worst_slack -min >> $report.summary.rpt
report_tns -min >> $report.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.rpt
report_design_area >> $report.summary.rpt
