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

# Area of the union of rectangles within a window, in database units
proc area_within {rects window} {
    lassign $window wx1 wy1 wx2 wy2
    set clipped {}
    set xs [list $wx1 $wx2]
    set ys [list $wy1 $wy2]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set x1 [expr {max($x1, $wx1)}]
        set y1 [expr {max($y1, $wy1)}]
        set x2 [expr {min($x2, $wx2)}]
        set y2 [expr {min($y2, $wy2)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend clipped [list $x1 $y1 $x2 $y2]
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach rect $clipped {
                lassign $rect x1 y1 x2 y2
                if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Read the abstract back
read_lef [expr {[info exists env(CHECK_TECH_LEF)] ? $env(CHECK_TECH_LEF) : $tech_lef}]
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL  abstract               no macro $design in $lef_file"
    exit 1
}
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
puts "Checking $lef_file with [file tail [expr {[info exists env(CHECK_TECH_LEF)] ? $env(CHECK_TECH_LEF) : $tech_lef}]]"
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
# On M1 to M4 the obstructions must cover the die but for the keep-out and leave the keep-out open, and above M4
# they must cover the whole die. The footprint comes from the overlap shapes, which only a technology with an
# overlap layer keeps.
set die [list 0 0 $width $height]
set keepout [list $keepout_llx $keepout_lly $width $height]
set shapes [dict create]
set supply_covered 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach pin $supply_boxes {
        if {[[$pin getTechLayer] getName] eq $layer && [$box xMin] < [$pin xMax] && [$pin xMin] < [$box xMax] \
            && [$box yMin] < [$pin yMax] && [$pin yMin] < [$box yMax]} {
            incr supply_covered
        }
    }
}
set die_area [area_within [list $die] $die]
set keepout_area [area_within [list $keepout] $keepout]
set routing_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend routing_layers $layer
    if {$layer eq [lindex $signal_layers end]} break
}
set short {}
set obstructed {}
foreach layer $routing_layers {
    set rects [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
    set covered [area_within $rects $die]
    set in_keepout [area_within $rects $keepout]
    if {$layer in $keepout_layers} {
        if {$covered - $in_keepout < $die_area - $keepout_area} {
            lappend short $layer
        }
        if {$in_keepout > 0} {
            lappend obstructed $layer
        }
    } elseif {$covered < $die_area} {
        lappend short $layer
    }
}
set obstruction_layers [lmap layer [lsort [dict keys $shapes]] {
    if {[[[ord::get_db_tech] findLayer $layer] getType] eq "OVERLAP"} continue
    set layer
}]
verdict obstruction/routing [expr {![llength $short]}] "over the die on $obstruction_layers, the keep-out\
    excepted on $keepout_layers[expr {[llength $short] ? ", not covered on $short" : ""}]"
verdict obstruction/keepout [expr {![llength $obstructed]}] "$keepout_width x $keepout_height um\
    [expr {[llength $obstructed] ? "obstructed on $obstructed" : "open on $keepout_layers"}]"
verdict obstruction/supply [expr {$supply_covered == 0}] "$supply_covered supply pin shapes under an obstruction"

# Check the footprint against the keep-out
set overlap_layer ""
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "OVERLAP"} {
        set overlap_layer [$layer getName]
    }
}
if {$overlap_layer eq ""} {
    puts "note  footprint                not judged in this session: the technology has no overlap layer"
} else {
    set rects [expr {[dict exists $shapes $overlap_layer] ? [dict get $shapes $overlap_layer] : {}}]
    set inside [area_within $rects $die]
    set in_keepout [area_within $rects $keepout]
    set ok [expr {[llength $rects] && $inside == $die_area - $keepout_area && $in_keepout == 0 \
        && [area_within $rects [list -1e9 -1e9 1e9 1e9]] == $inside}]
    verdict footprint/keepout $ok [format "%d overlap shapes, %.1f um2 of the die, %.1f um2 of the keep-out" \
        [llength $rects] [expr {$inside / $unit / $unit}] [expr {$in_keepout / $unit / $unit}]]
}

if {$failures} {
    puts "Abstract check: $failures failed"
    exit 1
}
puts "Abstract check: all passed"
