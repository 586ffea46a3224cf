# Hold paths for the crosstalk estimate

source flow/settings.tcl
set stage [expr {[info exists env(COUPLING_STAGE)] ? $env(COUPLING_STAGE) : "9_eco"}]
set spef $env(COUPLING_SPEF)
set data_file $env(COUPLING_DATA)
set_thread_count [expr {[info exists env(COUPLING_THREADS)] ? $env(COUPLING_THREADS) : 4}]

proc fail {reason} {
    puts "coupling_estimate: $reason"
    exit 1
}

if {![info exists env(TIMER_SETTINGS)]} {
    fail "TIMER_SETTINGS names no file of timer settings"
}
foreach input [list $build_dir/$stage.odb $spef {*}$fast_libs $func_sdc $shift_sdc $env(TIMER_SETTINGS)] {
    if {![file readable $input]} {
        fail "missing file $input"
    }
}

# Read the routed layout at the fast corner with its extracted parasitics
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $fast_libs {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
read_spef $spef
puts "coupling_estimate: read $build_dir/$stage.odb and $spef"
set block [ord::get_db_block]

# Take the timer settings that match sign-off's timer
source $env(TIMER_SETTINGS)
set sta_crpr_enabled 1

# Read the constraints of one mode as the flow's read_mode sets them, after the tree
set ::clock_tree_built 1
set modes_read {}
proc read_constraints {mode} {
    if {$mode eq "shift" && "func" in $::modes_read} {
        unset_case_analysis [get_ports scan_en]
    }
    lappend ::modes_read $mode
    read_sdc [set ::${mode}_sdc]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
}

proc pin_or_port {name} {
    if {[$::block findBTerm $name] ne "NULL"} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

# Write the switching window of every net in one mode
# A line gives, for the rise and then the fall, the earliest and latest arrival over the net's pins and its largest
# transition time. A net with no arrival is either held constant (tie cells, case analysis) or untimed.
proc write_windows {mode channel} {
    set counts [dict create timed 0 constant 0 untimed 0]
    foreach net [get_nets *] {
        set pins [get_pins -of_objects $net]
        if {![llength $pins]} continue
        set figures {}
        set timed 0
        foreach edge {rise fall} {
            set early {}
            set late {}
            set slew 0.0
            foreach pin $pins {
                set arrival [get_property $pin arrival_min_$edge]
                if {abs($arrival) < 1e20} {
                    set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
                }
                set arrival [get_property $pin arrival_max_$edge]
                if {abs($arrival) < 1e20} {
                    set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
                }
                set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
            }
            if {$early ne "" && $late ne ""} {
                lappend figures [format %.3f $early] [format %.3f $late] [format %.3f $slew]
                set timed 1
            } else {
                lappend figures - - -
            }
        }
        if {$timed} {
            set state timed
        } elseif {[sta::pin_sim_logic_value [lindex $pins 0]] in {0 1}} {
            set state constant
        } else {
            set state untimed
        }
        dict incr counts $state
        puts $channel [join [list window $mode [get_full_name $net] $state {*}$figures] \t]
    }
    puts "coupling_estimate: $mode: windows of [dict get $counts timed] timed nets,\
        [dict get $counts constant] constant and [dict get $counts untimed] untimed"
}

# Time given paths again on a copy of the parasitics
# Each line gives, for a rise and then a fall at the endpoint, the data arrival and hold slack of the worst path from
# the launch clock pin, then the early and late arrival at the common point of the clocks and the late arrival at the
# capture clock pin. The data edge is held, so that a change of edge does not pass for a change of delay.
if {[info exists env(COUPLING_RETIME)]} {
    set channel [open $env(COUPLING_RETIME)]
    set retime [split [string trim [read $channel]] \n]
    close $channel
    set out [open $data_file w]
    foreach mode {func shift} {
        set lines [lsearch -all -inline -glob $retime "$mode\t*"]
        if {![llength $lines]} continue
        read_constraints $mode
        foreach line $lines {
            lassign [split $line \t] path_mode number launch end capture common common_edge capture_edge
            set figures {}
            foreach edge {rise fall} {
                set path [lindex [find_timing_paths -path_delay min -from [get_pins $launch] \
                    -${edge}_to [pin_or_port $end]] 0]
                if {$path eq ""} {
                    lappend figures - -
                } else {
                    lappend figures [get_property [lindex [get_property $path points] end] arrival] \
                        [get_property $path slack]
                }
            }
            if {$figures eq {- - - -}} {
                fail "$mode: no hold path from $launch to $end"
            }
            set common_pin [pin_or_port $common]
            puts $out [join [list $mode $number {*}$figures [get_property $common_pin arrival_min_$common_edge] \
                [get_property $common_pin arrival_max_$common_edge] \
                [get_property [get_pins $capture] arrival_max_$capture_edge]] \t]
        }
        puts "coupling_estimate: $mode: [llength $lines] paths timed again on $spef"
        if {[info exists env(COUPLING_WINDOWS)]} {
            write_windows $mode $out
        }
    }
    puts $out "end"
    close $out
    exit
}

# Record the driving cell of each input port as the constraints set it
# The timer gives a port no cell of its own, so the estimate takes the drive of a port's net from this cell.
rename set_driving_cell ::real_set_driving_cell
proc set_driving_cell {args} {
    set at [lsearch -exact $args -lib_cell]
    set pin_at [lsearch -exact $args -pin]
    if {$at >= 0} {
        set pin [expr {$pin_at >= 0 ? [lindex $args [expr {$pin_at + 1}]] : "-"}]
        foreach port [get_ports [lindex $args end]] {
            set ::driving_cell([get_full_name $port]) [list [lindex $args [expr {$at + 1}]] $pin]
        }
    }
    uplevel 1 [list ::real_set_driving_cell {*}$args]
}

set out [open $data_file w]
puts $out "layout\t$build_dir/$stage.odb"
puts $out "spef\t$spef"
set slack_limit $env(COUPLING_SLACK)
puts $out "slack_limit\t$slack_limit"
foreach name {COUPLING_STARTPOINT_SLACK COUPLING_STARTPOINTS} {
    if {![info exists env($name)]} {
        fail "$name is not set"
    }
}
set startpoint_limit $env(COUPLING_STARTPOINT_SLACK)
set startpoint_count $env(COUPLING_STARTPOINTS)
puts $out "startpoint_slack\t$startpoint_limit"
puts $out "startpoints\t$startpoint_count"
foreach lib $fast_libs {
    puts $out "liberty\t$lib"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        puts $out "supply\t[$net getName]"
    }
}

# Collect pins and nets once, however many paths cross them
set pins [dict create]
set nets [dict create]
proc note_net {name} {
    if {[dict exists $::nets $name]} {
        return
    }
    set net [get_nets $name]
    set db_net [$::block findNet $name]
    if {$db_net eq "NULL"} {
        fail "net $name of a path is not in the layout"
    }
    dict set ::nets $name [list [get_property $net capacitance] [get_property $net wire_capacitance] \
        [expr {[$db_net getSigType] eq "CLOCK"}] [expr {[$db_net getNonDefaultRule] ne "NULL"}]]
}

proc note_pin {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::pins $name]} {
        return $name
    }
    if {[get_property $pin is_port]} {
        set cell port
        set port_name -
        if {[info exists ::driving_cell($name)]} {
            lassign $::driving_cell($name) cell port_name
            set cell "port:$cell"
        }
        set net [[$::block findBTerm $name] getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    } else {
        set cell [get_property [get_property $pin instance] ref_name]
        set port_name [get_property [get_property $pin liberty_port] name]
        set net [get_property $pin net]
        set net_name [expr {$net eq "" || $net eq "NULL" ? "-" : [get_full_name $net]}]
    }
    if {$net_name ne "-"} {
        note_net $net_name
    }
    set slews {}
    foreach side {min max} {
        foreach edge {rise fall} {
            lappend slews [get_property $pin slew_${side}_$edge]
        }
    }
    dict set ::pins $name [list $cell $port_name [expr {[$pin is_driver] ? "out" : "in"}] $net_name {*}$slews]
    return $name
}

