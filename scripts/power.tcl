# Standard-cell power of a layout from the bench's runs

set check_name power
set check_title POWER
source [file join [file dirname [info script]] steps.tcl]
set idle_limit 15.0
set half_limit 60.0

if {[llength $argv] < 1 || [llength $argv] > 2} {
    verdict 0 "usage: tclsh scripts/power.tcl LAYOUT.def \[LAYOUT.spef\]"
}
lassign $argv layout spef
foreach input [concat $layout $spef tb/cgeq_tb.sv] {
    if {![file readable $input]} {
        verdict 0 "missing file $input"
    }
}
set work [expr {[info exists env(CHECK_WORK)] ? $env(CHECK_WORK) : "build/checks/power"}]
file delete -force $work
file mkdir $work

# Write the netlist and the cell models
set env(LAYOUT_DEF) $layout
set env(NETLIST) $work/netlist.v
run_logged $work/netlist.log openroad -exit scripts/layout_netlist.tcl
set env(CELL_MODELS) $work/cells.v
run_logged $work/cell_models.log yosys -q -c scripts/cell_models.tcl

# Build the bench around the netlist, with a trace window
# The model is compiled without optimization, which saves most of the build of a flat netlist.
run_logged $work/build.log verilator --cc --exe --build --timing -j $threads -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
    --trace-saif --trace-underscore --x-assign unique --x-initial unique --top-module cgeq_tb -Mdir $work/obj \
    -o cgeq_tb tb/cgeq_tb.sv $work/netlist.v $work/cells.v scripts/clock_gate_cell.sv \
    {*}[lsort [glob rtl/macros/*.sv]] scripts/power_main.cpp

# Run the bench, failing on a run that does not pass, and return its log
proc bench_run {name args} {
    global work
    run_logged $work/$name.log $work/obj/cgeq_tb +verilator+rand+reset+2 +verilator+seed+5 {*}$args
    set text [read_file $work/$name.log]
    if {![regexp -line {^BENCH PASS$} $text]} {
        verdict 0 "the bench's $name run fails on the netlist, so its activity is not the run's"
    }
    return $text
}

# Find the idle window in a first run
set text [bench_run idle_window +test=idle]
if {![regexp -line {^FIGURE idle_start_ns (\d+)$} $text -> idle_start]
    || ![regexp -line {^FIGURE idle_end_ns (\d+)$} $text -> idle_end]} {
    verdict 0 "the idle run gave no idle window"
}
puts "power: idle window $idle_start to $idle_end ns"

# Trace the idle window and the whole load runs
set runs [list idle [list +test=idle +saif_start_ns=$idle_start +saif_end_ns=$idle_end] \
    halfload [list +test=halfload] workload [list +test=workload]]
set saif_runs {}
foreach {name plusargs} $runs {
    set text [bench_run $name +saif_file=$work/$name.saif {*}$plusargs]
    if {![regexp -line {^power_main: traced ticks (\d+) to (\d+)$} $text -> opened closed]} {
        verdict 0 "the $name run traced nothing"
    }
    if {[regexp -line {^FIGURE pass_cycles (\S+)$} $text -> cycles]} {
        puts "power: $name: pass_cycles $cycles"
    }

    # Count the window from its start: the trace counts low time from zero and gives the end as its duration.
    if {$opened > 0} {
        set input [open $work/$name.saif]
        set output [open $work/$name.window.saif w]
        while {[gets $input line] >= 0} {
            set at [string first "(T0 " $line]
            if {$at >= 0} {
                set end [string first ) $line $at]
                set low [string range $line $at+4 $end-1]
                set line "[string range $line 0 $at+3][expr {$low - $opened}][string range $line $end end]"
            } elseif {[regexp {^(\s*\(DURATION )(\d+)(\).*)$} $line -> head duration tail]} {
                set line "$head[expr {$duration - $opened}]$tail"
            }
            puts $output $line
        }
        close $input
        close $output
        file rename -force $work/$name.window.saif $work/$name.saif
    }
    puts "power: $name: traced ticks $opened to $closed"
    lappend saif_runs $name $work/$name.saif
}

# Take the power of each run on the layout
set env(POWER_SPEF) $spef
set env(POWER_RUNS) $saif_runs
set env(POWER_SCOPE) cgeq_tb/dut
set env(POWER_RESULT) $work/power.txt
run_logged $work/power_report.log openroad -exit scripts/power_report.tcl
set power {}
foreach line [split [string trim [read_file $work/power.txt]] \n] {
    lassign $line name milliwatts parasitics annotated unannotated
    if {![string is double -strict $milliwatts] || $milliwatts <= 0} {
        verdict 0 "no standard-cell power for the $name run"
    }
    if {$unannotated > 0.01 * ($annotated + $unannotated)} {
        verdict 0 "the $name run's activity reaches only $annotated of [expr {$annotated + $unannotated}] pins"
    }
    dict set power $name $milliwatts
    puts [format "power: %s: %.4f mW of standard cells, activity on %d pins" $name $milliwatts $annotated]
}
foreach name {idle halfload workload} {
    if {![dict exists $power $name]} {
        verdict 0 "no power figure for the $name run"
    }
}

# Hold idle and half load to their shares of full load
set idle_share [expr {100.0 * [dict get $power idle] / [dict get $power workload]}]
set half_share [expr {100.0 * [dict get $power halfload] / [dict get $power workload]}]
set passed [expr {$idle_share <= $idle_limit && $half_share <= $half_limit}]
verdict $passed [format "idle %.1f%% (limit %.0f%%) and half load %.1f%% (limit %.0f%%) of full load, %.2f / %.2f / %.2f mW, estimates on %s parasitics and typical-only SRAM pin loads" \
    $idle_share $idle_limit $half_share $half_limit [dict get $power idle] [dict get $power halfload] \
    [dict get $power workload] $parasitics]
