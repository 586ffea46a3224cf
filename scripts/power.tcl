# Power of a layout from the bench's runs

set check_name power
set check_title POWER
source [file join [file dirname [info script]] steps.tcl]
set idle_limit 15.0
set half_limit 60.0
# Release 1.0 measured 12.35 mW at full load, and a later layout may add at most 2% to it
set cell_full_load_limit 12.60

if {[llength $argv] < 1 || [llength $argv] > 2} {
    verdict 0 "usage: tclsh scripts/power.tcl LAYOUT.def \[LAYOUT.spef\]"
}
lassign $argv layout spef
set bench [bench_file]
set sram_models [sram_models]
foreach input [concat $layout $spef $bench] {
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
bench_folder $work/bench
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
    -o cgeq_tb $bench $work/netlist.v $work/cells.v scripts/clock_gate_cell.sv {*}$sram_models \
    scripts/power_main.cpp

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
set macro_labels {
    u_gram_ram0             "Gram 0"
    u_gram_ram1             "Gram 1"
    u_mf_ram                "Matched filter"
    u_prior.u_prior_ram     "Priors"
    u_warm_ram              "Warm start"
    u_scalar.u_residual_ram "Residual"
}
set power {}
set units {}
set macros {}
set macro_power {}
set clocked {}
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
            macro {
                lassign $line - - instance master milliwatts
                set wrapper [join [lrange [split $instance .] 0 end-1] .]
                if {![dict exists $macro_labels $wrapper]} {
                    verdict 0 "the $name run has a macro $instance ($master) with no label"
                }
                if {![string is double -strict $milliwatts] || $milliwatts <= 0} {
                    verdict 0 "no power for macro $instance in the $name run"
                }
                if {[dict exists $macro_power $name $wrapper]} {
                    verdict 0 "the $name run has two macros under $wrapper"
                }
                dict set macro_power $name $wrapper $milliwatts
            }
            clocking {
                lassign $line - - instance toggles enabled match
                dict set clocked $name $instance [list $toggles $enabled $match]
            }
        }
    }
    if {![dict exists $power $name] || ![string is double -strict [dict get $power $name]]
        || [dict get $power $name] <= 0} {
        verdict 0 "no standard-cell power for the $name run"
    }
    if {![string is double -strict [dict get $macros $name]] || [dict get $macros $name] <= 0} {
        verdict 0 "no SRAM power for the $name run"
    }
    if {$unannotated > 0.01 * ($annotated + $unannotated)} {
        verdict 0 "the $name run's activity reaches only $annotated of [expr {$annotated + $unannotated}] pins"
    }
    foreach {unit label} $labels {
        if {![dict exists $units $name $unit]} {
            verdict 0 "no $label row for the $name run"
        }
    }
    set found [expr {[dict exists $macro_power $name] ? [dict size [dict get $macro_power $name]] : 0}]
    if {$found != [dict size $macro_labels]} {
        verdict 0 "the $name run has $found SRAM macros, not [dict size $macro_labels]"
    }
    set found [expr {[dict exists $clocked $name] ? [dict size [dict get $clocked $name]] : 0}]
    if {$found != [dict size $macro_labels]} {
        verdict 0 "the $name run counts the clock edges of $found SRAM macros, not [dict size $macro_labels]"
    }
    puts [format "power: %s: %.4f mW of standard cells and %.4f mW of SRAM macros, activity on %d of %d pins" \
        $name [dict get $power $name] [dict get $macros $name] $annotated [expr {$annotated + $unannotated}]]
}

# Add the macros to the standard cells
set block {}
foreach name {idle halfload workload} {
    dict set block $name [expr {[dict get $power $name] + [dict get $macros $name]}]
}

