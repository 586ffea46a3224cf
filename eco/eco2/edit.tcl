# Header mask ECO: netlist edit

source flow/load.tcl
set ::clock_tree_built 1
set start [expr {[info exists env(ECO_START)] ? $env(ECO_START) : "build/flow/final.def"}]
set stage 1_edit
set report $build_dir/reports/edit
file mkdir $build_dir/reports

# Read release 2.0 from its DEF, which the routing stage also starts from
read_libraries {slow fast}
read_def $start
read_sdc $func_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "eco2: read $start"

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin has no net"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco2: [$net getName] has no driver"
}

# Highest routing level of a net's wires, 0 for a net without wires
proc wire_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

proc register_qn {name} {
    pin_net [find_inst $name] QN
}

# Output net of a gate of the given cell kind whose inputs are exactly the given nets
proc gate_on {kind nets} {
    set found {}
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![string match ${kind}_ASAP7* [[$inst getMaster] getName]]} continue
        set inputs {}
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
            if {[$pin isOutputSignal]} {
                set output [$pin getNet]
            } else {
                lappend inputs [[$pin getNet] getName]
            }
        }
        if {[lsort $inputs] eq [lsort [lmap net $nets {$net getName}]] && $output ne ""} {
            lappend found [list [$inst getName] $output]
        }
    }
    if {![llength $found]} {
        error "eco2: no $kind on [lmap net $nets {$net getName}]"
    }
    lindex [lsort -index 0 $found] 0 1
}

# Inverter on a register output nearest a point, which gives the register's true value
proc inverter_on {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match INV* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$inst getName] < $best_name)} {
            set best [pin_net $inst Y]
            set best_distance $distance
            set best_name [$inst getName]
        }
    }
    if {$best eq ""} {
        error "eco2: no inverter on [$net getName]"
    }
    return $best
}

# Release 2.0 registers that the change reads
# Scan flops give QN only, so a register label stands for the complement unless it ends in _true.
set held_level 6
set slot_mask {u_sequencer.g_slot[%d].mask[%d]$_DFF_P_}
set result_mask {u_scalar.result_mask[%d]$_DFF_P_}
set entry {u_output.stored_entry[%d]$_DFF_P_}
set nets {}
set bypassed {}
dict set nets pending_n [register_qn {u_sequencer.abort_pending[0]$_SDFFE_PP0P_}]
dict set nets active_n [register_qn {u_output.writer_active$_SDFFE_PP0P_}]
foreach bit {0 1 2} {
    dict set nets count${bit}_n [register_qn "u_output.writer_beat_count\[$bit\]\$_SDFFE_PP0P_"]
}
set writer [centre [find_inst {u_output.writer_active$_SDFFE_PP0P_}]]
set sequencer [centre [find_inst {u_sequencer.abort_pending[0]$_SDFFE_PP0P_}]]
dict set nets result_valid [inverter_on [register_qn {u_scalar.result_valid$_SDFF_PP0_}] $writer]
dict set nets gain [gate_on NOR3x1 [list [register_qn {u_output.m4_valid$_SDFF_PP0_}] \
    [register_qn {u_output.m4_user[0]$_DFF_P_}] [register_qn {u_output.m4_user[1]$_DFF_P_}]]]
