# Clock tree

source flow/load.tcl
read_checkpoint 5_1_spare_cells {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# Clock network queries
proc center_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc is_repeater {inst} {
    string match {BUF*} [[$inst getMaster] getName]
}

proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc fast_arrival {pin_name side} {
    with_output_to_variable text {report_arrival -scene fast $pin_name}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [set $side]
    }
    return ""
}

proc writing_registers {inst} {
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[string match SDFH* [[$source getMaster] getName]]} {
                dict set found [$source getName] 1
                continue
            }
            foreach pin [$source getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend next [$pin getNet]
                }
            }
        }
        set nets [lsort -unique $next]
    }
    dict keys $found
}

proc slow_arrival {pin_name} {
    with_output_to_variable text {report_arrival -scene slow $pin_name}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc clock_source {net} {
    set driver [driver_of $net]
    if {$driver ne "" && [is_repeater [$driver getInst]]} {
        return [clock_source [[[$driver getInst] findITerm A] getNet]]
    }
    return $net
}

# Drive each SRAM clock pin from a stronger gate placed beside it
# The macro's clock pin takes 25 fF, which the wrapper's smallest gate drove with 60 to 95 ps of delay from up to
# 47 um away.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate [[driver_of [$pin getNet]] getInst]
    $gate swapMaster $sram_gate_master
    lassign [center_of $pin] x y
    set box [$gate getBBox]
    $gate setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    puts "SRAM gate [$gate getName]: [$sram_gate_master getName] beside [$inst getName]"
}

# Move each gate that roots a subtree to the centre of its loads, so that only the branch up to it keeps toggling
# when it is closed
foreach inst [$block getInsts] {
    set root_gate 0
    foreach pattern $root_gate_patterns {
        if {[string match $pattern [$inst getName]]} {
            set root_gate 1
        }
    }
    if {!$root_gate} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [center_of $iterm] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
    }
    if {!$loads} continue
    set box [$inst getBBox]
    $inst setLocation [expr {$sum_x / $loads - [$box getDX] / 2}] [expr {$sum_y / $loads - [$box getDY] / 2}]
    puts "Root gate [$inst getName]: $loads loads"
}
detailed_placement -max_displacement $max_displacement

# Take the SRAM gates' clock pins off the clock nets, so that the tree is balanced over the registers alone
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [driver_of [[$inst findITerm clk] getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "SRAM [$inst getName] is not clocked through a clock gate"
    }
    set iterm [[$driver getInst] findITerm CLK]
    dict set sram_gates [$inst getName] [list [$driver getInst] [$iterm getNet]]
    $iterm disconnect
}

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Hang each SRAM gate on its own clock's tree, so that the macro's pin leads the registers that write it
# An SRAM needs 50 ps of hold at its inputs, while its outputs have most of the cycle to spare. The gate goes on the
# tree net whose arrival at the fast corner, plus the gate's own delay, lies closest to a lead before the earliest
# of those registers, counting 1 ps for each um of distance. The gate's delay is measured on a first choice, and the
# choice is then made again with it.
proc best_tree_net {root aim pin_x pin_y} {
    global net_arrival
    set best ""
    foreach candidate [tree_nets $root] {
        set driver [driver_of $candidate]
        if {$driver eq ""} continue
        set key [$candidate getName]
        if {![dict exists $net_arrival $key]} {
            dict set net_arrival $key [fast_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] late]
        }
        set late [dict get $net_arrival $key]
        if {$late eq ""} continue
        lassign [center_of $driver] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        set cost [expr {abs($late - $aim) + $distance}]
        if {$best eq "" || $cost < $best_cost} {
            lassign [list $candidate $cost $late $distance] best best_cost best_late best_distance
        }
    }
    list $best $best_late $best_distance
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set net_arrival {}
dict for {name entry} $sram_gates {
    lassign $entry gate root
    set macro [$block findInst $name]
    set iterm [$gate findITerm CLK]
    lassign [center_of $iterm] pin_x pin_y
    set earliest ""
    foreach register [writing_registers $macro] {
        set early [fast_arrival $register/CLK early]
        if {$early ne "" && ($earliest eq "" || $early < $earliest)} {
            set earliest $early
        }
    }
    if {$earliest eq ""} {
        error "no register found that writes SRAM $name"
    }
    set aim [expr {$earliest - $sram_clock_lead}]
    lassign [best_tree_net $root $aim $pin_x $pin_y] net
    $iterm connect $net
    set gate_delay [expr {[fast_arrival $name/clk early] - [fast_arrival [$gate getName]/CLK early]}]
    lassign [best_tree_net $root [expr {$aim - $gate_delay}] $pin_x $pin_y] net late distance
    $iterm disconnect
    $iterm connect $net
    set lead [expr {$earliest - [fast_arrival $name/clk early]}]
    puts [format "SRAM clock %s: writers from %.1f ps, gate %.1f ps, on %s with its driver at %.1f ps and %.1f um,        lead %.1f ps" $name $earliest $gate_delay [$net getName] $late $distance $lead]
}

