# Global route with repair

source flow/load.tcl
set ::clock_tree_built 1
read_checkpoint 6_clock_tree {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route on the gcell grid, with each layer's capacity cut by its adjustment
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report $build_dir/reports/global_route
global_route -congestion_report_file $report.congestion.rpt -verbose

# Repair on the routed wires, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max > $report.before.rpt
report_worst_slack -min >> $report.before.rpt
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
read_mode shift
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_hold $hold_margin
read_mode func
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report.congestion.rpt

# Report the timing on the routed wires at both corners
estimate_parasitics -global_routing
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

write_checkpoint 7_global_route
