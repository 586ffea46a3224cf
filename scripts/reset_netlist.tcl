# Four-state reset simulation of the layout netlist

set check_name reset_netlist
set check_title "RESET NETLIST"
source [file join [file dirname [info script]] steps.tcl]

if {[llength $argv] != 1} {
    verdict 0 "usage: tclsh scripts/reset_netlist.tcl LAYOUT.def"
}
set layout [lindex $argv 0]
if {![file readable $layout]} {
    verdict 0 "missing file $layout"
}
if {![info exists env(FOUR_STATE_NETLIST_SIM)] || [string trim $env(FOUR_STATE_NETLIST_SIM)] eq ""} {
    verdict 0 "no four-state netlist simulator is set (FOUR_STATE_NETLIST_SIM, from tools/tools.mk)"
}
if {![info exists env(FLOW_HOME)]} {
    verdict 0 "FLOW_HOME is not set, so the kit's cell models cannot be found"
}
set work [expr {[info exists env(CHECK_WORK)] ? $env(CHECK_WORK) : "build/checks/reset_netlist"}]
file delete -force $work
file mkdir $work

# Write the netlist of the layout
set env(LAYOUT_DEF) $layout
set env(NETLIST) $work/netlist.v
run_logged $work/netlist.log openroad -exit scripts/layout_netlist.tcl

# Copy the kit's cell models once for each Vt flavour in the netlist
# The kit models only the RVT cells, and the flavours differ in timing alone.
set kit_models [lsort [glob -nocomplain $env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $kit_models] != 5} {
    verdict 0 "expected 5 cell model files of the kit, found [llength $kit_models]"
}
set output [open $work/cells.v w]
foreach flavour {L SL} {
    foreach model $kit_models {
        puts $output [regsub -all {_ASAP7_75t_R\M} [read_file $model] _ASAP7_75t_$flavour]
    }
}
close $output

# Fail on a cell of the netlist that no model defines
set defined {}
foreach {- name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_file $work/cells.v]] {
    dict set defined $name 1
}
set sram_models [sram_models]
foreach macro $sram_models {
    dict set defined [file rootname [file tail $macro]] 1
}
set missing {}
foreach {- name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s} [read_file $work/netlist.v]] {
    if {![dict exists $defined $name] && $name ni $missing} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    verdict 0 "no simulation model for [join $missing {, }]"
}
puts "reset_netlist: every cell of the netlist has a kit model or an SRAM model"

# Simulate the netlist from all-X through the minimum reset
# The simulator command takes the top module and then the sources.
set sources [concat scripts/reset_netlist_tb.sv $sram_models $work/cells.v $work/netlist.v]
set status [run_status $work/simulation.log {*}$env(FOUR_STATE_NETLIST_SIM) reset_netlist_tb {*}$sources]
set result [read_file $work/simulation.log]
foreach line [split $result \n] {
    if {[string match reset_netlist:* $line]} {
        puts $line
    }
}
if {[regexp -line {RESET NETLIST PASS: (.*)$} $result -> figure] && $status eq "0"} {
    verdict 1 "$figure, on the netlist of $layout"
}
if {[regexp -line {RESET NETLIST FAIL: (.*)$} $result -> figure]} {
    verdict 0 $figure
}
foreach line [lrange [split [string trimright $result] \n] end-9 end] {
    puts "    $line"
}
verdict 0 "the simulator could not run the netlist: it ended with status $status and no verdict, see $work/simulation.log"
