# Detailed route

source flow/load.tcl
set ::clock_tree_built 1
read_checkpoint 7_global_route {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report $build_dir/reports/detailed_route

# Fill the rows, which the layout check needs whole
filler_placement $fill_cells
check_placement -verbose

# Route on the tracks
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $report.drc.rpt -verbose 1

# Check antennas, and bridge any that break a rule
# The kit's technology LEF holds no antenna rules and its library no diode cell, so bridges are the only repair.
if {[check_antennas -report_file $report.antenna.rpt]} {
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -bridge_antennas -output_drc $report.drc.rpt -verbose 1
    check_antennas -report_file $report.antenna.rpt
}

write_checkpoint 8_detailed_route

# Report the routed timing at both corners
read_extraction 8_detailed_route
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