# Move the clock pin of each gate whose registers stray from the mean arrival
# Every register is on a port path in shift mode, through scan_en, so all must lie within 30 ps of the mean. A gate
# whose registers' mean strays by more than the limit is hung on the net of its own clock's tree that gives the
# correction, counting 1 ps for each um of distance.

estimate_parasitics -placement
set register_arrival {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set arrival [slow_arrival [$inst getName]/CLK]
        if {$arrival ne ""} {
            dict set register_arrival $inst $arrival
        }
    }
}
set register_mean [expr {[tcl::mathop::+ {*}[dict values $register_arrival]] / [dict size $register_arrival]}]
set groups {}
dict for {inst arrival} $register_arrival {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    set driver [driver_of $source]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend groups [$driver getInst] $arrival
    }
}

# Hang a clock pin on the net of its own clock's tree that moves its arrival by the offset, and return that net
proc move_clock_pin {clock_pin offset} {
    set aim [expr {[slow_arrival [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]] - $offset}]
    lassign [center_of $clock_pin] pin_x pin_y
    set best ""
    foreach candidate [tree_nets [clock_source [$clock_pin getNet]]] {
        set driver [driver_of $candidate]
        if {$driver eq ""} continue
        set late [slow_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$late eq ""} continue
        lassign [center_of $driver] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        set cost [expr {abs($late - $aim) + $distance}]
        if {$best eq "" || $cost < $best_cost} {
            lassign [list $candidate $cost] best best_cost
        }
    }
    if {$best eq "" || $best eq [$clock_pin getNet]} {
        return ""
    }
    $clock_pin disconnect
    $clock_pin connect $best
    return $best
}

set moved_gates 0
dict for {gate arrivals} $groups {
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $register_mean}]
    if {abs($offset) <= $gate_offset_limit} continue
    set best [move_clock_pin [$gate findITerm CLK] $offset]
    if {$best eq ""} continue
    incr moved_gates
    puts [format "Clock gate %s: %d registers %+.1f ps from the mean, clock pin moved to %s" \
        [$gate getName] [llength $arrivals] $offset [$best getName]]
}

# Move the clock pins of the registers on the root's tree that stray from the mean arrival
# These are the SRAM read flags and the reset tree, which stand at the edges, far from the root. The registers of
# one unit that go to one tree net get a buffer of their own there, so that their load doesn't slow that net's
# edges, and they aim the buffer's delay earlier.
set register_buffer_lead 45
set port_registers {}
set inputs [get_ports {gram_tdata[*] gram_tvalid gram_tlast prior_tdata[*] prior_tvalid prior_tlast dmap_tready rst_n}]
set outputs [get_ports {gram_tready prior_tready dmap_tdata[*] dmap_tvalid dmap_tlast}]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port] ne "1"} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set moved_to {}
dict for {inst arrival} $register_arrival {
    # Leave the port registers to the ECO stage, which aligns them on extracted wires
    if {[dict exists $port_registers [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set driver [driver_of [clock_source [$clock_pin getNet]]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set offset [expr {$arrival - $register_mean}]
    if {abs($offset) <= $gate_offset_limit} continue
    set best [move_clock_pin $clock_pin [expr {$offset + $register_buffer_lead}]]
    if {$best eq ""} continue
    dict lappend moved_to [list [$best getName] [lindex [split [$inst getName] .] 0]] "[$inst getName]/CLK"
    puts [format "Register %s: %+.1f ps from the mean, clock pin moved to %s" [$inst getName] $offset [$best getName]]
}
dict for {target pins} $moved_to {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $pins] -buffer_name clkbuf_register \
        -net_name clknet_register
}
puts "Registers on the root's tree: [llength [concat {*}[dict values $moved_to]]] moved onto [dict size $moved_to] buffers"
detailed_placement -max_displacement $max_displacement

# Reorder each scan chain by clock leaf and clock arrival
# Chains were stitched by place before the tree, so neighbours in a chain often hang on different gates and leaves.
# Each chain keeps its flops and its first and last flop, and takes each of its leaves in one run. A link inside a
# leaf has under 1 ps of skew at FF, but a link between leaves has the derate of the clock paths that they do not
# share, 13 ps at the median on release 2.0, so the runs are ordered to make the latter meet hold. A tail reached
# through buffers is the first buffer's input, so that the port keeps its buffers.
proc chain_readers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list iterm $iterm]
        } elseif {[is_repeater $inst]} {
            foreach reader [chain_readers [[$inst findITerm Y] getNet]] {
                if {[lindex $reader 0] eq "tail"} {
                    lappend found [list tail $iterm]
                } else {
                    lappend found $reader
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list tail $bterm]
        }
    }
    return $found
}

