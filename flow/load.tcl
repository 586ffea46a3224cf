# Stage set-up

source [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings.tcl"}]
set_thread_count $threads
file mkdir $build_dir/reports

# Stages up to placement time the slow corner alone, later ones both corners
proc read_libraries {{corners slow}} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib $::slow_libs {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ::${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_checkpoint {stage {corners slow}} {
    read_libraries $corners
    read_db $::build_dir/$stage.odb
    read_sdc $::func_sdc
    source $::platform/setRC.tcl
    set_extraction_rules_file $::platform/rcx_patterns.rules
    set_dont_use $::dont_use
}

# Read the constraints of one mode
# Functional mode holds scan_en by case analysis, so its nets are buffered, repaired and held to hold in shift mode.
proc read_mode {mode} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        read_sdc $::shift_sdc
    } else {
        read_sdc $::func_sdc
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Repair hold with the kit's delay cells allowed
# The delay cells are kept from every other repair, where their weak drive would serve no purpose.
proc repair_hold {margin args} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $::hold_cells
}

proc write_checkpoint {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# Extract the routed wires and time them at both corners
# The timer sees extracted wires only once they are read back as SPEF.
proc read_extraction {stage} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$stage.spef
    }
}

