# Threshold voltage mix of a layout or netlist

set check_name vt_mix
set check_title "VT MIX"
source [file join [file dirname [info script]] steps.tcl]
set limit 35.0

if {[llength $argv] != 1} {
    verdict 0 "usage: tclsh scripts/vt_mix.tcl LAYOUT.def|NETLIST.v"
}
set design [lindex $argv 0]
set text [read_file $design]
puts "vt_mix: counting the cells of $design"

# List the masters of every instance
set masters {}
if {[string match *.def $design]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        verdict 0 "no COMPONENTS section in $design"
    }
    regexp {^\nCOMPONENTS (\d+) ;} [string range $text $start $start+40] -> declared
    foreach line [lrange [split [string range $text $start $end] \n] 2 end] {
        if {[regexp {^\s*- \S+ (\S+)} $line -> master]} {
            lappend masters $master
        } elseif {![regexp {^\s*\+} $line] && [string trim $line] ne ""} {
            verdict 0 "unparsed component line '$line'"
        }
    }
    if {[llength $masters] != $declared} {
        verdict 0 "read [llength $masters] components of the $declared that $design declares"
    }
} else {
    foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(} $text] {
        if {$master ni {module input output inout wire assign}} {
            lappend masters $master
        }
    }
    if {![llength $masters]} {
        verdict 0 "no instances found in $design"
    }
}

# Count logic cells by flavour, leaving out taps, fillers, decaps and macros
set counts {slvt 0 lvt 0 rvt 0 physical 0 macro 0}
foreach master $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr counts physical
    } elseif {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr counts lvt
    } elseif {[string match *_ASAP7_75t_R $master]} {
        dict incr counts rvt
    } elseif {[string match fakeram* $master]} {
        dict incr counts macro
    } else {
        verdict 0 "cell $master has no known flavour"
    }
}
dict with counts {
    set cells [expr {$slvt + $lvt + $rvt}]
    puts "vt_mix: $cells logic cells: $slvt SLVT, $lvt LVT, $rvt RVT; left out $physical physical cells and $macro macros"
}
if {!$cells} {
    verdict 0 "no logic cells in $design"
}
set share [expr {100.0 * [dict get $counts slvt] / $cells}]
verdict [expr {$share <= $limit}] [format "SLVT %.1f%% of %d cells (limit %.0f%%)" $share $cells $limit]
