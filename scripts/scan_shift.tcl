# Scan shift simulation of a layout

set check_name scan_shift
set check_title "SCAN SHIFT"
source [file join [file dirname [info script]] steps.tcl]

if {[llength $argv] < 1 || [llength $argv] > 2} {
    verdict 0 "usage: tclsh scripts/scan_shift.tcl LAYOUT.def \[\"LENGTH_OF_CHAIN_0 ...\"\]"
}
lassign $argv layout expected
if {![file readable $layout]} {
    verdict 0 "missing layout $layout"
}
set sram_models [sram_models]
set work [expr {[info exists env(CHECK_WORK)] ? $env(CHECK_WORK) : "build/checks/scan_shift"}]
file delete -force $work
file mkdir $work
puts "scan_shift: tracing the chains of $layout"

# Trace the chains and write the netlist
set env(LAYOUT_DEF) $layout
set env(CHAIN_TABLE) $work/chains.txt
set env(NETLIST) $work/netlist.v
run_logged $work/scan_chains.log openroad -exit scripts/scan_chains.tcl
set plusargs {}
set chains {}
set lengths {}
foreach line [split [string trim [read_file $work/chains.txt]] \n] {
    if {![regexp {^(\d+) (\d+) ([01])$} $line -> chain length inverted]} {
        verdict 0 "unreadable chain table line '$line'"
    }
    lappend plusargs +length$chain=$length +inverted$chain=$inverted
    lappend chains $chain
    lappend lengths $length
}
puts "scan_shift: chain lengths $lengths"

# Hold the traced lengths to the expected ones, where they are given
if {[llength $expected]} {
    if {[llength $expected] != [llength $lengths]} {
        verdict 0 "[llength $expected] expected lengths given for [llength $lengths] chains"
    }
    set wrong {}
    foreach chain $chains length $lengths wanted $expected {
        if {![string is integer -strict $wanted]} {
            verdict 0 "unreadable expected length '$wanted'"
        }
        if {$length != $wanted} {
            lappend wrong "chain $chain has $length flops, not $wanted"
        }
    }
    if {[llength $wrong]} {
        verdict 0 "[join $wrong {, }]"
    }
    puts "scan_shift: every chain has its expected length"
}

# Build the cell models and the simulation
# The model is compiled without optimization, which takes minutes off the build of a flat netlist and costs
# little in a run of a few thousand cycles.
set env(CELL_MODELS) $work/cells.v
run_logged $work/cell_models.log yosys -q -c scripts/cell_models.tcl
run_logged $work/build.log verilator --binary --timing -j $threads -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module scan_shift_tb -Mdir $work/obj -o scan_shift_tb \
    scripts/scan_shift_tb.sv $work/netlist.v $work/cells.v scripts/clock_gate_cell.sv \
    {*}$sram_models

# Shift from a random start state
set status [run_status $work/shift.log $work/obj/scan_shift_tb +verilator+rand+reset+2 +verilator+seed+7 {*}$plusargs]
set result [read_file $work/shift.log]
foreach line [split $result \n] {
    if {[string match scan_shift:* $line] && ![string match {*cycles shifted} $line]} {
        puts $line
    }
}
if {[regexp -line {^SCAN SHIFT PASS: (.*)$} $result -> figure] && $status eq "0"} {
    verdict 1 "$figure[expr {[llength $expected] ? ", as expected" : ""}]"
}
if {[regexp -line {^SCAN SHIFT FAIL: (.*)$} $result -> figure]} {
    verdict 0 $figure
}
verdict 0 "the simulation ended with status $status and no verdict"