for {set k 0} {$k < 8} {incr k} {
    foreach slot {0 1} {
        dict set nets slot${slot}_mask_n$k [register_qn [format $slot_mask $slot $k]]
    }
    # Read a result mask bit where its wires stay below M6, so that M6 keeps its mask
    set qn [register_qn [format $result_mask $k]]
    if {[wire_level $qn] < $held_level} {
        dict set nets result_mask_n$k $qn
    } else {
        set best ""
        foreach iterm [$qn getITerms] {
            set inst [$iterm getInst]
            if {![string match INV* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} continue
            set out [pin_net $inst Y]
            if {[wire_level $out] >= $held_level} continue
            if {$best eq "" || [llength [$out getITerms]] < [llength [$best getITerms]]} {
                set best $out
            }
        }
        if {$best eq ""} {
            error "eco2: result mask bit $k runs on M6 and has no inverter below it"
        }
        dict set nets result_mask_true$k $best
        puts "eco2: result mask bit $k is read from [$best getName], since its register output runs on M6"
    }
    set flop [find_inst [format $entry [expr {24 + $k}]]]
    dict set targets $k $flop
    dict set nets entry$k [pin_net $flop D]
    # Take the old data ahead of a hold buffer, since the merge gates delay it more, and ahead of an inverter,
    # which already gives its complement
    set driver [driver_of [dict get $nets entry$k]]
    if {[string match HB* [[$driver getMaster] getName]]} {
        dict set nets entry$k [pin_net $driver A]
        dict lappend bypassed $k [$driver getName]
        set driver [driver_of [dict get $nets entry$k]]
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
        dict set nets entry_n$k [pin_net $driver A]
        dict lappend bypassed $k [$driver getName]
    }
}
dict for {label net} $nets {
    puts "eco2: $label is [$net getName]"
}
dict for {k cells} $bypassed {
    puts "eco2: entry bit [expr {24 + $k}] is taken ahead of $cells, which keeps its input and loses its load"
}

# Time release 2.0 at the entry flops
# The bits whose old data gains an inverter and a gate take the nearest groups first, those with the least setup
# slack ahead.
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $start].spef
}
set release_slack {}
dict for {k flop} $targets {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins [db_name [$flop getName]]/D]] 0]
    lappend release_slack [list $k [get_property $path slack]]
    puts [format "eco2: release setup slack at entry bit %d is %.1f ps" [expr {24 + $k}] [get_property $path slack]]
}
set bit_order {}
foreach item [lsort -real -index 1 $release_slack] {
    if {![dict exists $nets entry_n[lindex $item 0]]} {
        lappend bit_order [lindex $item 0]
    }
}
foreach item [lsort -real -index 1 $release_slack] {
    if {[dict exists $nets entry_n[lindex $item 0]]} {
        lappend bit_order [lindex $item 0]
    }
}

# New gates, each with its spare kinds, its anchor and its pins
# A label names a release 2.0 net above or a new net. abort_mask is the aborting slot's mask (pending[0] set means
# slot 0 aborts), buffered for its run to the output unit. abort_header holds in the beat of an abort and result_header in the header beat of a result, both
# only when no gain beat is written. The merge gate passes the old data beat unchanged and adds the mask in a
# header beat, where the old value is zero. An OAI21 or OAI22 whose other inputs stay tied low serves as a merge
# NAND2, so that the groups next to the entry flops hold more bits. The relays repeat the long runs from the
# sequencer and from the writer's decode to the output unit.
set gates {}
lappend gates pending {invx4 invx1} {pending 0} {A pending_n Y pending}
lappend gates pending_n_copy {invx1 invx4} {pending 0} {A pending Y pending_n_copy}
for {set k 0} {$k < 8} {incr k} {
    lappend gates abort_select$k aoi22x1 [list mask $k] \
        [list A1 pending A2 slot0_mask_n$k B1 pending_n_copy B2 slot1_mask_n$k Y abort_select$k]
    lappend gates abort_mask$k {bufx4 bufx2} [list mask $k] [list A abort_select$k Y abort_mask$k]
    lappend gates abort_mask_far$k {bufx4 bufx2} [list mask_relay $k] [list A abort_mask$k Y abort_mask_far$k]
}
lappend gates {*}{
    valid_n         invx1   {decode 0} {A result_valid Y valid_n}
    writer_valid    nand2x1 {decode 0} {A valid_n B active_n Y writer_valid}
    first_beat      ao31x2  {decode 0} {A1 count0_n A2 count1_n A3 count2_n B result_valid Y first_beat}
    first_beat_n    nand2x1 {decode 0} {A writer_valid B first_beat Y first_beat_n}
    writer_valid_far {bufx4 bufx2} {relay 0} {A writer_valid Y writer_valid_far}
    first_beat_n_far {bufx4 bufx2} {relay 0} {A first_beat_n Y first_beat_n_far}
    result_header   nor2x1  {header 0} {A gain B first_beat_n_far Y result_header}
    abort_header    nor2x1  {header 0} {A gain B writer_valid_far Y abort_header}
}
foreach k $bit_order {
    if {[dict exists $nets result_mask_n$k]} {
        lappend gates result_mask$k {invx4 invx1} [list result $k] [list A result_mask_n$k Y result_mask$k]
    } else {
        lappend gates result_mask$k {bufx4 bufx2} [list result $k] [list A result_mask_true$k Y result_mask$k]
    }
    lappend gates header_mask_n$k aoi22x1 [list header_mask $k] \
        [list A1 abort_header A2 abort_mask_far$k B1 result_header B2 result_mask$k Y header_mask_n$k]
    if {![dict exists $nets entry_n$k]} {
        lappend gates entry_n$k {invx1 invx4} [list bit $k] [list A entry$k Y entry_n$k]
    }
    lappend gates merge$k {nand2x1 oai21x1 oai22x1} [list bit $k] [list \
        nand2x1 [list A entry_n$k B header_mask_n$k Y next_entry$k] \
        oai21x1 [list A1 entry_n$k B header_mask_n$k Y next_entry$k] \
        oai22x1 [list A1 entry_n$k B1 header_mask_n$k Y next_entry$k]]
}
set net_prefix eco2_

