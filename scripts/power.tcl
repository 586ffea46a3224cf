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

# Take six of the allowed cores, or those that CHECK_CORES lists, and deal them out to the three runs
if {[info exists env(CHECK_CORES)]} {
    set ranges $env(CHECK_CORES)
} elseif {![regexp -line {^Cpus_allowed_list:\s*(\S+)$} [read_file /proc/self/status] -> ranges]} {
    verdict 0 "no list of allowed cores in /proc/self/status, so CHECK_CORES must be set"
}
set cores {}
foreach range [split $ranges ,] {
    if {![regexp {^(\d+)(?:-(\d+))?$} $range -> first last]} {
        verdict 0 "unreadable core list $ranges"
    }
    for {set core $first} {$core <= ($last eq "" ? $first : $last)} {incr core} {
        lappend cores $core
    }
}
if {![info exists env(CHECK_CORES)]} {
    set cores [lrange $cores 0 5]
}
if {[llength $cores] < 3} {
    verdict 0 "the three runs need three cores, and only [llength $cores] are given"
}
set run_cores [dict create idle {} halfload {} workload {}]
foreach core $cores name [lrepeat [expr {([llength $cores] + 2) / 3}] idle halfload workload] {
    if {$core ne ""} {
        dict lappend run_cores $name $core
    }
}
puts "power: cores [join $cores ,]: idle on [join [dict get $run_cores idle] ,], halfload on\
    [join [dict get $run_cores halfload] ,], workload on [join [dict get $run_cores workload] ,]"

# Start from an empty work folder
set work [expr {[info exists env(CHECK_WORK)] ? $env(CHECK_WORK) : "build/checks/power"}]
file delete -force $work
file mkdir $work
set started [clock seconds]

# Write the netlist and the cell models
set env(LAYOUT_DEF) $layout
set env(NETLIST) $work/netlist.v
run_logged $work/netlist.log openroad -exit scripts/layout_netlist.tcl
set env(CELL_MODELS) $work/cells.v
run_logged $work/cell_models.log yosys -q -c scripts/cell_models.tcl

# Build the bench around the netlist, with a trace window
# Only the code that runs in every cycle is optimized, and the trace library, where a traced run spends half its
# time. The rest of the flat netlist's model builds faster without optimization. A second simulation thread made
# the traced run slower.
run_logged $work/build.log taskset -c [join $cores ,] verilator --cc --exe --build --timing -j [llength $cores] \
    --threads 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O2" -Wno-fatal -Wno-lint -Wno-style \
    --trace-saif --trace-underscore --x-assign unique --x-initial unique --top-module cgeq_tb -Mdir $work/obj \
    -o cgeq_tb tb/cgeq_tb.sv $work/netlist.v $work/cells.v scripts/clock_gate_cell.sv \
    {*}[lsort [glob rtl/macros/*.sv]] scripts/power_main.cpp

# Relay a run's progress, and note its end
proc relay {channel name} {
    global outcome
    if {[gets $channel line] >= 0} {
        if {[regexp {^POWER RUN FAIL: (.*)$} $line -> reason]} {
            puts "power: $name: run failed: $reason"
            dict set outcome $name $reason
        } elseif {[regexp {^POWER RUN PASS: } $line]} {
            puts "power: $name: run done"
        } else {
            puts $line
        }
        return
    }
    if {![eof $channel]} {
        return
    }
    set status 0
    fconfigure $channel -blocking 1
    if {[catch {close $channel}]} {
        set status 1
    }
    if {![dict exists $outcome $name]} {
        dict set outcome $name [expr {$status == 0 ? "" : "the $name run stopped without a verdict"}]
    }
}

# Run the three activity runs side by side, each on its own cores
# The idle run keeps the bench's idle window. The load runs trace six passes, from the first output beat of the
# second pass to that of the eighth.
set env(CHECK_WORK) $work
set env(POWER_SPEF) $spef
set outcome {}
foreach {name start_figure end_figure} {
    idle idle_start_ns idle_end_ns
    halfload load_start_ns load_end_ns
    workload load_start_ns load_end_ns
} {
    set channel [open |[list tclsh scripts/power_run.tcl $name $start_figure $end_figure \
        [join [dict get $run_cores $name] ,] 2>@1] r]
    fconfigure $channel -blocking 0 -buffering line
    fileevent $channel readable [list relay $channel $name]
}
while {[dict size $outcome] < 3} {
    vwait outcome
}
foreach name {idle halfload workload} {
    if {[dict get $outcome $name] ne ""} {
        verdict 0 [dict get $outcome $name]
    }
}

