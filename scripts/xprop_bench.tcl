# Four-state run of the bench

set check_name xprop_bench
set check_title "XPROP BENCH"
source [file join [file dirname [info script]] steps.tcl]

if {![llength $argv]} {
    verdict 0 "usage: tclsh scripts/xprop_bench.tcl RTL_FILES"
}
if {![info exists env(FOUR_STATE_BENCH_SIM)] || [string trim $env(FOUR_STATE_BENCH_SIM)] eq ""} {
    verdict 0 "no four-state simulator is set (FOUR_STATE_BENCH_SIM, from tools/tools.mk)"
}
set sources [concat scripts/clock_gate_cell.sv [sram_models] $argv [bench_file]]
foreach source $sources {
    if {![file readable $source]} {
        verdict 0 "missing source $source"
    }
}
set work [expr {[info exists env(CHECK_WORK)] ? $env(CHECK_WORK) : "build/checks/xprop_bench"}]
file delete -force $work
file mkdir $work
set work [file join [pwd] $work]

# Run the bench in a folder of its own, with every source by its full path
set folder [bench_folder $work/bench]
set full_sources {}
foreach source $sources {
    lappend full_sources [file join [pwd] $source]
}

# Run the sigma run, whose masks 0x01 and 0x03 leave most users' registers unknown from power-up
# The simulator command takes the top module, the sources and the plusargs.
set test sigma
puts "xprop_bench: bench run $test, [llength $sources] sources, all registers unknown at the start"
set status [in_folder $folder {
    run_status $work/simulation.log {*}$env(FOUR_STATE_BENCH_SIM) cgeq_tb {*}$full_sources +test=$test
}]
set result [read_file $work/simulation.log]

# Collect the bench's own verdict and its count of unknown output bits for each case
set cases 0
set beats 0
set unknown 0
set unknown_errors 0
set verdicts {}
foreach line [split $result \n] {
    if {[regexp {^tb: \S+: case (\S+): (\d+) output beats taken, (\d+) cycles with an unknown output bit} $line -> \
            name taken cycles]} {
        puts "xprop_bench: case $name: $taken output beats, $cycles cycles with an unknown output bit"
        incr cases
        incr beats $taken
        incr unknown $cycles
        if {$taken == 0} {
            verdict 0 "case $name took no output beat"
        }
    } elseif {[regexp {^tb: .*ERROR} $line]} {
        puts $line
        if {[string match "*unknown output bit*" $line]} {
            incr unknown_errors
        }
    } elseif {[regexp {^BENCH (PASS|FAIL)$} $line -> word]} {
        lappend verdicts $word
    }
}

# The bench stops at its eighth error, before the count of its case
set unknown [expr {max($unknown, $unknown_errors)}]
if {$unknown > 0} {
    verdict 0 "at least $unknown cycles with an unknown output bit in bench run $test"
}
if {[lindex $verdicts end] ne "PASS" || "FAIL" in $verdicts} {
    verdict 0 "bench run $test ended without BENCH PASS (simulator status $status)"
}
if {$status ne "0"} {
    verdict 0 "the simulator ended with status $status"
}
if {$cases == 0} {
    verdict 0 "the bench reported no count of unknown output bits"
}
verdict 1 "bench run $test passed in four states, $beats output beats in $cases cases with no unknown bit"
