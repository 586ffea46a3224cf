# Abort cause ECO on the routed layout

source flow/load.tcl
set_thread_count 6
set ::clock_tree_built 1
set start_dir [expr {[info exists env(ECO_START)] ? $env(ECO_START) : "build/flow"}]
set start_stage 9_eco
set stage 1_functional_eco
set report $build_dir/reports/functional_eco

# Release 1.1 registers that the change reads
set sources {
    state_0_0       {u_sequencer.state[0][0]$_SDFFE_PP0P_}
    state_0_1       {u_sequencer.state[0][1]$_SDFFE_PP0P_}
    state_0_2       {u_sequencer.state[0][2]$_SDFFE_PP0P_}
    state_1_0       {u_sequencer.state[1][0]$_SDFFE_PP0P_}
    state_1_1       {u_sequencer.state[1][1]$_SDFFE_PP0P_}
    state_1_2       {u_sequencer.state[1][2]$_SDFFE_PP0P_}
    ingress_abort_0 {u_ingress.ingress_abort[0]$_SDFF_PP0_}
    ingress_abort_1 {u_ingress.ingress_abort[1]$_SDFF_PP0_}
    prior_abort_0   {u_prior.prior_abort[0]$_SDFF_PP0_}
    prior_abort_1   {u_prior.prior_abort[1]$_SDFF_PP0_}
    pending_0       {u_sequencer.abort_pending[0]$_SDFFE_PP0P_}
    result_valid    {u_scalar.result_valid$_SDFF_PP0_}
    writer_active   {u_output.writer_active$_SDFFE_PP0P_}
    m4_valid        {u_output.m4_valid$_SDFF_PP0_}
    m4_user_0       {u_output.m4_user[0]$_DFF_P_}
    m4_user_1       {u_output.m4_user[1]$_DFF_P_}
}

# New registers, under the names that synthesis of the patched RTL gives them
set registers {
    cause_0_0 {u_sequencer.g_slot[0].cause[0]$_DFFE_PP_}
    cause_0_1 {u_sequencer.g_slot[0].cause[1]$_DFFE_PP_}
    cause_1_0 {u_sequencer.g_slot[1].cause[0]$_DFFE_PP_}
    cause_1_1 {u_sequencer.g_slot[1].cause[1]$_DFFE_PP_}
}
set register_master SDFHx1_ASAP7_75t_L

# Header flops of the abort entry, whose D takes the selected cause bit
set targets {
    entry_57 {u_output.stored_entry[57]$_DFF_P_}
    entry_58 {u_output.stored_entry[58]$_DFF_P_}
}

# Registers whose clock leaf the new registers join
set clock_leaf_of {state_0_0 state_0_1 state_0_2 state_1_0 state_1_1 state_1_2}
set clock_gate_pattern {u_sequencer.u_unit_gate.*}