# Tabulate the power by unit and by macro
set rule "[string repeat = 36] [string repeat = 10] [string repeat = 10] [string repeat = 10] [string repeat = 9]"
set rows [list $rule [format "%-36s %10s %10s %10s %9s" Part "Idle (mW)" "Half (mW)" "Full (mW)" Half/Full] $rule]
set macro_rows {}
foreach {wrapper label} $macro_labels {
    lappend macro_rows macro:$wrapper "$label ($wrapper)"
}
foreach {row label} [concat $labels {rule {}} {cells "Standard cells"} {rule {}} $macro_rows {rule {}} \
        {macros "SRAM macros"} {rule {}} {block "Whole block"}] {
    if {$row eq "rule"} {
        lappend rows $rule
        continue
    }
    set figures {}
    foreach name {idle halfload workload} {
        switch -glob -- $row {
            cells {lappend figures [dict get $power $name]}
            macros {lappend figures [dict get $macros $name]}
            block {lappend figures [dict get $block $name]}
            macro:* {lappend figures [dict get $macro_power $name [string range $row 6 end]]}
            default {lappend figures [dict get $units $name $row]}
        }
    }
    lassign $figures idle half full
    set share [expr {$full > 0 ? [format "%.0f%%" [expr {100.0 * $half / $full}]] : "-"}]
    lappend rows [format "%-36s %10.3f %10.3f %10.3f %9s" $label $idle $half $full $share]
}
lappend rows $rule

# Judge the shares of full load and the standard cells' full load
set judged [list \
    "Standard cells, idle" [expr {100.0 * [dict get $power idle] / [dict get $power workload]}] $idle_limit % \
    "Standard cells, half load" [expr {100.0 * [dict get $power halfload] / [dict get $power workload]}] \
        $half_limit % \
    "Standard cells, full load" [dict get $power workload] $cell_full_load_limit mW \
    "Whole block, idle" [expr {100.0 * [dict get $block idle] / [dict get $block workload]}] $idle_limit % \
    "Whole block, half load" [expr {100.0 * [dict get $block halfload] / [dict get $block workload]}] \
        $half_limit %]
set rule "[string repeat = 36] [string repeat = 16] [string repeat = 10] [string repeat = 6]"
lappend rows "" $rule [format "%-36s %16s %10s %6s" Figure Measured Limit Result] $rule
set failed {}
set passed {}
foreach {figure value limit unit} $judged {
    if {$unit eq "%"} {
        set measured [format "%.1f%% of full" $value]
        set bound [format "%.0f%%" $limit]
    } else {
        set measured [format "%.2f mW" $value]
        set bound [format "%.2f mW" $limit]
    }
    set item "[string tolower [string map {", " " "} $figure]] $measured (limit $bound)"
    if {$value <= $limit} {
        lappend passed $item
        set result pass
    } else {
        lappend failed $item
        set result FAIL
    }
    lappend rows [format "%-36s %16s %10s %6s" $figure $measured $bound $result]
}
lappend rows $rule

# Hold each macro's clock to the cycles of its chip enable
dict for {name instances} $clocked {
    dict for {instance figures} $instances {
        lassign $figures toggles enabled match
        puts "power: $name: $instance: $toggles clock toggles for $enabled cycles of chip enable"
        if {!$match} {
            lappend failed "$instance clocked outside its accesses in the $name run ($toggles toggles for $enabled cycles\
                of chip enable)"
        }
    }
}

# Write the table
set table [open $work/power_units.rpt w]
foreach row $rows {
    puts $table $row
    puts "power: $row"
}
close $table
puts "power: table in $work/power_units.rpt, [expr {[clock seconds] - $started}] s in all"

# Pass only if every figure is within its limit
set summary [format "%.2f / %.2f / %.2f mW of standard cells and %.2f / %.2f / %.2f mW for the whole block,\
    estimates on %s parasitics and typical-only SRAM views" [dict get $power idle] [dict get $power halfload] \
    [dict get $power workload] [dict get $block idle] [dict get $block halfload] [dict get $block workload] \
    $parasitics]
if {[llength $failed] > 0} {
    verdict 0 "over the limit: [join $failed {, }]. Within it: [join $passed {, }]. $summary"
}
verdict 1 "[join $passed {, }]. $summary"
