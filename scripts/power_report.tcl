# Power of a layout for one bench run, by unit and by macro

source flow/settings.tcl

# Read the layout at the typical corner, the only one that the SRAM views have
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty [string map {_SS_ _TT_} $lib]
}
read_def $env(LAYOUT_DEF)
read_sdc $func_sdc
if {$env(POWER_SPEF) ne ""} {
    read_spef $env(POWER_SPEF)
    set parasitics extracted
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement
}
set run $env(POWER_RUN)
puts "power_report: $run: $env(LAYOUT_DEF) with $parasitics parasitics"

# Annotate the run's activity
puts "power_report: $run: reading $env(POWER_SAIF)"
sta::redirect_string_begin
read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]
    || ![regexp -line {^saif\s+(\d+)$} $annotation -> annotated]} {
    puts "power_report: $run: no annotation counts"
    exit 1
}

# Find the macros by their LEF class
set macro_names {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getType] eq "BLOCK"} {
        dict set macro_names [$instance getName] [[$instance getMaster] getName]
    }
}
puts "power_report: $run: [dict size $macro_names] macros: [join [dict keys $macro_names] {, }]"

# List the pins that the trace annotated
sta::redirect_string_begin
report_activity_annotation -report_annotated
set listing [sta::redirect_string_end]
set traced {}
foreach {- pin} [regexp -all -inline -line {^ saif (\S+)$} $listing] {
    dict set traced $pin 1
}
unset listing

# Check the source of each macro input's activity
# The timer gives a clock pin with no gate in front of it the clock's own activity, whatever the trace says, so
# such a pin passes only where the trace shows the same activity.
set missing {}
set clock_pins {}
set checked 0
foreach {macro master} $macro_names {
    set groups {clk 0 ce_in 0 we_in 0 addr_in 0 wd_in 0}
    foreach pin [get_pins -of_objects [get_cells $macro]] {
        set pin_name [get_full_name $pin]
        if {![regexp {/(clk|ce_in|we_in|addr_in|wd_in)(\[\d+\])?$} $pin_name -> group]} {
            continue
        }
        dict incr groups $group
        incr checked
        set origin [lindex [get_property $pin activity] 2]
        if {![dict exists $traced $pin_name]} {
            lappend missing "$pin_name (not in the trace, $origin)"
        } elseif {$origin eq "clock" && $group eq "clk"} {
            dict set clock_pins $macro $pin
        } elseif {$origin ne "saif"} {
            lappend missing "$pin_name (in the trace, but the timer takes $origin activity)"
        }
    }
    foreach {group count} $groups {
        if {$count == 0} {
            lappend missing "$macro/$group (no such pin on $master)"
        }
    }
}

