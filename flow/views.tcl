# Hand-off views

source flow/load.tcl
set corner $env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Read the final layout at one corner
# Each corner is written in a session of its own, because a session with both gives the fast view slow delays.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# Take the typical Liberty like the two sign-off corners of the settings
if {$corner eq "typical"} {
    set typical_libs {}
    foreach lib $slow_libs {
        lappend typical_libs [string map {_SS_ _TT_} $lib]
    }
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/9_eco.odb
read_spef $build_dir/9_eco.spef

# Read the constraints without the port drivers, which would count into every arc of the model
set sdc_copy $view_dir/func_no_driver.sdc
set source [open $func_sdc]
set copy [open $sdc_copy w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Write the timing model, and the abstract once
write_timing_model -library_name cgeq_$corner $view_dir/cgeq_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/cgeq.lef
}
puts "Views: $corner written to $view_dir"