# Early and late rising arrival of a pin at the fast corner, and the earlier edge of either kind
proc fast_times {pin_name} {
    with_output_to_variable text {report_arrival -scene fast $pin_name}
    set times {}
    foreach line [split $text \n] {
        if {![string match {(clk ^)*} $line]} continue
        foreach {- edge early late} [regexp -all -inline {(r|f) ([0-9.]+):([0-9.]+)} $line] {
            dict set times $edge [list $early $late]
        }
    }
    set earliest ""
    dict for {edge pair} $times {
        if {$earliest eq "" || [lindex $pair 0] < $earliest} { set earliest [lindex $pair 0] }
    }
    if {[dict exists $times r]} {
        return [list {*}[dict get $times r] $earliest]
    }
    return [list $earliest $earliest $earliest]
}

# Driver pins of the clock from a clock net up to the port, nearest first
proc clock_drivers {net} {
    global clock_driver_cache
    set name [$net getName]
    if {[info exists clock_driver_cache($name)]} { return $clock_driver_cache($name) }
    set drivers {}
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set pin [$inst getName]/[[$driver getMTerm] getName]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        set drivers [list $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend drivers {*}[clock_drivers [$input getNet]]
        }
    }
    set clock_driver_cache($name) $drivers
    return $drivers
}

# Late less early arrival at the deepest clock pin that two flops share, which the timer credits back on hold
proc common_credit {launch capture} {
    global flop_clock driver_times
    set shared {}
    foreach pin [dict get $flop_clock $capture drivers] { dict set shared $pin 1 }
    foreach pin [dict get $flop_clock $launch drivers] {
        if {[dict exists $shared $pin]} {
            if {![info exists driver_times($pin)]} { set driver_times($pin) [fast_times $pin] }
            lassign $driver_times($pin) early late
            return [expr {$late - $early}]
        }
    }
    return 0.0
}

proc distance {a b} {
    lassign [center_of [$a findITerm CLK]] ax ay
    lassign [center_of [$b findITerm CLK]] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}
}

# Hold slack at FF that a link would have without hold cells: the launch's clock-to-QN and wire, corrected for the
# length of the new link, less the SI hold time, the uncertainty and the skew
proc link_slack {launch capture} {
    global flop_clock scan_wire_delay scan_si_hold scan_hold_uncertainty
    set drive [expr {[dict get $flop_clock $launch drive] + $scan_wire_delay * ([distance $launch $capture] - \
        [dict get $flop_clock $launch length])}]
    set skew [expr {[dict get $flop_clock $capture late] - [dict get $flop_clock $launch early] - \
        [common_credit $launch $capture]}]
    expr {$drive - $scan_si_hold - $scan_hold_uncertainty - $skew}
}

proc link_cost {launch capture} {
    global hold_margin scan_order_weight
    set miss [expr {$hold_margin - [link_slack $launch $capture]}]
    expr {($miss > 0 ? 10.0 * $miss : 0.0) + $scan_order_weight * [distance $launch $capture]}
}

# Order the flops of one leaf: enter at the flop clocked earliest, leave from the one whose clock and clock-to-QN
# come latest, and walk the others by place
proc arrange_leaf {flops first last} {
    global flop_clock
    if {[llength $flops] > 1} {
        set entry [lindex $flops 0]
        foreach flop $flops {
            if {[dict get $flop_clock $flop late] < [dict get $flop_clock $entry late]} { set entry $flop }
        }
        set leave ""
        foreach flop $flops {
            if {$flop eq $entry} continue
            set key [expr {[dict get $flop_clock $flop drive] + [dict get $flop_clock $flop early]}]
            if {$leave eq "" || $key > $leave_key} { lassign [list $flop $key] leave leave_key }
        }
        set left [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $flops $entry] $leave]
        set walk [list $entry]
        while {[llength $left]} {
            set here [lindex $walk end]
            set next [lindex $left 0]
            foreach flop $left {
                if {[distance $here $flop] < [distance $here $next]} { set next $flop }
            }
            lappend walk $next
            set left [lsearch -all -inline -not -exact $left $next]
        }
        set flops [list {*}$walk $leave]
    }
    if {[set at [lsearch -exact $flops $first]] >= 0} {
        set flops [list $first {*}[lreplace $flops $at $at]]
    }
    if {[set at [lsearch -exact $flops $last]] >= 0} {
        set flops [list {*}[lreplace $flops $at $at] $last]
    }
    return $flops
}