# Read each macro's clock and chip enable from the trace
set units_of_time {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set trace_pins {}
set macro ""
set channel [open $env(POWER_SAIF)]
while {[gets $channel line] >= 0} {
    if {[string first "(INSTANCE " $line] >= 0} {
        set macro ""
        if {[regexp {\(INSTANCE\s+(\S+)\s*$} $line -> name]
            && [dict exists $macro_names [string map {\\ {}} $name]]} {
            set macro [string map {\\ {}} $name]
        }
    } elseif {$macro ne ""} {
        if {[regexp {^\s*\((clk|ce_in)\s+\(T0 \d+\)\s*\(T1 (\d+)\).*\(TC (\d+)\)} $line -> pin high toggles]} {
            dict lappend trace_pins $macro/$pin [list $high $toggles]
        }
    } elseif {[regexp {^\(TIMESCALE\s*(\d+)\s*([a-z]+)\)} $line -> scale unit]
              && [dict exists $units_of_time $unit]} {
        set timescale [expr {$scale * [dict get $units_of_time $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> value]} {
        set duration $value
    }
}
close $channel
if {![info exists timescale] || ![info exists duration] || $duration <= 0} {
    puts "power_report: $run: no timescale or duration in $env(POWER_SAIF)"
    exit 1
}
set clock_period [[lindex [get_clocks clk] 0] period]
foreach macro [dict keys $macro_names] {
    foreach pin {clk ce_in} {
        if {![dict exists $trace_pins $macro/$pin] || [llength [dict get $trace_pins $macro/$pin]] != 1} {
            lappend missing "$macro/$pin (the trace has no single net for it)"
        }
    }
}

# Hold the clock's activity to the trace's where the timer takes the clock's own
dict for {macro pin} $clock_pins {
    if {![dict exists $trace_pins $macro/clk] || [llength [dict get $trace_pins $macro/clk]] != 1} continue
    lassign [get_property $pin activity] density duty
    lassign [lindex [dict get $trace_pins $macro/clk] 0] high toggles
    set trace_density [expr {$toggles / ($duration * $timescale)}]
    set trace_duty [expr {double($high) / $duration}]
    puts [format "power_report: %s: %s/clk timed as the clock, %.5g toggles/s at duty %.3f, traced %.5g at %.3f" \
        $run $macro $density $duty $trace_density $trace_duty]
    if {abs($trace_density - $density) > 0.01 * $density || abs($trace_duty - $duty) > 0.01} {
        lappend missing "$macro/clk (timed as the clock, which the trace does not show)"
    }
}

# Check that each macro's clock toggles twice in each cycle of its chip enable, and not otherwise
# A gate held open, or a clock pin left on the tree, clocks the macro without an access. Four toggles are allowed
# for the window's edges.
set clocking {}
foreach macro [dict keys $macro_names] {
    if {![dict exists $trace_pins $macro/clk] || [llength [dict get $trace_pins $macro/clk]] != 1
        || ![dict exists $trace_pins $macro/ce_in] || [llength [dict get $trace_pins $macro/ce_in]] != 1} continue
    set toggles [lindex [dict get $trace_pins $macro/clk] 0 1]
    set enabled [expr {[lindex [dict get $trace_pins $macro/ce_in] 0 0] * $timescale / $clock_period}]
    puts [format "power_report: %s: %s: %d clock toggles, chip enable high for %.1f cycles" $run $macro $toggles \
        $enabled]
    set match [expr {abs($toggles - 2.0 * $enabled) <= 4 + 0.005 * 2.0 * $enabled}]
    lappend clocking [list clocking $run $macro $toggles [format %.1f $enabled] $match]
}

# Name every pin that failed
foreach pin $missing {
    puts "power_report: $run: no activity from the trace on $pin"
}
if {[llength $missing] > 0} {
    puts "power_report: $run: macro pins without activity from the trace: [llength $missing] of $checked, first\
        [lindex $missing 0]"
    exit 1
}
puts "power_report: $run: the trace gives the activity of all $checked clock, enable, address and write-data pins\
    of the [dict size $macro_names] macros"

# Take the groups of the whole design
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $text
set rows {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
            internal switching leakage total]} {
        dict set rows $group $total
    }
}
set cells 0.0
foreach group {Sequential Combinational Clock Macro} {
    if {![dict exists $rows $group] || ![string is double -strict [dict get $rows $group]]} {
        puts "power_report: $run: no $group row in the power report"
        exit 1
    }
    if {$group ne "Macro"} {
        set cells [expr {$cells + 1000.0 * [dict get $rows $group]}]
    }
}
set macros [expr {1000.0 * [dict get $rows Macro]}]

# Add up each instance's power by unit
# Clock gates stay in their unit. Buffers that the flow added outside the units carry a plain name and a number.
set units {u_matvec u_scalar u_output u_prior u_ingress u_sequencer clock_tree buffers other}
set breakdown [dict create macros 0.0]
set macro_power {}
foreach unit $units {
    dict set breakdown $unit 0.0
}
set scene [sta::cmd_scene]
foreach instance [get_cells *] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
        continue
    }
    set name [get_full_name $instance]
    set milliwatts [expr {1000.0 * [lindex [sta::instance_power $instance $scene] 3]}]
    if {[dict exists $macro_names $name]} {
        set unit macros
        dict set macro_power $name $milliwatts
    } elseif {[string match clkbuf_* $name]} {
        set unit clock_tree
    } elseif {[lindex [split $name .] 0] in [lrange $units 0 5]} {
        set unit [lindex [split $name .] 0]
    } elseif {[regexp {^(hold|rebuffer)\d+$} $name]
              || ([regexp {^[a-z_]+\d+$} $name] && [regexp {^(BUF|INV|HB)} [$cell name]])} {
        set unit buffers
    } else {
        set unit other
    }
    dict set breakdown $unit [expr {[dict get $breakdown $unit] + $milliwatts}]
}

# Hold the sums of the instances to the design's groups
set sum 0.0
foreach unit $units {
    set sum [expr {$sum + [dict get $breakdown $unit]}]
}
puts [format "power_report: %s: standard cells %.4f mW (%.4f mW by instance), macros %.4f mW (%.4f mW by instance)" \
    $run $cells $sum $macros [dict get $breakdown macros]]
if {abs($sum - $cells) > 0.005 * $cells || abs([dict get $breakdown macros] - $macros) > 0.005 * $macros} {
    puts "power_report: $run: the instances do not add up to the design's standard-cell and macro power"
    exit 1
}
dict for {macro milliwatts} $macro_power {
    puts [format "power_report: %s: %s (%s) %.4f mW" $run $macro [dict get $macro_names $macro] $milliwatts]
}

# Write the run's figures
set result [open $env(POWER_RESULT) w]
puts $result [list run $run $cells $macros $parasitics $annotated $unannotated]
foreach unit $units {
    puts $result [list unit $run $unit [dict get $breakdown $unit]]
}
dict for {macro milliwatts} $macro_power {
    puts $result [list macro $run $macro [dict get $macro_names $macro] $milliwatts]
}
foreach line $clocking {
    puts $result $line
}
close $result
