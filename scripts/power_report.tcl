# Standard-cell power of a layout for each bench run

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
puts "power_report: $env(LAYOUT_DEF) with $parasitics parasitics"

# Annotate each run's activity and take the power of everything but the macros
set result [open $env(POWER_RESULT) w]
foreach {run saif} $env(POWER_RUNS) {
    puts "power_report: $run: reading $saif"
    sta::redirect_string_begin
    read_saif -scope $env(POWER_SCOPE) $saif
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    puts $annotation
    if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]
        || ![regexp -line {^saif\s+(\d+)$} $annotation -> annotated]} {
        puts "power_report: $run: no annotation counts"
        exit 1
    }
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    puts $text

    # Add up the groups of standard cells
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
    puts [format "power_report: %s: standard cells %.4f mW, macros %.4f mW left out" $run $cells \
        [expr {1000.0 * [dict get $rows Macro]}]]
    puts $result [list $run $cells $parasitics $annotated $unannotated]
}
close $result