# Unused spare cells by group, with the group centres
set free {}
set members {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}g(\\d+)_(\[a-z0-9\]+)_\\d+$" [$inst getName] -> group kind]} continue
    dict lappend members $group [centre $inst]
    if {$kind eq "tie"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $group $kind $inst
    }
}
set group_centre {}
dict for {group points} $members {
    dict set group_centre $group [mean $points]
}
puts "eco2: [dict size $group_centre] spare groups"

# Anchors: the points that a set of gates joins, whose summed distance to a group is the group's cost
# A merge gate and the inverter ahead of it join the gate that drove their entry flop and the flop itself, so
# their cost is the length of the old data's path. A relay stands halfway along its run.
set anchors {}
set header_point [mean [lmap flop [dict values $targets] {centre $flop}]]
set decode_point [mean [list $writer [centre [find_inst {u_output.writer_beat_count[0]$_SDFFE_PP0P_}]]]]
for {set k 0} {$k < 8} {incr k} {
    set mask_point [mean [list [centre [find_inst [format $slot_mask 0 $k]]] \
        [centre [find_inst [format $slot_mask 1 $k]]]]]
    dict set anchors mask $k [list $mask_point]
    dict set anchors mask_relay $k [list [mean [list $mask_point [centre [dict get $targets $k]]]]]
    if {[dict exists $nets result_mask_true$k]} {
        dict set anchors result $k [list [centre [driver_of [dict get $nets result_mask_true$k]]]]
    } else {
        dict set anchors result $k [list [centre [find_inst [format $result_mask $k]]]]
    }
    set old_point [centre [driver_of [dict get $nets entry$k]]]
    dict set anchors bit $k [list $old_point [centre [dict get $targets $k]]]
    dict set anchors header_mask $k [list [centre [dict get $targets $k]]]
}
dict set anchors pending 0 [list $sequencer]
dict set anchors header 0 [list $header_point]
dict set anchors decode 0 [list $decode_point]
dict set anchors relay 0 [list [mean [list $decode_point $header_point]]]