# New gates, each with its cell and pin connections
# A register's label stands for its QN net, which carries the complement. An entry label stands for the net that
# drove that flop's D pin in release 1.1, and the entry flop's D moves to the net called next_LABEL. Every other
# name is a new net.
# A slot's cause loads in LOAD (001) and WAIT (011), so the enable is ~state[2] & state[0].
set gates {}
foreach s {0 1} {
    lappend gates {*}[string map [list @ $s] {
        slot@_state0   INVx1_ASAP7_75t_L   {A state_@_0 Y slot@_state0}
        slot@_state1   INVx1_ASAP7_75t_L   {A state_@_1 Y slot@_state1}
        slot@_hold     NAND2x1_ASAP7_75t_L {A slot@_state0 B state_@_2 Y slot@_hold}
        slot@_load     INVx1_ASAP7_75t_L   {A slot@_hold Y slot@_load}
        slot@_abort_n  AO22x1_ASAP7_75t_L  {A1 slot@_state1 A2 prior_abort_@ B1 state_@_1 B2 ingress_abort_@ Y slot@_abort_n}
        slot@_next1    AOI22x1_ASAP7_75t_L {A1 slot@_load A2 state_@_1 B1 slot@_hold B2 cause_@_1 Y next_cause_@_1}
        slot@_next0    AOI22x1_ASAP7_75t_L {A1 slot@_load A2 slot@_abort_n B1 slot@_hold B2 cause_@_0 Y next_cause_@_0}
    }]
}
lappend gates {*}{
    pending0       INVx1_ASAP7_75t_L   {A pending_0 Y pending0}
    ready          OA31x2_ASAP7_75t_L  {A1 m4_valid A2 m4_user_0 A3 m4_user_1 B1 result_valid Y ready}
    cause_select0  AOI22x1_ASAP7_75t_L {A1 pending0 A2 cause_0_0 B1 pending_0 B2 cause_1_0 Y cause_select0}
    cause_select1  AOI22x1_ASAP7_75t_L {A1 pending0 A2 cause_0_1 B1 pending_0 B2 cause_1_1 Y cause_select1}
    entry57        AO31x2_ASAP7_75t_L  {A1 ready A2 writer_active A3 cause_select0 B entry_57 Y next_entry_57}
    entry58        AO31x2_ASAP7_75t_L  {A1 ready A2 writer_active A3 cause_select1 B entry_58 Y next_entry_58}
}
set cell_prefix eco1_
set net_prefix eco1_net_

# Read release 1.1 after its timing ECO
read_libraries {slow fast}
read_db $start_dir/$start_stage.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco1: read $start_dir/$start_stage.odb"

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin has no net"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Report the timing of both modes at both corners
proc report_modes {tag} {
    set summary [open $::report.$tag.summary.rpt w]
    foreach mode {func shift} {
        read_mode $mode
        set file $::report.$tag.$mode
        report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $file.slow.setup.rpt
        report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $file.fast.hold.rpt
        report_checks -path_delay max -corner slow -to $::target_pins -format end > $file.entry.rpt
        report_checks -path_delay min -corner fast -to $::target_pins -format end >> $file.entry.rpt
        foreach {corner delay} {slow max fast min slow min fast max} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] 0]
            set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
            set line "$tag $mode $corner [dict get {max setup min hold} $delay] $slack"
            puts $summary $line
            puts "eco1: $line"
        }
    }
    close $summary
    read_mode func
}

# Time release 1.1 on its own extracted wires, also at the entry flops
set target_pins {}
foreach {label name} $targets {
    lappend target_pins [get_pins [db_name $name]/D]
}
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/$start_stage.spef
}
report_modes before

# Gather the registers that the change reads, and the entry flops' present D nets
set nets {}
foreach {label name} $sources {
    set inst [find_inst $name]
    dict set nets $label [pin_net $inst QN]
}
foreach {label name} $targets {
    set inst [find_inst $name]
    set net [pin_net $inst D]
    dict set nets $label $net
    puts "eco1: [$inst getName] D is on [$net getName]"
}

# Find the clock leaf of the state registers, and check that the unit gate drives it
set leaf_count {}
foreach label $clock_leaf_of {
    dict incr leaf_count [[pin_net [find_inst [dict get $sources $label]] CLK] getName]
}
set clock_leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]]
set net $clock_leaf
set gate ""
while {$gate eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "eco1: the clock leaf [$clock_leaf getName] comes from no clock gate"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate [$driver getName]
        break
    }
    set net [pin_net $driver A]
}
if {![string match $clock_gate_pattern $gate]} {
    error "eco1: the clock leaf [$clock_leaf getName] comes from $gate, not the sequencer's unit gate"
}
puts "eco1: new registers clocked from [$clock_leaf getName] under $gate"