# Order the leaves of one chain: move each leaf to the place where its two links cost least, until no move gains
proc order_leaves {groups head tail} {
    set n [llength $groups]
    for {set a 0} {$a < $n} {incr a} {
        for {set b 0} {$b < $n} {incr b} {
            if {$a != $b} {
                set cost($a,$b) [link_cost [lindex $groups $a end] [lindex $groups $b 0]]
            }
        }
    }
    set order [list $head]
    for {set index 0} {$index < $n} {incr index} {
        if {$index != $head && $index != $tail} { lappend order $index }
    }
    if {$tail != $head} { lappend order $tail }
    set fixed [expr {$tail != $head}]
    for {set round 0} {$round < 30} {incr round} {
        set improved 0
        for {set x 1} {$x < $n - $fixed} {incr x} {
            set g [lindex $order $x]
            set p [lindex $order [expr {$x - 1}]]
            set out $cost($p,$g)
            if {$x + 1 < $n} {
                set q [lindex $order [expr {$x + 1}]]
                set out [expr {$out + $cost($g,$q) - $cost($p,$q)}]
            }
            set rest [lreplace $order $x $x]
            set best_delta 0.0
            set best_y ""
            for {set y 1} {$y <= [llength $rest] - $fixed} {incr y} {
                set u [lindex $rest [expr {$y - 1}]]
                set add $cost($u,$g)
                if {$y < [llength $rest]} {
                    set v [lindex $rest $y]
                    set add [expr {$add + $cost($g,$v) - $cost($u,$v)}]
                }
                if {$add - $out < $best_delta - 1e-9} {
                    set best_delta [expr {$add - $out}]
                    set best_y $y
                }
            }
            if {$best_y ne ""} {
                set order [linsert $rest $best_y $g]
                set improved 1
            }
        }
        if {!$improved} break
    }
    return $order
}

set moved 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set head [[$block findBTerm "scan_in\[$k\]"] getNet]
    set net $head
    set flops {}
    set tail ""
    while {$tail eq ""} {
        set readers [chain_readers $net]
        if {[llength $readers] != 1} {
            error "scan chain $k: [llength $readers] chain readers after [llength $flops] flops"
        }
        lassign [lindex $readers 0] kind object
        if {$kind eq "tail"} {
            set tail $object
            break
        }
        set flop [$object getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }

    # Measure each flop's clock and the drive of its present link at FF
    set flop_clock {}
    foreach flop $flops next [lrange $flops 1 end] {
        lassign [fast_times [$flop getName]/CLK] early late
        if {$next ne ""} {
            lassign [fast_times [$next getName]/SI] - - reach
            set length [distance $flop $next]
        } else {
            lassign [fast_times [$flop getName]/QN] - - reach
            set length 0.0
        }
        dict set flop_clock $flop [dict create early $early late $late drive [expr {$reach - $early}] \
            length $length drivers [clock_drivers [[$flop findITerm CLK] getNet]]]
    }

    # Take each leaf in one run, in the order in which the stitch first met it
    set runs {}
    foreach flop $flops {
        dict lappend runs [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set groups {}
    set head_group 0
    set tail_group 0
    foreach {leaf members} $runs {
        if {$first in $members} { set head_group [llength $groups] }
        if {$last in $members} { set tail_group [llength $groups] }
        lappend groups [arrange_leaf $members $first $last]
    }
    set order {}
    foreach index [order_leaves $groups $head_group $tail_group] {
        lappend order {*}[lindex $groups $index]
    }

    set previous $head
    set index 0
    foreach flop $order {
        if {$flop ne [lindex $flops $index]} {
            incr moved
        }
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        incr index
    }
    $tail disconnect
    $tail connect $previous
    puts "Scan chain $k: [llength $flops] flops on [dict size $runs] clock leaves"
}
puts "Scan reorder: $moved flops took a new place"

# Remove the buffers that the old chain order left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
}

# Space every clock net at twice the layer's spacing
# The tree builder rules only the nets above the leaves. On release 2.0 the other 1,565 clock nets held 96% of the
# clock nets' coupling, and halving it there raised the worst hold path's slack under crosstalk by about 6 ps.
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks

# Read the constraints again, so that the port budgets count from the built tree and the SRAM pins
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
set report $build_dir/reports/clock_tree
report_clock_skew > $report.skew.rpt
report_clock_latency > $report.latency.rpt
report_worst_slack -max > $report.before.rpt
report_worst_slack -min >> $report.before.rpt

# Repair setup, then hold at both corners and in both modes
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
read_mode shift
repair_hold $hold_margin
read_mode func
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Report the repaired timing at both corners
estimate_parasitics -placement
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

write_checkpoint 6_clock_tree
