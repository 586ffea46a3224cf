# Global placement

source flow/load.tcl
read_checkpoint 2_scan_swap

# Place the cells by timing and routability
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -routability_driven -density $place_density

# Report the estimated timing
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/global_place.rpt
report_tns >> $build_dir/reports/global_place.rpt

write_checkpoint 3_global_place
