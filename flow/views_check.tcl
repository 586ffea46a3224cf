# Abstract check

source [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings.tcl"}]
set lef_file $env(CHECK_LEF)
set failures 0

proc verdict {name ok {detail ""}} {
    puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc covers {box llx lly urx ury} {
    expr {[$box xMin] <= $llx && [$box yMin] <= $lly && [$box xMax] >= $urx && [$box yMax] >= $ury}
}

# Read the abstract back
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL  abstract               no macro $design in $lef_file"
    exit 1
}
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
puts "Checking $lef_file"
verdict abstract/size [expr {abs($width / $unit - $die_width) < 1e-3 && abs($height / $unit - $die_height) < 1e-3}] \
    [format "%.3f x %.3f um" [expr {$width / $unit}] [expr {$height / $unit}]]

# Count the signal pins by edge and layer
# Each port must stand on its interface's edge, on the horizontal pin layer at the west and east edges and on the
# vertical one at the north and south edges.
set keepout_llx [expr {round(($die_width - $keepout_width) * $unit)}]
set keepout_lly [expr {round(($die_height - $keepout_height) * $unit)}]
set counts [dict create]
set misplaced {}
set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$mterm getName]
    set expected south
    dict for {group entry} $pin_groups {
        foreach pattern [dict get $entry ports] {
            if {[string match $pattern $name]} {
                set expected [dict get $entry edge]
            }
        }
    }
    set expected_layer [expr {$expected in {west east} ? $pin_hor_layer : $pin_ver_layer}]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
        lappend misplaced "$name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set edge inside
    if {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == $width} {
        set edge east
    } elseif {[$box yMin] == 0} {
        set edge south
    } elseif {[$box yMax] == $height} {
        set edge north
    }
    dict incr counts "$edge $layer"
    if {$edge ne $expected || $layer ne $expected_layer} {
        lappend misplaced "$name on $edge $layer"
    } elseif {[$box xMax] > $keepout_llx && [$box yMax] > $keepout_lly} {
        lappend misplaced "$name in the keep-out"
    }
}
set summary [lmap key [lsort [dict keys $counts]] {format "%s %d" $key [dict get $counts $key]}]
verdict pins/edges [expr {![llength $misplaced]}] \
    "$signal_pins pins: [join [concat $summary [lrange $misplaced 0 4]] {, }]"

# Check the supply pins on the top straps
set supply_layer M9
set expected_straps [expr {int(($die_width - 2 * $core_margin) / $strap_pitch)}]
set core_height [expr {$height - 2 * $core_margin * $unit}]
set supply_boxes {}
foreach net {VDD VSS} type {POWER GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        verdict supply/$net 0 "no pin"
        continue
    }
    set layers [dict create]
    set off_size 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
            lappend supply_boxes $box
            if {abs([$box getDX] / $unit - $strap_width) > 1e-3 || [$box getDY] < 0.95 * $core_height} {
                incr off_size
            }
        }
    }
    set straps [expr {[dict exists $layers $supply_layer] ? [dict get $layers $supply_layer] : 0}]
    set ok [expr {[$mterm getSigType] eq $type && [dict size $layers] == 1 && $straps >= $expected_straps && !$off_size}]
    verdict supply/$net $ok "[$mterm getSigType], shapes by layer: $layers, $off_size off the strap size,\
        $expected_straps straps expected"
}

# Check the obstructions over the die, the keep-out and the supply pins
set die_layers {}
set keepout_layers_found {}
set supply_covered 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[covers $box 0 0 $width $height]} {
        lappend die_layers $layer
    }
    if {[covers $box $keepout_llx $keepout_lly $width $height]} {
        lappend keepout_layers_found $layer
    }
    foreach pin $supply_boxes {
        if {[[$pin getTechLayer] getName] eq $layer && [$box xMin] < [$pin xMax] && [$pin xMin] < [$box xMax] \
            && [$box yMin] < [$pin yMax] && [$pin yMin] < [$box yMax]} {
            incr supply_covered
        }
    }
}
set routing_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend routing_layers $layer
    if {$layer eq [lindex $signal_layers end]} break
}
set missing [lmap layer $routing_layers {if {$layer ni $die_layers} {set layer} else continue}]
verdict obstruction/routing [expr {![llength $missing]}] \
    "over the die on [lsort -unique $die_layers][expr {[llength $missing] ? ", missing $missing" : ""}]"
set missing [lmap layer $keepout_layers {if {$layer ni $keepout_layers_found} {set layer} else continue}]
verdict obstruction/keepout [expr {![llength $missing]}] "$keepout_width x $keepout_height um covered on\
    [lsort -unique $keepout_layers_found][expr {[llength $missing] ? ", missing $missing" : ""}]"
verdict obstruction/supply [expr {$supply_covered == 0}] "$supply_covered supply pin shapes under an obstruction"

if {$failures} {
    puts "Abstract check: $failures failed"
    exit 1
}
puts "Abstract check: all passed"
