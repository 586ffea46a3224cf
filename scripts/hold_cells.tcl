# Hold cells of a layout

set check_name hold_cells
set check_title "HOLD CELLS"
source [file join [file dirname [info script]] steps.tcl]

if {[llength $argv] < 3} {
    verdict 0 "usage: tclsh scripts/hold_cells.tcl LAYOUT.def AREA_LIMIT_UM2 CELL.lef..."
}
set lefs [lassign $argv layout limit]
if {![string is double -strict $limit]} {
    verdict 0 "area limit '$limit' is not a number"
}
foreach input [concat $layout $lefs] {
    if {![file readable $input]} {
        verdict 0 "missing file $input"
    }
}

# Read each master's size from the LEFs
set areas {}
foreach lef $lefs {
    set master ""
    foreach line [split [read_file $lef] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
        if {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set areas $master [expr {$width * $height}]
            set master ""
        }
    }
}
puts "hold_cells: [dict size $areas] masters read from [llength $lefs] LEFs"

# Count the cells that hold repair inserted
# Hold repair names every cell it inserts hold followed by a number, and no other stage uses that name.
set text [read_file $layout]
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
    verdict 0 "no COMPONENTS section in $layout"
}
set counts {}
set total 0
set area 0.0
foreach line [lrange [split [string range $text $start $end] \n] 2 end] {
    if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
        if {![regexp {^hold\d+$} $name]} continue
        if {![dict exists $areas $master]} {
            verdict 0 "hold cell $name is a $master, which no LEF gives"
        }
        dict incr counts $master
        incr total
        set area [expr {$area + [dict get $areas $master]}]
    } elseif {![regexp {^\s*\+} $line] && [string trim $line] ne ""} {
        verdict 0 "unparsed component line '$line'"
    }
}
if {!$total} {
    verdict 0 "no hold cells found in $layout"
}

# Report the count and area of each master
foreach master [lsort [dict keys $counts]] {
    set count [dict get $counts $master]
    puts [format "hold_cells: %-22s %6d cells %9.1f um2" $master $count [expr {$count * [dict get $areas $master]}]]
}
verdict [expr {$area <= $limit}] [format "%d hold cells, %.1f um2, limit %.1f um2" $total $area $limit]