# Root-first pin names of a path and the clock edge at its source
proc path_pins {path} {
    set names {}
    foreach pin [$path pins] {
        set names [linsert $names 0 [note_pin $pin]]
    }
    return $names
}

proc clock_edge {path} {
    if {[regexp {[\^v](?:min|max) \S+ ([\^v])} [$path tag] -> edge]} {
        return $edge
    }
    return -
}

# Launching instance or input port of a path
# Paths are timed again from the launch clock pin, so two outputs of one instance count as one startpoint.
proc startpoint_key {path} {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        return [get_full_name $start]
    }
    return [get_full_name [get_property $start instance]]
}

# Write hold paths with their launch and capture clock paths
proc write_paths {mode ends} {
    set count 0
    foreach end $ends {
        set points [get_property $end points]
        set data {}
        foreach point $points {
            set arrival [format %.3f [get_property $point arrival]]
            lappend data "[note_pin [get_property $point pin]]|[$point edge]|$arrival"
        }
        set whole [path_pins [$end path]]
        set launch [lrange $whole 0 end-[llength $data]]
        if {[lrange $whole end-[expr {[llength $data] - 1}] end] ne [lmap item $data {lindex [split $item |] 0}]} {
            fail "$mode: the data path to [get_full_name [get_property $end endpoint]] does not end its pin list"
        }
        set capture {}
        set capture_edge -
        set target [$end target_clk_path]
        if {$target ne "" && $target ne "NULL"} {
            set capture [path_pins $target]
            set capture_edge [clock_edge $target]
        }
        puts $::out [join [list path $mode [incr count] [get_property $end slack] [clock_edge [lindex $points 0]] \
            $capture_edge [join $data " "] [join $launch " "] [join $capture " "]] \t]
    }
    return $count
}