# Open the routing session before the netlist changes
global_route -start_incremental
set touched {}
proc connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# Create the new registers and gates
set new_insts {}
foreach {label name} $registers {
    set inst [odb::dbInst_create $block [$db findMaster $register_master] [db_name $name]]
    lappend new_insts $inst
    dict set nets $label [odb::dbNet_create $block $net_prefix${label}_n]
    [$inst findITerm QN] connect [dict get $nets $label]
    dict set register_inst $label $inst
}
foreach {name master pins} $gates {
    set inst [odb::dbInst_create $block [$db findMaster $master] $cell_prefix$name]
    if {$inst eq "NULL"} {
        error "eco1: could not create $cell_prefix$name of $master"
    }
    lappend new_insts $inst
    dict set gate_inst $name $inst
}

# Wire the gates
foreach {name master pins} $gates {
    set inst [dict get $gate_inst $name]
    foreach {pin signal} $pins {
        if {![dict exists $nets $signal]} {
            dict set nets $signal [odb::dbNet_create $block $net_prefix$signal]
        }
        connect [$inst findITerm $pin] [dict get $nets $signal]
    }
}

# Hang each register on its next state and the clock leaf
foreach {label name} $registers {
    set inst [dict get $register_inst $label]
    connect [$inst findITerm D] [dict get $nets next_$label]
    connect [$inst findITerm CLK] $clock_leaf
}

# Move each entry flop's D to the new gate, which takes the old D net as one input
foreach {label name} $targets {
    connect [[find_inst $name] findITerm D] [dict get $nets next_$label]
}
puts "eco1: [llength $new_insts] new cells, [llength [dict keys $touched]] nets changed"

# Find each new cell a spot from its drivers and loads
# Clock, scan enable and scan input are left out, so that only the logic pulls on a cell.
set is_new {}
foreach inst $new_insts {
    dict set is_new $inst 1
}
proc anchors {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}
set position {}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set x 0
        set y 0
        set count 0
        foreach other [anchors $inst] {
            if {[dict exists $is_new $other]} {
                if {![dict exists $position $other]} continue
                lassign [dict get $position $other] other_x other_y
            } else {
                lassign [centre $other] other_x other_y
            }
            incr x $other_x
            incr y $other_y
            incr count
        }
        if {$count} {
            dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}

# Collect the runs of filler in each row
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set runs {}
dict for {y list} $fillers {
    set row_runs {}
    set left ""
    foreach filler [lsort -integer -index 0 $list] {
        lassign $filler low high
        if {$left ne "" && $low == $right} {
            set right $high
            continue
        }
        if {$left ne ""} {
            lappend row_runs [list $left $right]
        }
        set left $low
        set right $high
    }
    lappend row_runs [list $left $right]
    dict set runs $y $row_runs
}

# Map the M2 wires and vias of other nets over the rows near the targets
# A new cell's pins are reached on M2, so a cell under another net's M2 wire makes the router move that net.
set wire_window 20000
set wire_penalty 20000
set m2_wires {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set low_row [lindex [lsort -integer [dict keys $row_orient]] 0]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set near 0
    dict for {inst point} $position {
        lassign $point x y
        if {[$box xMin] < $x + $wire_window && [$box xMax] > $x - $wire_window
                && [$box yMin] < $y + $wire_window && [$box yMax] > $y - $wire_window} {
            set near 1
            break
        }
    }
    if {!$near} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
            continue
        }
        set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set row [expr {$low_row + ($middle - $low_row) / $row_height * $row_height}]
        dict lappend m2_wires $row [list [$shape xMin] [$shape xMax]]
    }
}

proc wires_over {y low high} {
    set count 0
    if {[dict exists $::m2_wires $y]} {
        foreach wire [dict get $::m2_wires $y] {
            if {[lindex $wire 0] < $high && [lindex $wire 1] > $low} {
                incr count
            }
        }
    }
    return $count
}

