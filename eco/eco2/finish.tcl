# Header mask ECO: database, parasitics and timing

source flow/load.tcl
set ::clock_tree_built 1
set stage 3_metal_eco
set report $build_dir/reports/metal_eco
file mkdir $build_dir/reports

# Read the spliced layout
read_libraries {slow fast}
read_def $build_dir/3_splice.def
read_sdc $func_sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]
write_db $build_dir/$stage.odb
puts "eco2: wrote $build_dir/$stage.odb"

# Check antennas on the new wires
check_antennas -report_file $report.antenna.rpt

# Time the extracted wires in both modes
read_extraction $stage
set spares {}
set list [open $build_dir/spare_used.txt]
foreach line [split [read $list] \n] {
    if {[llength $line] && ![string match #* $line]} {
        lappend spares [lindex $line 0]
    }
}
close $list
set new_pins [get_pins -of_objects [get_cells $spares] -filter "direction == output"]
set summary [open $report.summary.rpt w]
foreach mode {func shift} {
    read_mode $mode
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        > $report.$mode.slow.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        > $report.$mode.fast.hold.rpt
    report_checks -path_delay max -corner slow -through $new_pins -group_path_count 10 -format full_clock_expanded \
        > $report.$mode.new.slow.setup.rpt
    report_checks -path_delay min -corner fast -through $new_pins -group_path_count 10 -format full_clock_expanded \
        > $report.$mode.new.fast.hold.rpt
    report_checks -path_delay max -corner slow -through $new_pins -group_path_count 40 -endpoint_path_count 1 \
        -format end > $report.$mode.new.endpoints.rpt
    report_checks -path_delay min -corner fast -through $new_pins -group_path_count 40 -endpoint_path_count 1 \
        -format end >> $report.$mode.new.endpoints.rpt
    foreach {corner delay kind} {slow max setup fast min hold slow min hold fast max setup} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
        set new_path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $new_pins] 0]
        set line [format "%s %s %s block %.1f ps, new paths %.1f ps" $mode $corner $kind \
            [get_property $path slack] [get_property $new_path slack]]
        puts $summary $line
        puts "eco2: $line"
    }
}
read_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.rpt
close $summary