# Macros and their inputs other than the clock
set macro_masters {}
set macro_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
                lappend macro_inputs $pin
            }
        }
    }
}
foreach master [lsort -unique $macro_masters] {
    puts $out "macro\t$master"
}
if {![llength $macro_inputs]} {
    fail "the layout has no macro inputs"
}

# Write the hold paths of each mode
foreach mode {func shift} {
    read_constraints $mode
    set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_limit]
    set written [dict create]
    set taken [dict create]
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        dict set written $name 1
        dict set taken $name [startpoint_key $end] 1
    }

    # Add the worst path from every other startpoint under the startpoint limit
    # Paths are enumerated in slack order, each with its own pins, up to the count per endpoint. An endpoint that takes
    # the whole count may have startpoints left whose paths are no better than the last one enumerated, so that
    # slack is written as the endpoint's cut.
    set group_count 50000000
    set enumerated [find_timing_paths -path_delay min -group_path_count $group_count \
        -endpoint_path_count $startpoint_count -unique_paths_to_endpoint -slack_max $startpoint_limit]
    if {[llength $enumerated] >= $group_count} {
        fail "$mode: the enumeration of paths under $startpoint_limit ps stopped at $group_count paths"
    }
    set others {}
    set counts [dict create]
    set last [dict create]
    foreach path $enumerated {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        dict incr counts $name
        if {![dict exists $last $name] || $slack > [dict get $last $name]} {
            dict set last $name $slack
        }
        set key [startpoint_key $path]
        if {[dict exists $taken $name $key]} continue
        dict set taken $name $key 1
        lappend others $path
    }
    set cut 0
    dict for {name count} $counts {
        if {$count >= $startpoint_count} {
            puts $out [join [list cut $mode $name [dict get $last $name]] \t]
            incr cut
        }
    }

    set sram_ends {}
    foreach end [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 200000 -endpoint_path_count 1] {
        if {![dict exists $written [get_full_name [get_property $end endpoint]]]} {
            lappend sram_ends $end
        }
    }
    if {![llength $ends]} {
        fail "$mode: no hold path under $slack_limit ps"
    }
    if {[llength [all_clocks]] != 1} {
        fail "$mode: the windows take one clock, and the constraints create [llength [all_clocks]]"
    }
    puts $out [join [list period $mode [get_property [all_clocks] period]] \t]
    set count [write_paths $mode [concat $ends $others $sram_ends]]
    puts "coupling_estimate: $mode: $count hold paths, the worst of [llength $ends] endpoints under $slack_limit ps,\
        [llength $others] from other startpoints under $startpoint_limit ps and [llength $sram_ends] more into the\
        macros, worst [format %.2f [get_property [lindex $ends 0] slack]] ps"
    puts "coupling_estimate: $mode: [llength $enumerated] paths enumerated to [dict size $counts] endpoints,\
        $cut of them cut at $startpoint_count paths"
    write_windows $mode $out
}

# Add every clock net, for the coupling of the tree by routing rule
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        note_net [$net getName]
    }
}

dict for {name values} $pins {
    puts $out [join [list pin $name {*}$values] \t]
}
dict for {name values} $nets {
    puts $out [join [list net $name {*}$values] \t]
}
puts $out "end"
close $out
puts "coupling_estimate: [dict size $pins] pins and [dict size $nets] nets written to $data_file"