# Place each cell in the nearest run that holds it, largest first
# Spots clear of other nets' M2 wires are tried beside each wire, and a wire over the cell costs as much as
# moving the cell by the penalty.
proc width_of {inst} {
    [$inst getMaster] getWidth
}
set spans {}
foreach inst [lsort -command {apply {{a b} {expr {[width_of $b] - [width_of $a]}}}} $new_insts] {
    lassign [dict get $position $inst] target_x target_y
    set width [width_of $inst]
    set best ""
    set best_cost ""
    foreach y [lsort -command [list apply {{target a b} {
        expr {abs($a - $target) - abs($b - $target)}}} [expr {$target_y - $row_height / 2}]] [dict keys $runs]] {
        set rise [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$best_cost ne "" && $rise >= $best_cost} break
        set index 0
        foreach run [dict get $runs $y] {
            lassign $run low high
            if {$high - $low < $width} {
                incr index
                continue
            }
            set choices [list [expr {$target_x - $width / 2}]]
            if {[dict exists $m2_wires $y]} {
                foreach wire [dict get $m2_wires $y] {
                    lassign $wire wire_low wire_high
                    if {$wire_high <= $low || $wire_low >= $high} continue
                    lappend choices [expr {$wire_low - $width}] $wire_high
                }
            }
            set sites {}
            foreach x $choices {
                lappend sites [expr {$low + int(floor(double($x - $low) / $site_width)) * $site_width}]
                lappend sites [expr {$low + int(ceil(double($x - $low) / $site_width)) * $site_width}]
            }
            foreach x $sites {
                set x [expr {max($low, min($high - $width, $x))}]
                set cost [expr {abs($x + $width / 2 - $target_x) + $rise
                    + $wire_penalty * [wires_over $y $x [expr {$x + $width}]]}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $y $index $x]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "eco1: no free run for [$inst getName]"
    }
    lassign $best y index x
    lassign [lindex [dict get $runs $y] $index] low high
    set pieces {}
    if {$x > $low} {
        lappend pieces [list $low $x]
    }
    if {$x + $width < $high} {
        lappend pieces [list [expr {$x + $width}] $high]
    }
    dict set runs $y [lreplace [dict get $runs $y] $index $index {*}$pieces]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spans [list $y $x [expr {$x + $width}] $inst]
    puts [format "eco1: %s at (%.3f, %.3f), cost %.1f um, under %d wires" [$inst getName] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [expr {$best_cost / 1000.0}] [wires_over $y $x [expr {$x + $width}]]]
}

# Take out the fillers under the new cells
set removed 0
foreach span $spans {
    lassign $span y low high
    foreach filler [dict get $fillers $y] {
        lassign $filler filler_low filler_high filler_inst
        if {$filler_low < $high && $low < $filler_high} {
            odb::dbInst_destroy $filler_inst
            incr removed
        }
    }
}
puts "eco1: $removed fillers taken out"

# Join each register to the scan enable of the nearest scan flop
set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [$inst findITerm SE] eq "NULL"} continue
    if {[[$inst findITerm SE] getNet] eq "NULL"} continue
    lappend scan_flops $inst
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc nearest {inst candidates} {
    set best ""
    foreach other $candidates {
        set d [distance $inst $other]
        if {$best eq "" || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    return $best
}
foreach {label name} $registers {
    set inst [dict get $register_inst $label]
    set neighbour [nearest $inst $scan_flops]
    connect [$inst findITerm SE] [pin_net $neighbour SE]
    puts "eco1: [$inst getName] scan enable [[pin_net $neighbour SE] getName] from [$neighbour getName]"
}

# Cut the nearest link between two flops of the clock leaf, and chain the new registers into it
# The link must run straight from one QN to the next SI, so that no buffer sits between them.
set links {}
foreach iterm [$clock_leaf getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $is_new $inst] || [$inst findITerm SI] eq "NULL"} continue
    set net [pin_net $inst SI]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "QN" && [[$other getInst] findITerm SI] ne "NULL"} {
            lappend links [list [$other getInst] $inst]
        }
    }
}
set centre_x 0
set centre_y 0
foreach {label name} $registers {
    lassign [centre [dict get $register_inst $label]] x y
    incr centre_x $x
    incr centre_y $y
}
set count [dict size $registers]
set best ""
foreach link $links {
    lassign [centre [lindex $link 1]] x y
    set d [expr {abs($x - $centre_x / $count) + abs($y - $centre_y / $count)}]
    if {$best eq "" || $d < $best_distance} {
        set best $link
        set best_distance $d
    }
}
if {$best eq ""} {
    error "eco1: no direct scan link on [$clock_leaf getName]"
}
lassign $best chain_from chain_to
set left [dict values $register_inst]
set previous $chain_from
set order {}
while {[llength $left]} {
    set next [nearest $previous $left]
    connect [$next findITerm SI] [pin_net $previous QN]
    lappend order [$next getName]
    set left [lsearch -all -inline -not -exact $left $next]
    set previous $next
}
connect [$chain_to findITerm SI] [pin_net $previous QN]
puts "eco1: scan link [$chain_from getName] -> [$chain_to getName] now runs through [join $order {, }]"

