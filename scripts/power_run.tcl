# One activity run of the power check

set check_name "power: [lindex $argv 0]"
set check_title "POWER RUN"
source [file join [file dirname [info script]] steps.tcl]
fconfigure stdout -buffering line

if {[llength $argv] != 4} {
    verdict 0 "usage: tclsh scripts/power_run.tcl TEST START_FIGURE END_FIGURE CORES"
}
lassign $argv name start_figure end_figure cores
set work [file join [pwd] $env(CHECK_WORK)]
set bench [list taskset -c $cores $work/obj/cgeq_tb +verilator+rand+reset+2 +verilator+seed+5 +test=$name]

# Run the bench in its folder, failing on a run that does not pass, and return the window that it prints
proc bench_window {log args} {
    global bench name start_figure end_figure work
    in_folder $work/bench {
        run_logged $log {*}$bench {*}$args
    }
    set text [read_file $log]
    if {![regexp -line {^BENCH PASS$} $text]} {
        verdict 0 "the bench's $name run fails on the netlist, so its activity is not the run's"
    }
    if {![regexp -line "^FIGURE $start_figure (\[0-9.\]+)\$" $text -> start]
        || ![regexp -line "^FIGURE $end_figure (\[0-9.\]+)\$" $text -> end]} {
        verdict 0 "the $name run printed no window ($start_figure and $end_figure)"
    }
    if {$end <= $start} {
        verdict 0 "the $name run's window ends at $end ns, not after its start at $start ns"
    }
    return [list $start $end $text]
}

# Find the window in a first run without a trace
lassign [bench_window $work/$name.window.log] start end text
if {![regexp -line {^tb: clock period ([0-9.]+) ns$} $text -> period]} {
    verdict 0 "the $name run printed no clock period"
}
puts [format "%s: window %s to %s ns, %d cycles" $check_name $start $end [expr {round(($end - $start) / $period)}]]

# Trace the window in a second run, which must repeat the first
lassign [bench_window $work/$name.log +saif_file=$work/$name.saif +saif_start_ns=$start +saif_end_ns=$end] \
    traced_start traced_end text
if {$traced_start != $start || $traced_end != $end} {
    verdict 0 "the traced $name run moved its window to $traced_start to $traced_end ns"
}
if {![regexp -line {^power_main: traced ticks (\d+) to (\d+) of (\d+) per ns$} $text -> opened closed ticks_per_ns]} {
    verdict 0 "the $name run traced nothing"
}
if {abs($opened - $start * $ticks_per_ns) >= $period * $ticks_per_ns
    || abs($closed - $end * $ticks_per_ns) >= $period * $ticks_per_ns} {
    verdict 0 "the $name run traced ticks $opened to $closed, not its window"
}
puts "$check_name: traced ticks $opened to $closed"

# Count the window from its start: the trace counts low time from zero and gives the end as its duration.
if {$opened > 0} {
    set input [open $work/$name.saif]
    set output [open $work/$name.window.saif w]
    while {[gets $input line] >= 0} {
        set at [string first "(T0 " $line]
        if {$at >= 0} {
            set bracket [string first ) $line $at]
            set low [string range $line $at+4 $bracket-1]
            set line "[string range $line 0 $at+3][expr {$low - $opened}][string range $line $bracket end]"
        } elseif {[regexp {^(\s*\(DURATION )(\d+)(\).*)$} $line -> head duration tail]} {
            set line "$head[expr {$duration - $opened}]$tail"
        }
        puts $output $line
    }
    close $input
    close $output
    file rename -force $work/$name.window.saif $work/$name.saif
}

# Take the run's power on the layout
set env(POWER_RUN) $name
set env(POWER_SAIF) $work/$name.saif
set env(POWER_SCOPE) cgeq_tb/dut
set env(POWER_RESULT) $work/$name.power
run_logged $work/$name.power.log taskset -c $cores openroad -exit scripts/power_report.tcl
verdict 1 "$name traced and its power taken"
