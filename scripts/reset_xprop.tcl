# Four-state reset simulation of the RTL

set check_name reset_xprop
set check_title "RESET XPROP"
source [file join [file dirname [info script]] steps.tcl]

if {![llength $argv]} {
    verdict 0 "usage: tclsh scripts/reset_xprop.tcl RTL_FILES"
}
if {![info exists env(FOUR_STATE_SIM)] || [string trim $env(FOUR_STATE_SIM)] eq ""} {
    verdict 0 "no four-state simulator is set (FOUR_STATE_SIM, from tools/tools.mk)"
}
foreach source $argv {
    if {![file readable $source]} {
        verdict 0 "missing source $source"
    }
}
set work [expr {[info exists env(CHECK_WORK)] ? $env(CHECK_WORK) : "build/checks/reset_xprop"}]
file delete -force $work
file mkdir $work

# Simulate the RTL from all-X through the minimum reset
# The simulator command takes the top module and then the sources.
set sources [concat $argv [sram_models] scripts/clock_gate_cell.sv scripts/reset_xprop_tb.sv]
puts "reset_xprop: [llength $sources] sources, all registers unknown at the start"
set status [run_status $work/simulation.log {*}$env(FOUR_STATE_SIM) reset_xprop_tb {*}$sources]
set result [read_file $work/simulation.log]
foreach line [split $result \n] {
    if {[string match reset_xprop:* $line]} {
        puts $line
    }
}
if {[regexp -line {RESET XPROP PASS: (.*)$} $result -> figure] && $status eq "0"} {
    verdict 1 $figure
}
if {[regexp -line {RESET XPROP FAIL: (.*)$} $result -> figure]} {
    verdict 0 $figure
}
verdict 0 "the simulation ended with status $status and no verdict"
