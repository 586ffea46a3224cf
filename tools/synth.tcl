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

# Keep the unit borders, so that cells carry their unit's name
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
set_keep_hierarchy -in_place $units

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

# Build the netlist, with the inner stages that guide the equivalence proof
# After a small change of the text, SYNTH_EARLIER names the folder of the run before it. Its operators and the
# times at the unit borders are then kept where they still fit, so that the new netlist can be proved against
# the old one's layout.
set earlier {}
if {[info exists env(SYNTH_EARLIER)] && $env(SYNTH_EARLIER) ne ""} {
    set earlier [list -like $env(SYNTH_EARLIER)/choices.txt -borders $env(SYNTH_EARLIER)/borders.txt]
}
synthesize -effort high -stages $out_dir/stages {*}$earlier
report_choices > $out_dir/choices.txt
report_borders > $out_dir/borders.txt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist -flat -paths $out_dir/cgeq.v

# Count cells, flops and area per unit
set areas {}
foreach cell [get_lib_cells */*] {
    dict set areas [get_name $cell] [get_property $cell area]
}
set keys {cells flops cell_um2 macros macro_um2}
set tally {}
set slvt 0
set total 0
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
        incr slvt
    }
    incr total
}
close $netlist
set report [open $out_dir/units.rpt w]
set line "%-16s %8s %8s %12s %7s %12s"
set numbers "%-16s %8d %8d %12.1f %7d %12.1f"
puts $report [format $line unit {*}$keys]
set sums {cells 0 flops 0 cell_um2 0.0 macros 0 macro_um2 0.0}
foreach unit [lsort [dict keys $tally]] {
    set row {}
    foreach key $keys {
        lappend row [dict get $tally $unit $key]
        dict set sums $key [expr {[dict get $sums $key] + [dict get $tally $unit $key]}]
    }
    puts $report [format $numbers $unit {*}$row]
}
puts $report [format $numbers total {*}[dict values $sums]]
puts $report [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / max(1, $total)}]]
close $report
set report [open $out_dir/units.rpt]
puts [read $report]
close $report
