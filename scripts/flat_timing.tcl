# Flat timing of the block in a cluster

set check_name flat_timing
set check_title "FLAT TIMING"
source flow/settings.tcl
source [file join [file dirname [info script]] steps.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set step [setting FLAT_STEP ""]
set folder [setting FLAT_DIR build/flat]
set netlist [setting FLAT_NETLIST build/flow/final.v]
set parasitics [setting FLAT_PARASITICS build/signoff/full/parasitics]
set instances [setting FLAT_INSTANCES 4]
set endpoint_count 2000
set least_spread 20.0

# Print a figure of the run
proc report {text} {
    puts "$::check_name: $::corner $::mode: $text"
}

# Read a file of lines, each a key and its values
proc read_figures {path} {
    set lines {}
    foreach line [split [string trim [read_file $path]] \n] {
        if {![regexp {^(\S+) (.+)$} $line -> key values]} {
            verdict 0 "unparsed line '$line' in $path"
        }
        lappend lines [list $key $values]
    }
    return $lines
}

# Load the cells and the libraries of one corner
proc read_corner {corner} {
    set_thread_count $::threads
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lib [set ::[dict get {SS slow_libs FF fast_libs} $corner]] {
        read_liberty $lib
    }
}

# Time as sign-off does, with clock reconvergence pessimism removed
# The timer's own settings that match sign-off's come from the file that TIMER_SETTINGS names.
proc timer_settings {} {
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    if {![info exists ::env(TIMER_SETTINGS)] || ![file readable $::env(TIMER_SETTINGS)]} {
        verdict 0 "TIMER_SETTINGS names no readable file"
    }
    source $::env(TIMER_SETTINGS)
    set ::sta_crpr_enabled 1
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

# Give the arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        verdict 0 "no clock arrival at [get_full_name $pin]: [string trim $text]"
    }
    return [expr {($early + $late) / 2}]
}

# List the drivers that have no parasitics
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        verdict 0 "unparsed parasitic annotation report: [string range [string trim $text] 0 200]"
    }
    set drivers [lmap line [lrange [split [string trim $text] \n] 1 $count] {string trim $line}]
    if {[llength $drivers] != $count} {
        verdict 0 "the parasitic annotation report lists [llength $drivers] of $count unannotated drivers"
    }
    return $drivers
}

