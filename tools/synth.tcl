# Synthesis of cgeq

lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Read the slow-corner libraries, LVT first, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Read the process's wires and the cells' outlines
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_128x64.lef

# Bar cells that scan, clocking or the layout cannot take
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the flow and the RTL.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *x1p*_ASAP7* }

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build each unit apart, behind ports that no logic crosses
# A unit built in place is rebuilt whenever anything else in the design changes, so a later change of one unit
# could not be proved against an earlier layout of the others.
set declared {}
foreach source $sources {
    set file [open $source]
    lappend declared {*}[regexp -all -inline -line {^\s*module\s+(\w+)} [read $file]]
    close $file
}
set units {}
foreach unit {cgeq_ingress cgeq_sequencer cgeq_prior cgeq_matvec cgeq_scalar cgeq_output} {
    if {$unit in $declared} {
        lappend units $unit
    }
}
set_keep_hierarchy -ports $units

# Read the design and its functional constraints
read_rtl -top cgeq {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Give the clock no latency, because the port budgets count from the registers' mean clock arrival.
# Without it, synthesis takes every output to lose the clock tree's depth and every input to gain it.
set_clock_latency 0 [get_clocks clk]

# Keep every instantiated clock gate, also one that is always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Read the budgets at the unit ports
# Every unit is built against the times and loads at its ports in unit_borders.txt, so a unit whose text does
# not change comes out gate for gate the same, whatever changes around it. A unit whose ports change gets new
# times from the estimate of the whole design. SYNTH_BORDERS names another file, and an empty value builds every
# unit from the estimate, which is how the file is made anew.
set borders [file join [file dirname [info script]] unit_borders.txt]
if {[info exists env(SYNTH_BORDERS)]} {
    set borders $env(SYNTH_BORDERS)
}
set budgets {}
if {$borders ne ""} {
    if {![file readable $borders]} {
        error "synthesis: the unit budgets $borders cannot be read"
    }
    set budgets [list -borders $borders]
}

# Aim every build at 92% of the period
# A unit built apart is timed on a die of its own size, so its wires come out shorter than in the block. At the
# full period the timeout counters of u_sequencer missed the estimate of the whole block by up to 51 ps.
set_layout_estimate -figures {aim 0.92}

# Build the netlist, with the inner stages that guide the equivalence proof
synthesize -effort high -stages $out_dir/stages {*}$budgets
report_borders > $out_dir/borders.txt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_checks -path_count 1000000 -format end > $out_dir/endpoints.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist -flat -paths $out_dir/cgeq.v

# Split a border file into its modules
proc border_modules {path} {
    set modules {}
    set module ""
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set words [regexp -inline -all {\S+} $line]
        if {![llength $words]} continue
        if {[lindex $words 0] in {module shape}} {
            set module [lindex $words 1]
        }
        dict append modules $module "$line\n"
    }
    close $file
    return $modules
}

# Tell which units kept their budgets
set kept {}
set renewed {}
set written [border_modules $out_dir/borders.txt]
set given [expr {$budgets eq "" ? {} : [border_modules $borders]}]
foreach unit $units {
    if {[dict exists $given $unit] && [dict exists $written $unit]
            && [dict get $given $unit] eq [dict get $written $unit]} {
        lappend kept $unit
    } else {
        lappend renewed $unit
    }
}
puts "synthesis: units built to the given budgets: [expr {[llength $kept] ? [join $kept] : "none"}]"

# Stop on a budget file that no unit could use
# That happens after a change of the program or of every unit's ports, and it would leave no unit as it was.
if {$budgets ne "" && ![llength $kept]} {
    error "synthesis: no unit was built to the budgets in $borders; make the file anew with SYNTH_BORDERS empty"
}

# Take the worst setup slack of each unit's endpoints
set slacks {}
set file [open $out_dir/endpoints.rpt]
foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^Endpoint (\S+), slack (\S+),} $line -> endpoint slack] || ![string is double -strict $slack]} {
        error "synthesis: cannot read the endpoint line '$line'"
    }
    set name [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    set unit [expr {[regexp {^([^./]+)[./]} $name -> prefix] ? $prefix : "top"}]
    if {![dict exists $slacks $unit] || $slack < [dict get $slacks $unit]} {
        dict set slacks $unit $slack
    }
}
close $file
if {![dict size $slacks]} {
    error "synthesis: no timed endpoint in $out_dir/endpoints.rpt"
}

# Count cells, flops, area and SLVT cells per unit
set areas {}
foreach cell [get_lib_cells */*] {
    dict set areas [get_name $cell] [get_property $cell area]
}
set keys {cells flops cell_um2 slvt macros macro_um2}
set tally {}
set netlist [open $out_dir/cgeq.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\w+)\s+\\?([^\s(]+)\s*\($} $line -> master name]} continue
    if {![dict exists $areas $master]} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    foreach key $keys {
        if {![dict exists $tally $unit $key]} {
            dict set tally $unit $key 0
        }
    }
    set area [dict get $areas $master]
    if {[string match fakeram* $master]} {
        dict set tally $unit macros [expr {[dict get $tally $unit macros] + 1}]
        dict set tally $unit macro_um2 [expr {[dict get $tally $unit macro_um2] + $area}]
        continue
    }
    dict set tally $unit cells [expr {[dict get $tally $unit cells] + 1}]
    dict set tally $unit cell_um2 [expr {[dict get $tally $unit cell_um2] + $area}]
    if {[string match DFF* $master]} {
        dict set tally $unit flops [expr {[dict get $tally $unit flops] + 1}]
    }
    if {[string match *_SL $master]} {
        dict set tally $unit slvt [expr {[dict get $tally $unit slvt] + 1}]
    }
}
close $netlist

# Write the table of units
set report [open $out_dir/units.rpt w]
set line "%-16s %8s %8s %12s %7s %7s %12s %10s"
set numbers "%-16s %8d %8d %12.1f %6.1f%% %7d %12.1f %10s"
puts $report [format $line unit cells flops cell_um2 slvt macros macro_um2 slack_ps]
set sums {cells 0 flops 0 cell_um2 0.0 slvt 0 macros 0 macro_um2 0.0}
set worst 1e30
foreach unit [lsort [dict keys $tally]] {
    foreach key $keys {
        dict set sums $key [expr {[dict get $sums $key] + [dict get $tally $unit $key]}]
    }
    set share [expr {100.0 * [dict get $tally $unit slvt] / max(1, [dict get $tally $unit cells])}]
    set slack "-"
    if {[dict exists $slacks $unit]} {
        set slack [format %.1f [dict get $slacks $unit]]
        set worst [expr {min($worst, [dict get $slacks $unit])}]
    }
    puts $report [format $numbers $unit [dict get $tally $unit cells] [dict get $tally $unit flops] \
        [dict get $tally $unit cell_um2] $share [dict get $tally $unit macros] [dict get $tally $unit macro_um2] $slack]
}
set share [expr {100.0 * [dict get $sums slvt] / max(1, [dict get $sums cells])}]
puts $report [format $numbers total [dict get $sums cells] [dict get $sums flops] [dict get $sums cell_um2] $share \
    [dict get $sums macros] [dict get $sums macro_um2] [format %.1f $worst]]
puts $report [format "SLVT cells: %d of %d (%.1f%%)" [dict get $sums slvt] [dict get $sums cells] $share]
puts $report "Units built to the given budgets: [expr {[llength $kept] ? [join $kept] : "none"}]"
puts $report "Units built to new budgets: [expr {[llength $renewed] ? [join $renewed] : "none"}]"
close $report
set report [open $out_dir/units.rpt]
puts [read $report]
close $report
