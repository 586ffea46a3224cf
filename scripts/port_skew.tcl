# Clock skew at the port registers of a layout

set check_name port_skew
set check_title "PORT SKEW"
source [file join [file dirname [info script]] steps.tcl]

# Judge the port flops against 25 ps, 5 ps inside the specification's bar, which the top's tree and extraction of
# the clock pin's wire may take up
set limit 25.0

if {[llength $argv] < 1 || [llength $argv] > 2} {
    verdict 0 "usage: tclsh scripts/port_skew.tcl LAYOUT.def \[LAYOUT.spef\]"
}
lassign $argv layout spef
foreach input [concat $layout $spef] {
    if {![file readable $input]} {
        verdict 0 "missing file $input"
    }
}
set work [expr {[info exists env(CHECK_WORK)] ? $env(CHECK_WORK) : "build/checks/port_skew"}]
file delete -force $work
file mkdir $work

# Time each corner in a session of its own, which keeps the other corner's Liberty out of the arrivals
set env(LAYOUT_DEF) $layout
set env(SKEW_SPEF) $spef
set figures {}
set passed 1
foreach corner {slow fast} {
    puts "port_skew: timing the $corner corner of $layout"
    set env(SKEW_CORNER) $corner
    set env(SKEW_RESULT) $work/$corner.txt
    set status [run_status $work/$corner.log openroad -exit scripts/port_skew_corner.tcl]
    set reason "$corner: no progress"
    foreach line [split [read_file $work/$corner.log] \n] {
        if {[string match port_skew:* $line]} {
            puts $line
            set reason [string range $line [string length "port_skew: "] end]
        }
    }
    if {$status ne "0"} {
        verdict 0 "$reason (openroad ended with status $status)"
    }
    set result [string trim [read_file $work/$corner.txt]]
    if {![regexp {^(\w+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) (\d+) (.+)$} $result -> name worst mean low high count parasitics]} {
        verdict 0 "unreadable result '$result' of the $corner corner"
    }
    if {abs($worst) > $limit} {
        set passed 0
    }
    lappend figures [format "%s %+.1f ps (mean insertion %.0f ps, %d port flops)" $corner $worst $mean $count]
}
verdict $passed "[join $figures {, }] from the mean, limit $limit ps, $parasitics"
