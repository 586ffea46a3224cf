# Power of a layout for one bench run, by unit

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

# Find the macros by their LEF class
set macro_names {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getType] eq "BLOCK"} {
        dict set macro_names [$instance getName] 1
    }
}

# Add up each instance's power by unit
# Clock gates stay in their unit. Buffers that the flow added outside the units carry a plain name and a number.
set units {u_matvec u_scalar u_output u_prior u_ingress u_sequencer clock_tree buffers other}
set breakdown [dict create macros 0.0]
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

# Write the run's figures
set result [open $env(POWER_RESULT) w]
puts $result [list run $run $cells $macros $parasitics $annotated $unannotated]
foreach unit [concat $units macros] {
    puts $result [list unit $run $unit [dict get $breakdown $unit]]
}
close $result
