# Constraint, macro and supply checks

source flow/load.tcl
set stage $env(CHECK_STAGE)
set mode $env(CHECK_MODE)
read_libraries
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Read the mode's constraints and keep what they warn of
# tee runs a single command word, so each check is wrapped in a proc.
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
proc read_mode {} {
    read_sdc $::sdc
}
tee -variable sdc_text read_mode
foreach line [split $sdc_text \n] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        lappend failures "constraints: $line"
    }
}

# Look for unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
    check_setup -verbose
}
tee -variable setup_text check_constraints

# Pass the spare flops' clock pins, which are tied low on purpose, and nothing else
# A clock pin passes only if it belongs to a spare cell and its net is driven by a tie cell of the spare cells.
proc tied_spare_clock {pin_name} {
    if {![regexp "^${::spare_prefix}\\S+/CLK$" $pin_name]} {
        return 0
    }
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
            return [expr {[string match "${::spare_prefix}*" [$inst getName]] \
                && [[$inst getMaster] getName] eq $::spare_tie && ![llength [$net getBTerms]]}]
        }
    }
    return 0
}
set spare_clocks 0
set unclocked_count -1
set setup_lines {}
foreach line [split [string trim $setup_text] \n] {
    if {$line eq ""} continue
    if {[tied_spare_clock [string trim $line]]} {
        incr spare_clocks
    } elseif {[regexp {There are (\d+) unclocked register/latch pins} $line -> unclocked_count]} {
        lappend setup_lines $line
    } else {
        lappend failures "check_setup: $line"
    }
}
foreach line $setup_lines {
    if {$unclocked_count != $spare_clocks} {
        lappend failures "check_setup: $line"
    }
}
puts "Checks: $spare_clocks clock pins of spare flops are tied low"

# Check that each macro is placed, fixed, legal and apart from the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# Check that every supply pin is on its net and the grid is whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Before legalization the cells sit off the rails, so only the grid itself is checked then.
set grid_scope [expr {$env(CHECK_CELLS) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
        lappend failures "grid $net: $message"
    }
}

# Report
foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "CHECKS FAIL: [llength $failures] faults in $stage, mode $mode"
    exit 1
}
puts "CHECKS PASS: $stage, mode $mode"