# Read each run's figures
set labels {
    u_matvec    "Matrix-vector array (u_matvec)"
    u_scalar    "Scalar and update unit (u_scalar)"
    u_output    "Output unit (u_output)"
    u_prior     "Prior unit (u_prior)"
    u_ingress   "Ingress (u_ingress)"
    u_sequencer "Sequencer (u_sequencer)"
    clock_tree  "Clock tree (clkbuf_*)"
    buffers     "Hold and repair buffers"
    other       "Everything else"
}
set power {}
set units {}
set macros {}
foreach name {idle halfload workload} {
    foreach line [split [string trim [read_file $work/$name.power]] \n] {
        switch -- [lindex $line 0] {
            run {
                lassign $line - - milliwatts macro_milliwatts parasitics annotated unannotated
                dict set power $name $milliwatts
                dict set macros $name $macro_milliwatts
            }
            unit {
                dict set units $name [lindex $line 2] [lindex $line 3]
            }
        }
    }
    if {![dict exists $power $name] || ![string is double -strict [dict get $power $name]]
        || [dict get $power $name] <= 0} {
        verdict 0 "no standard-cell power for the $name run"
    }
    if {$unannotated > 0.01 * ($annotated + $unannotated)} {
        verdict 0 "the $name run's activity reaches only $annotated of [expr {$annotated + $unannotated}] pins"
    }
    foreach {unit label} $labels {
        if {![dict exists $units $name $unit]} {
            verdict 0 "no $label row for the $name run"
        }
    }
    puts [format "power: %s: %.4f mW of standard cells, %.4f mW of macros apart, activity on %d of %d pins" $name \
        [dict get $power $name] [dict get $macros $name] $annotated [expr {$annotated + $unannotated}]]
}

# Tabulate the power by unit
set rule "[string repeat = 34] [string repeat = 10] [string repeat = 10] [string repeat = 10] [string repeat = 9]"
set rows [list $rule [format "%-34s %10s %10s %10s %9s" Cells "Idle (mW)" "Half (mW)" "Full (mW)" Half/Full] $rule]
foreach {unit label} [concat $labels [list rule {} total "Standard cells" macros "SRAM macros, left out"]] {
    if {$unit eq "rule"} {
        lappend rows $rule
        continue
    }
    set figures {}
    foreach name {idle halfload workload} {
        switch -- $unit {
            total {lappend figures [dict get $power $name]}
            macros {lappend figures [dict get $macros $name]}
            default {lappend figures [dict get $units $name $unit]}
        }
    }
    lassign $figures idle half full
    set share [expr {$full > 0 ? [format "%.0f%%" [expr {100.0 * $half / $full}]] : "-"}]
    lappend rows [format "%-34s %10.3f %10.3f %10.3f %9s" $label $idle $half $full $share]
}
lappend rows $rule
set table [open $work/power_units.rpt w]
foreach row $rows {
    puts $table $row
    puts "power: $row"
}
close $table
puts "power: table in $work/power_units.rpt, [expr {[clock seconds] - $started}] s in all"

# Hold idle and half load to their shares of full load
set idle_share [expr {100.0 * [dict get $power idle] / [dict get $power workload]}]
set half_share [expr {100.0 * [dict get $power halfload] / [dict get $power workload]}]
set passed [expr {$idle_share <= $idle_limit && $half_share <= $half_limit}]
verdict $passed [format "idle %.1f%% (limit %.0f%%) and half load %.1f%% (limit %.0f%%) of full load, %.2f / %.2f / %.2f mW, estimates on %s parasitics and typical-only SRAM pin loads" \
    $idle_share $idle_limit $half_share $half_limit [dict get $power idle] [dict get $power halfload] \
    [dict get $power workload] $parasitics]