# Take each set of gates with one anchor from the nearest group that still holds all of them
# A gate may list several kinds, and takes the first that the group still has.
proc fit {group members} {
    if {![dict exists $::free $group]} {
        return ""
    }
    set left [dict get $::free $group]
    set taken {}
    foreach {name kinds} $members {
        set found ""
        foreach kind $kinds {
            set index [lsearch -exact $left $kind]
            if {$index >= 0 && $index % 2 == 0} {
                set found [lindex $left [expr {$index + 1}]]
                set left [lreplace $left $index [expr {$index + 1}]]
                break
            }
        }
        if {$found eq ""} {
            return ""
        }
        lappend taken $name $found
    }
    list $taken $left
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set sets {}
foreach {name kinds anchor pins} $gates {
    dict lappend sets $anchor $name $kinds
}
set mapping {}
dict for {anchor members} $sets {
    set points [dict get $anchors {*}$anchor]
    set best ""
    foreach group [lsort [dict keys $group_centre]] {
        set result [fit $group $members]
        if {$result eq ""} continue
        set d 0
        foreach point $points {
            incr d [distance $point [dict get $group_centre $group]]
        }
        if {$best eq "" || $d < $best_distance} {
            set best $group
            set best_distance $d
            set best_result $result
        }
    }
    if {$best eq ""} {
        error "eco2: no spare group holds $members"
    }
    lassign $best_result taken left
    dict set free $best $left
    foreach {name inst} $taken {
        dict set mapping $name $inst
    }
}

# Open the tie inputs of each spare cell used, and wire it
set touched {}
proc connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}
proc kind_of {inst} {
    regexp {_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    return $kind
}
foreach {name kinds anchor pins} $gates {
    set inst [dict get $mapping $name]
    if {[lindex $pins 0] in $kinds} {
        set pins [dict get $pins [kind_of $inst]]
    }
    foreach {pin signal} $pins {
        if {![dict exists $nets $signal]} {
            dict set nets $signal [odb::dbNet_create $block $net_prefix$signal]
        }
        connect [$inst findITerm $pin] [dict get $nets $signal]
    }
}

# Move each entry flop's D to its merge gate
dict for {k flop} $targets {
    connect [$flop findITerm D] [dict get $nets next_entry$k]
}

# Record the cells used, with the farthest driver of their inputs and the farthest load of their output
set list [open $build_dir/spare_used.txt w]
puts $list "# spare cell, kind, new gate, farthest input driver and output load in um, inputs left tied low"
foreach {name kinds anchor pins} $gates {
    set inst [dict get $mapping $name]
    set far_in 0
    set far_out 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] eq $inst} continue
            set d [distance [centre $inst] [centre [$other getInst]]]
            if {[$iterm isOutputSignal]} {
                set far_out [expr {max($far_out, $d)}]
            } elseif {[$other isOutputSignal]} {
                set far_in [expr {max($far_in, $d)}]
            }
        }
    }
    set tied {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match ${spare_prefix}*_low [[$iterm getNet] getName]]} {
            lappend tied [[$iterm getMTerm] getName]
        }
    }
    set tied [expr {[llength $tied] ? [join [lsort $tied] ,] : "-"}]
    puts $list [format "%s %s %s %.1f %.1f %s" [$inst getName] [kind_of $inst] $name [expr {$far_in / 1000.0}] \
        [expr {$far_out / 1000.0}] $tied]
    puts [format "eco2: %-16s on %-22s inputs from %5.1f um, output to %5.1f um" $name [$inst getName] \
        [expr {$far_in / 1000.0}] [expr {$far_out / 1000.0}]]
}
close $list
# Record the nets whose pins changed, with the layers of their old wires
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "new"
    }
    set layers {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict set layers [[$via getBottomLayer] getName] 1
            dict set layers [[$via getTopLayer] getName] 1
            dict set layers [[[$via getTopLayer] getLowerLayer] getName] 1
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    join [lsort [dict keys $layers]] ,
}
set changed [lsort [dict keys $touched]]
set list [open $build_dir/nets_changed.txt w]
foreach name $changed {
    puts $list "$name [wire_layers [$block findNet $name]]"
}
close $list
puts "eco2: [dict size $mapping] spare cells used, [llength $changed] nets changed"

# Time the new paths before routing, on wires estimated from the placement
estimate_parasitics -placement
set new_pins [get_pins -of_objects [get_cells [lmap inst [dict values $mapping] {$inst getName}]] \
    -filter "direction == output"]
foreach mode {func shift} {
    read_mode $mode
    report_checks -path_delay max -corner slow -through $new_pins -group_path_count 10 \
        -format full_clock_expanded > $report.$mode.slow.setup.rpt
    report_checks -path_delay min -corner fast -through $new_pins -group_path_count 10 \
        -format full_clock_expanded > $report.$mode.fast.hold.rpt
    report_checks -path_delay max -corner slow -through $new_pins -group_path_count 40 -endpoint_path_count 1 \
        -format end > $report.$mode.endpoints.rpt
    report_checks -path_delay min -corner fast -through $new_pins -group_path_count 40 -endpoint_path_count 1 \
        -format end >> $report.$mode.endpoints.rpt
    foreach {corner delay kind} {slow max setup fast min hold} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $new_pins] 0]
        puts [format "eco2: %s %s %s of the new paths %.1f ps" $mode $corner $kind [get_property $path slack]]
    }
}
read_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# Drop the old wires of the changed nets, and write the edited layout
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $build_dir/$stage.def
puts "eco2: wrote $build_dir/$stage.def"
