# Stage set-up

source [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings.tcl"}]
set_thread_count $threads
file mkdir $build_dir/reports

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_checkpoint {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_sdc $::func_sdc
    source $::platform/setRC.tcl
    set_extraction_rules_file $::platform/rcx_patterns.rules
    set_dont_use $::dont_use
}

proc write_checkpoint {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}
