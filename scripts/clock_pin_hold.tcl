# Hold against the load on the clock pin

source flow/settings.tcl
set stage [expr {[info exists env(HOLD_STAGE)] ? $env(HOLD_STAGE) : "9_eco"}]
set mode [expr {[info exists env(HOLD_MODE)] ? $env(HOLD_MODE) : "func"}]
set loads {0 10 20 40 80}

# Read the routed layout at the fast corner alone, in one mode
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $fast_libs {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
read_spef $build_dir/$stage.spef
# Read the constraints as after the tree, so that the port budgets count from it
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]

# Report the worst hold as the load on the clock pin grows
# The constraints' driving cell then drives the top's wire and pin load, and the slower edge at the pin reaches
# launch and capture through the block's own tree. Each load is also compared with no load over the 2,000 endpoints
# of least hold slack, so that a change off the worst path shows. Port paths are given apart, because the outside
# clock of the constraints stays at the mean arrival while the block's own insertion grows.
proc endpoint_slacks {} {
    set slacks {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# Find the worst hold from the data inputs and to the outputs, against the outside clock at the mean arrival
set inputs [get_ports [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] clk]]
proc port_slack {option ports} {
    get_property [lindex [find_timing_paths -path_delay min $option $ports] 0] slack
}

puts [format "%-6s %8s %10s %14s %16s %12s %12s %s" mode load_ff slew_ps hold_slack_ps largest_loss_ps inputs_ps \
    outputs_ps endpoint]
foreach load $loads {
    set_load -pin_load $load [get_ports clk]
    set slacks [endpoint_slacks]
    if {$load == 0} {
        set base $slacks
    }
    set loss 0.0
    dict for {endpoint slack} $slacks {
        if {[dict exists $base $endpoint]} {
            set loss [expr {max($loss, [dict get $base $endpoint] - $slack)}]
        }
    }
    set path [lindex [find_timing_paths -path_delay min] 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set slew [get_property [get_ports clk] actual_rise_transition_max]
    puts [format "%-6s %8d %10.1f %14.2f %16.2f %12.2f %12.2f %s" $mode $load $slew $slack $loss \
        [port_slack -from $inputs] [port_slack -to [all_outputs]] $endpoint]
}
