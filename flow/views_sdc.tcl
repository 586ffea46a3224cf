# Hand-off constraints of one mode

source flow/load.tcl
set mode $env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

# Read the final layout at the slow corner, at which the port budgets are judged
read_libraries slow
set stage [expr {[info exists env(VIEW_STAGE)] ? $env(VIEW_STAGE) : "9_eco"}]
read_db $build_dir/$stage.odb
read_spef $env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
# The project's SDC finds the register at the mean clock arrival through a sourced procedure; the written file
# names that register, so that an integrator needs no more than the netlist, the parasitics and this file.
set sdc_file $view_dir/cgeq_$mode.sdc
write_sdc -no_timestamp $sdc_file
set written [open $sdc_file]
set text [read $written]
close $written
if {[string first "source " $text] >= 0 || ![regexp {create_clock} $text]} {
    error "Views: $sdc_file has no clock or still sources a file"
}
puts "Views: $mode constraints written to $sdc_file"
