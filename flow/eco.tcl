# ECO on the routed layout

source flow/load.tcl
set ::clock_tree_built 1
read_checkpoint 8_detailed_route {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report $build_dir/reports/eco

# Time the routed wires as sign-off extracts them
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/8_detailed_route.signoff.spef
}
report_worst_slack -max > $report.before.rpt
report_tns >> $report.before.rpt
report_worst_slack -min >> $report.before.rpt
report_tns -min >> $report.before.rpt

# Find the port registers and their offsets from the mean clock arrival at the slow corner
# The skid buffers' valid, ready and count registers are not gated, so they hang on leaves of the root's tree,
# ahead of the gated registers that set the mean. The tree's placement estimates put them within the gate limit,
# and only extracted wires show their lead (up to 28 ps), so the correction is made here.
proc port_register_offsets {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
        if {[get_property $pin is_clock] ne "1"} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        if {[string match "${::spare_prefix}*" [get_full_name $cell]]} continue
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set inputs [get_ports {gram_tdata[*] gram_tvalid gram_tlast prior_tdata[*] prior_tvalid prior_tlast dmap_tready rst_n}]
    set outputs [get_ports {gram_tready prior_tready dmap_tdata[*] dmap_tvalid dmap_tlast}]
    set offsets {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[get_property $pin is_port] eq "1"} continue
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        set name [get_full_name $clock_pin]
        if {[dict exists $arrivals $name]} {
            dict set offsets $name [expr {[dict get $arrivals $name] - $mean}]
        }
    }
    return $offsets
}

# Open the routed layout for changes
remove_fillers
global_route -start_incremental

# Give each group of early port registers on one clock net the buffer that brings it nearest the mean
# A buffer's delay depends on the group's load, so each candidate is inserted, timed and taken out again, and the
# group keeps the best one only if it improves on no buffer.
proc group_worst {pins} {
    set offsets [port_register_offsets]
    set worst 0.0
    foreach pin $pins {
        set offset [dict get $offsets $pin]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

set early {}
dict for {pin offset} [port_register_offsets] {
    if {$offset < -$port_clock_limit} {
        dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
}
set added 0
dict for {net pins} $early {
    set before [group_worst $pins]
    lassign [list "" $before] best_cell best
    foreach cell $port_clock_buffers {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name clkbuf_port_trial \
            -net_name clknet_port_trial
        set after [group_worst $pins]
        set trial [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] \
            -filter "direction == output"]]
        remove_buffers [get_full_name $trial]
        if {abs($after) < abs($best)} {
            lassign [list $cell $after] best_cell best
        }
    }
    if {$best_cell eq ""} {
        puts [format "Port registers on %s: %d at %+.1f ps from the mean, no buffer brings them nearer" $net \
            [llength $pins] $before]
        continue
    }
    insert_buffer -buffer_cell $best_cell -load_pins [get_pins $pins] -buffer_name clkbuf_port_$added \
        -net_name clknet_port_$added
    puts [format "Port registers on %s: %d at %+.1f ps from the mean, %+.1f ps behind %s" $net [llength $pins] \
        $before $best $best_cell]
    incr added
}
set worst 0.0
dict for {pin offset} [port_register_offsets] {
    if {abs($offset) > abs($worst)} {
        lassign [list $offset $pin] worst worst_pin
    }
}
puts [format "Port registers: %d buffers added, worst %+.1f ps from the mean at %s" $added $worst $worst_pin]

# Read the constraints again, so that the port budgets follow the aligned registers
read_mode func

# Repair the last setup and hold misses in place, then route what changed
# Hold repair here mends misses only. Padding the ends that already meet the margin put 2,700 hold cells on the
# routed layout, and those on the solution registers' data pins cost 2.6 ps of setup.
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_hold $routed_hold_margin -hold_missed_only
read_mode shift
repair_design
repair_hold $routed_hold_margin -hold_missed_only
read_mode func

# Repair hold under crosstalk, register by register
# Sign-off's timer grounds every coupling capacitor. The crosstalk estimate of the routed layout gives each hold path
# the slack that it loses when the aggressors whose timing windows overlap it switch against it. The capturing clock
# pin of each register, clock gate and SRAM takes the largest such loss of its paths as extra hold uncertainty while
# hold is repaired to the margin again. Scan links lose far less than functional paths, so they are repaired in a
# pass of their own with their own losses, and each pass holds the other's pins out of hold repair for its length.
# Port paths belong to the integration budget and are left out.
set estimate [open $build_dir/crosstalk/paths_estimate.tsv]
set columns [split [gets $estimate] \t]
set losses {scan {} data {}}
while {[gets $estimate line] >= 0} {
    set row [dict create {*}[concat {*}[lmap name $columns value [split $line \t] {list $name $value}]]]
    set kind [dict get {scan scan register data gate data sram_in data input {} output {} scan_port {}} \
        [dict get $row class]]
    set loss [dict get $row windowed_timer_ps]
    if {$kind eq "" || ![string is double -strict $loss]} continue
    set clock_pin [get_pins -of_objects [get_cells -of_objects [get_pins [dict get $row endpoint]]] \
        -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
        error "crosstalk: endpoint [dict get $row endpoint] has no single clock pin"
    }
    set name [get_full_name $clock_pin]
    if {![dict exists $losses $kind $name] || $loss > [dict get $losses $kind $name]} {
        dict set losses $kind $name $loss
    }
}
close $estimate
foreach kind {scan data} {
    if {![dict size [dict get $losses $kind]]} {
        error "crosstalk: no $kind paths read from $build_dir/crosstalk/paths_estimate.tsv"
    }
}
set scan_inputs [get_pins -of_objects [get_cells -of_objects [get_pins [dict keys [dict get $losses scan]]]] \
    -filter "name == SI"]
set other_inputs [get_pins -of_objects [get_cells -of_objects [get_pins [dict keys [dict get $losses scan]]]] \
    -filter "direction == input && is_clock == 0 && name != SI && name != SE"]
# Keep the crosstalk cells off paths with less setup slack than the release's goal
# Hold repair refuses only to make setup slack negative, so the setup uncertainty is raised by the floor while it
# runs. Without it, the first trial put 1,914 cells on the operand registers' shared data pins and lost 15 ps of
# setup.
set_clock_uncertainty -setup [expr {$setup_uncertainty + $crosstalk_setup_floor}] [all_clocks]
foreach {kind held} [list data $scan_inputs scan $other_inputs] {
    set kind_losses [dict get $losses $kind]
    dict for {name loss} $kind_losses {
        set_clock_uncertainty -hold [expr {$scan_hold_uncertainty + $loss}] [get_pins $name]
    }
    set_false_path -hold -to $held
    puts [format "Crosstalk: %s pass, %d clock pins with losses up to %.1f ps" $kind [dict size $kind_losses] \
        [tcl::mathfunc::max {*}[dict values $kind_losses]]]
    repair_hold $routed_hold_margin -hold_missed_only
    unset_path_exceptions -hold -to $held
    unset_clock_uncertainty -hold [get_pins [dict keys $kind_losses]]
}

# Mend the slew and setup that the crosstalk cells took
read_mode func
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $report.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

write_checkpoint 9_eco

# Report the timing of the final wires at both corners
read_extraction 9_eco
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