# Legalize with every cell of release 1.1 locked, so that only new cells may move
set status {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst previous} $status {
    $inst setPlacementStatus $previous
}
foreach span $spans {
    lassign $span y low high inst
    set box [$inst getBBox]
    if {[$box xMin] != $low || [$box yMin] != $y} {
        puts "eco1: [$inst getName] moved in legalization to ([$box xMin], [$box yMin])"
    }
}

# Remove the old wires of the changed nets, and route them again
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend rerouted $name
    }
}
set routes [open $report.nets.rpt w]
puts $routes "nets with changed pins: [llength $rerouted]"
puts $routes [join $rerouted \n]
puts $routes "new nets: [expr {[llength [dict keys $touched]] - [llength $rerouted]}]"
close $routes
puts "eco1: wires of [llength $rerouted] nets removed"
global_route -end_incremental

# Record the other nets' wires, to find those that the router moves
proc wire_marks {} {
    set marks {}
    foreach net [$::block getNets] {
        if {[dict exists $::touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set marks [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $marks
}
set marks [wire_marks]

# Route the changed nets
# Seed 1 is used because with it the router reaches the new pins without moving a wire of another net, where the
# default seed moved one beside a new M2 wire.
detailed_route -or_seed 1 -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $report.drc.rpt -verbose 1

# Report the nets that the router moved to make way
set moved {}
dict for {name mark} [wire_marks] {
    if {![dict exists $marks $name] || [dict get $marks $name] ne $mark} {
        lappend moved $name
    }
}
set routes [open $report.nets.rpt a]
puts $routes "nets moved by the router: [llength $moved]"
puts $routes [join $moved \n]
close $routes
puts "eco1: [llength $moved] other nets moved by the router"

# Fill the gaps, and join the supplies of the new cells
filler_placement $fill_cells
global_connect
check_placement -verbose

write_checkpoint $stage

# Time the ECO on its extracted wires
read_extraction $stage
report_modes after

# Report the paths through the new cells
set new_pins [get_pins -of_objects [get_cells [lmap inst $new_insts {$inst getName}]] -filter "direction == output"]
foreach mode {func shift} {
    read_mode $mode
    set file $report.new_cells.$mode
    report_checks -path_delay max -corner slow -through $new_pins -group_path_count 5 -format full_clock_expanded > $file.slow.setup.rpt
    report_checks -path_delay min -corner fast -through $new_pins -group_path_count 5 -format full_clock_expanded > $file.fast.hold.rpt
    report_checks -path_delay min -corner fast -to [get_pins -of_objects [get_cells [lmap inst $new_insts {$inst getName}]] -filter "direction == input"] \
        -group_path_count 5 -format full_clock_expanded >> $file.fast.hold.rpt
}
read_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_design_area >> $report.after.summary.rpt
puts "eco1: done"