# Find a pin by its full name, which may hold brackets
proc pin_named {name} {
    get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

if {$step ne "verdict"} {
    set run [setting FLAT_RUN ""]
    if {![regexp {^(SS|FF)_(func|shift)$} $run -> corner mode]} {
        verdict 0 "FLAT_RUN '$run' names no corner SS or FF and mode func or shift"
    }
    set spef $parasitics/$corner.spef
    foreach input [list $netlist $spef [set ${mode}_sdc]] {
        if {![file readable $input]} {
            verdict 0 "missing file $input"
        }
    }
    file mkdir $folder/$run
    set started [clock seconds]
}

# Fail on any error of the timer or the script
if {[catch {
    switch -- $step {
        block {
            # Time the block alone with its own constraints
            report "timing the block alone, $netlist with $spef"
            read_corner $corner
            read_verilog $netlist
            link_design $design
            read_spef $spef
            set ::clock_tree_built 1
            read_sdc [set ${mode}_sdc]
            timer_settings

            # Find the worst endpoints between registers, leaving out paths from and to the ports
            set lines {}
            set registers [all_registers -clock_pins]
            foreach {delay check} [expr {$corner eq "SS" ? {min hold max setup} : {min hold}}] {
                set found {}
                foreach path [find_timing_paths -path_delay $delay -from $registers -endpoint_path_count 1 \
                    -group_path_count [expr {$endpoint_count + [llength [all_outputs]]}]] {
                    set endpoint [get_property $path endpoint]
                    if {![get_property $endpoint is_port]} {
                        lappend found [list [get_property $path slack] [get_full_name $endpoint]]
                    }
                }
                set found [lrange [lsort -real -index 0 $found] 0 $endpoint_count-1]
                if {[llength $found] < $endpoint_count} {
                    verdict 0 "only [llength $found] internal endpoints with $check checks in the block alone"
                }
                foreach item $found {
                    lappend lines "$check [format %.4f [lindex $item 0]] [lindex $item 1]"
                }
                set worst [get_property [lindex [find_timing_paths -path_delay $delay] 0] slack]
                report [format "block alone, %s at %d internal endpoints from %+.2f to %+.2f ps, worst of all paths %+.2f ps" \
                    $check $endpoint_count [lindex $found 0 0] [lindex $found end 0] $worst]
            }

            # Note the mean clock arrival at the registers and the arrival at the clock port's load
            set reference [lindex [at_mean_arrival clk] end]
            set mean [mean_clock_arrival clk]
            set loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
            if {[llength $loads] != 1} {
                verdict 0 "the clock port drives [llength $loads] pins, and the insertion is measured at one"
            }
            set pin_arrival [clock_arrival $loads]
            report [format "block alone, mean clock arrival %.1f ps, %.1f ps at %s, reference %s" \
                $mean $pin_arrival [get_full_name $loads] [get_full_name $reference]]
            lappend lines "reference_pin [get_full_name $reference]" "mean_arrival [format %.3f $mean]" \
                "clock_load [get_full_name $loads] [format %.3f $pin_arrival]"

            # Note the drivers without parasitics, such as the open outputs of spare cells
            set drivers [unannotated_drivers]
            report "block alone, [llength $drivers] drivers without parasitics,\
                [llength [lsearch -all $drivers ${spare_prefix}*]] of them spare cells"
            foreach driver $drivers {
                lappend lines "unannotated $driver"
            }

            set channel [open $folder/$run/block.txt w]
            puts $channel [join $lines \n]
            close $channel
            report "wrote $folder/$run/block.txt after [expr {[clock seconds] - $started}] s"
            exit 0
        }
        cluster {
            # Read what the block alone measured
            set block {}
            foreach line [read_figures $folder/$run/block.txt] {
                dict lappend block {*}$line
            }
            foreach key [concat {hold reference_pin mean_arrival clock_load unannotated} \
                [expr {$corner eq "SS" ? "setup" : ""}]] {
                if {![dict exists $block $key]} {
                    verdict 0 "no $key in $folder/$run/block.txt"
                }
            }

            # Read the cluster with the block's parasitics in each instance
            # The top's wires are read last, which joins each net across an instance's edge into one network.
            set top ${design}_cluster
            foreach input [list $folder/cluster/$top.v $folder/cluster/$top.spef $folder/$run/cluster.sdc] {
                if {![file readable $input]} {
                    verdict 0 "missing file $input"
                }
            }
            report "timing $instances instances flat in $top"
            read_corner $corner
            read_verilog $netlist
            read_verilog $folder/cluster/$top.v
            link_design -hier $top
            set names [lsort -dictionary [lmap child [[[ord::get_db_block] getTopModule] getChildren] {$child getName}]]
            if {[llength $names] < 4 || [llength $names] != $instances} {
                verdict 0 "$top holds [llength $names] instances of $design, and the check needs $instances, at least 4"
            }
            foreach name $names {
                read_spef -path $name $spef
            }
            read_spef $folder/cluster/$top.spef
            read_sdc $folder/$run/cluster.sdc
            timer_settings
            set top_settings [setting FLAT_TOP_SETTINGS ""]
            if {$top_settings ne ""} {
                report "top settings: $top_settings"
                uplevel #0 $top_settings
            }
            report "clock reconvergence pessimism removal [expr {$::sta_crpr_enabled ? "on" : "off"}]"

            # Refuse a driver without parasitics unless it had none in the block alone
            set alone [dict create]
            foreach driver [dict get $block unannotated] {
                dict set alone $driver 1
            }
            foreach driver [unannotated_drivers] {
                if {![regexp {^u_eq\d+/(.*)$} $driver -> inner] || ![dict exists $alone $inner]} {
                    verdict 0 "driver $driver has no parasitics in the cluster"
                }
            }

            # Measure the clock's insertion to each instance
            lassign [lindex [dict get $block clock_load] 0] clock_load block_pin
            set insertion [expr {[lindex [dict get $block mean_arrival] 0] - $block_pin}]
            set arrivals {}
            foreach name $names {
                set pin [pin_named $name/$clock_load]
                if {![llength $pin]} {
                    verdict 0 "no clock pin $name/$clock_load"
                }
                dict set arrivals $name [clock_arrival $pin]
            }
            set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
            report [format "clock insertion %s ps, spread %.1f ps" \
                [join [lmap {name value} $arrivals {format %s=%.1f $name $value}]] $spread]
            if {$spread < $least_spread} {
                verdict 0 [format "the instances' clock insertion spreads over %.1f ps, under %.0f ps" $spread $least_spread]
            }

            # Compare the block's worst endpoints with their slack in each instance
            set registers [lmap pin [all_registers -clock_pins] {list [get_full_name $pin] $pin}]
            set lines [list "crpr $::sta_crpr_enabled" [format "spread %.3f" $spread]]
            set worst_lines {}
            set columns {insertion balance hold_worst hold_mean hold_moved setup_worst setup_mean setup_moved
                in_hold in_setup out_hold out_setup}
            report [format "%-6s[string repeat " %10s" [llength $columns]]" instance {*}$columns]
            foreach name $names {
                set figures [dict create insertion [dict get $arrivals $name]]
                set from [lmap item [lsearch -all -inline -index 0 -glob $registers $name/*] {lindex $item 1}]
                foreach {delay check} [expr {[dict exists $block setup] ? {min hold max setup} : {min hold}}] {
                    set alone {}
                    set pins {}
                    foreach item [dict get $block $check] {
                        lassign [split $item " "] slack endpoint
                        set pin [pin_named $name/$endpoint]
                        if {![llength $pin]} {
                            verdict 0 "endpoint $endpoint not found in $name"
                        }
                        dict set alone $name/$endpoint $slack
                        lappend pins $pin
                    }
                    set flat {}
                    foreach path [find_timing_paths -path_delay $delay -from $from -to $pins -endpoint_path_count 1 \
                        -group_path_count [llength $pins]] {
                        dict set flat [get_full_name [get_property $path endpoint]] [get_property $path slack]
                    }
                    set moves {}
                    set moved 0
                    set worst_move 1e9
                    dict for {endpoint slack} $alone {
                        if {![dict exists $flat $endpoint]} {
                            verdict 0 "no $check path to $endpoint in the cluster"
                        }
                        set move [expr {[dict get $flat $endpoint] - $slack}]
                        lappend moves $move
                        incr moved [expr {abs($move) > 1.0}]
                        if {$move < $worst_move} {
                            set worst_move $move
                            set worst_endpoint $endpoint
                        }
                    }
                    dict set figures ${check}_worst $worst_move
                    dict set figures ${check}_mean [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}]
                    dict set figures ${check}_moved $moved
                    dict set figures ${check}_slack [tcl::mathfunc::min {*}[dict values $flat]]
                    lappend worst_lines [format "worst %s %s %.4f %s" $name $check $worst_move $worst_endpoint]
                }

                # Time the port paths from and to the top's registers
                regexp {(\d+)$} $name -> index
                set launch [get_pins -of_objects [get_nets ctree_p${index}_launch_y] -filter "direction == input"]
                set capture {}
                foreach clock [get_pins -of_objects [get_nets ctree_p${index}_capture_y] -filter "direction == input"] {
                    lappend capture [get_pins [get_full_name [get_property $clock instance]]/D]
                }
                if {![llength $launch] || ![llength $capture]} {
                    verdict 0 "no port registers of $name"
                }
                foreach {key delay direction pins} [list in_hold min -from $launch in_setup max -from $launch \
                    out_hold min -to $capture out_setup max -to $capture] {
                    set path [lindex [find_timing_paths -path_delay $delay $direction $pins -sort_by_slack] 0]
                    if {$path eq ""} {
                        verdict 0 "no $key path of $name"
                    }
                    set inner [get_full_name [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]]
                    if {![string match $name/* $inner]} {
                        verdict 0 "the $key path of $name reaches $inner, outside the instance"
                    }
                    dict set figures $key [get_property $path slack]
                }

                # Compare the port registers' clock with the instance's mean arrival
                dict set figures balance [expr {[clock_arrival [lindex $launch 0]] - [dict get $arrivals $name] - $insertion}]

                lappend lines "instance $name [join [lmap {key value} $figures {format "%s %.4f" $key $value}]]"
                set row [list $name]
                foreach key $columns {
                    if {![dict exists $figures $key]} {
                        lappend row -
                    } elseif {[string match *_moved $key]} {
                        lappend row [dict get $figures $key]
                    } else {
                        lappend row [format %.2f [dict get $figures $key]]
                    }
                }
                report [format "%-6s[string repeat " %10s" [llength $columns]]" {*}$row]
            }
            foreach line $worst_lines {
                lassign $line key name check move endpoint
                set least [dict get [lrange [lsearch -inline -index 1 $lines $name] 2 end] ${check}_slack]
                report [format "%s %s moved most at %s, %+.2f ps, least slack of the %d %+.2f ps" \
                    $name $check $endpoint $move $endpoint_count $least]
            }
            set channel [open $folder/$run/cluster.txt w]
            puts $channel [join [concat $lines $worst_lines] \n]
            close $channel
            report "wrote $folder/$run/cluster.txt after [expr {[clock seconds] - $started}] s"
            exit 0
        }
        verdict {
            # Judge each run's moves and port paths
            set bounds [dict create hold [setting FLAT_HOLD_MOVE_PS ""] setup [setting FLAT_SETUP_MOVE_PS ""]]
            dict for {check bound} $bounds {
                if {![string is double -strict $bound] || $bound < 0} {
                    verdict 0 "the $check bound must be a number of ps, not '$bound'"
                }
            }
            set runs [setting FLAT_RUNS ""]
            if {![llength $runs]} {
                verdict 0 "FLAT_RUNS names no run"
            }
            set failures {}
            set worst [dict create hold 1e9 setup 1e9 port 1e9 spread 1e9]
            foreach run $runs {
                set count 0
                foreach line [read_figures $folder/$run/cluster.txt] {
                    lassign $line key values
                    switch -- $key {
                        crpr - worst {}
                        spread {
                            dict set worst spread [expr {min([dict get $worst spread], $values)}]
                        }
                        instance {
                            set figures [lassign $values name]
                            incr count
                            set checks [expr {[string match SS_* $run] ? {hold setup} : {hold}}]
                            foreach key [concat in_hold in_setup out_hold out_setup [lmap check $checks {string cat $check _worst}]] {
                                if {![dict exists $figures $key]} {
                                    verdict 0 "no $key of $name in $folder/$run/cluster.txt"
                                }
                            }
                            foreach check $checks {
                                set move [dict get $figures ${check}_worst]
                                dict set worst $check [expr {min([dict get $worst $check], $move)}]
                                if {$move < -[dict get $bounds $check]} {
                                    lappend failures [format "%s %s %s slack %.2f ps worse than alone" $run $name $check [expr {-$move}]]
                                }
                            }
                            foreach key {in_hold in_setup out_hold out_setup} {
                                set slack [dict get $figures $key]
                                dict set worst port [expr {min([dict get $worst port], $slack)}]
                                if {$slack < 0} {
                                    lappend failures [format "%s %s %s slack %.2f ps" $run $name $key $slack]
                                }
                            }
                        }
                        default {
                            verdict 0 "unknown figure $key in $folder/$run/cluster.txt"
                        }
                    }
                }
                if {$count < 4} {
                    verdict 0 "$folder/$run/cluster.txt holds $count instances, fewer than 4"
                }
            }
            if {[dict get $worst spread] < $least_spread} {
                verdict 0 [format "the instances' clock insertion spreads over %.1f ps, under %.0f ps" \
                    [dict get $worst spread] $least_spread]
            }
            set summary [format "worst hold move %+.2f ps (bound %s), worst setup move %+.2f ps (bound %s), worst port slack %+.2f ps, insertion spread at least %.1f ps, %d instances, runs %s" \
                [dict get $worst hold] [dict get $bounds hold] [dict get $worst setup] [dict get $bounds setup] \
                [dict get $worst port] [dict get $worst spread] $instances [join $runs {, }]]
            if {[llength $failures]} {
                verdict 0 "[llength $failures] misses, first [lindex $failures 0]; $summary"
            }
            verdict 1 $summary
        }
        default {
            verdict 0 "FLAT_STEP '$step' is none of block, cluster and verdict"
        }
    }
} message]} {
    verdict 0 [lindex [split $message \n] 0]
}
