# Floorplan and scan check

set settings [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings.tcl"}]
source $settings
set failures 0

proc verdict {name ok {detail ""}} {
    puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc overlaps {box llx lly urx ury} {
    expr {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]}
}

# Hold the settings to the floorplan targets
puts "Checking $settings"
verdict settings/die [expr {$die_width == 222.75 && $die_height == 148.50 && $core_margin == 2.16}] \
    "$die_width x $die_height um, core margin $core_margin um"
verdict settings/keepout [expr {$keepout_width == 18.0 && $keepout_height == 24.0 && $keepout_layers eq {M1 M2 M3 M4}}] \
    "$keepout_width x $keepout_height um on $keepout_layers"
verdict settings/scan_chains [expr {$scan_chains == 8}] "$scan_chains chains"
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set ok 1
foreach range [list $signal_layers $clock_layers] {
    foreach layer $range {
        if {[lsearch $layer_order $layer] < 0 || [lsearch $layer_order $layer] > 6} {
            set ok 0
        }
    }
}
verdict settings/routing_layers $ok "signals $signal_layers, clock $clock_layers"
foreach {west east} {matched_filter priors residual warm_start gram_0 gram_1} {
    set west_entry [dict get $macros $west]
    set east_entry [dict get $macros $east]
    set ok [expr {[dict get $west_entry orient] eq "MY" && [dict get $east_entry orient] eq "R0" \
        && [dict get $west_entry x] < [dict get $east_entry x]}]
    verdict settings/facing/$west/$east $ok "[dict get $west_entry orient] west of [dict get $east_entry orient]"
}

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set unit [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $unit}]
set height [expr {[$die dy] / $unit}]
puts "Checking $env(CHECK_DEF)"
verdict outline/die [expr {abs($width - 222.75) < 1e-3 && abs($height - 148.50) < 1e-3}] \
    [format "%.3f x %.3f um" $width $height]
verdict outline/aspect [expr {abs($width / $height - 1.5) < 1e-6}] [format "%.4f:1" [expr {$width / $height}]]
set margins [list [expr {([$core xMin] - [$die xMin]) / $unit}] [expr {([$core yMin] - [$die yMin]) / $unit}] \
    [expr {([$die xMax] - [$core xMax]) / $unit}] [expr {([$die yMax] - [$core yMax]) / $unit}]]
set ok 1
foreach margin $margins {
    if {abs($margin - 2.16) > 1e-3} {
        set ok 0
    }
}
verdict outline/core_margin $ok "margins $margins um"

# Measure the utilization on the synthesized netlist, every flop at the scan flop's area
set scan_master [$db findMaster $scan_flop_area_master]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $unit / $unit}]
set area 0.0
set netlist [open $env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\w+)\s+\\?[^\s(]+\s*\($} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} continue
    if {[string match DFFHQN* $name]} {
        set area [expr {$area + $scan_area}]
    } else {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    }
}
close $netlist
set keepout [list [expr {$width - $keepout_width}] [expr {$height - $keepout_height}] $width $height]
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
set keepout_in_core [expr {(min($keepout_urx, [$core xMax] / $unit) - max($keepout_llx, [$core xMin] / $unit)) \
    * (min($keepout_ury, [$core yMax] / $unit) - max($keepout_lly, [$core yMin] / $unit))}]
set free_core [expr {[$core dx] * [$core dy] / $unit / $unit - $keepout_in_core}]
set measured [expr {100.0 * $area / $free_core}]
puts [format "info  utilization                  %.2f%% (%.1f um2 of cells and macros over %.1f um2)" \
    $measured $area $free_core]

# Keep the keep-out clear of cells and of shapes on the lower layers
set k_llx [expr {round($keepout_llx * $unit)}]
set k_lly [expr {round($keepout_lly * $unit)}]
set k_urx [expr {round($keepout_urx * $unit)}]
set k_ury [expr {round($keepout_ury * $unit)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $k_llx $k_lly $k_urx $k_ury]} {
        lappend intruders [$inst getName]
    }
}
verdict keepout/instances [expr {![llength $intruders]}] "[llength $intruders] inside [lrange $intruders 0 4]"
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $k_llx && [$box yMin] <= $k_lly && [$box xMax] >= $k_urx && [$box yMax] >= $k_ury} {
        set blocked 1
    }
}
verdict keepout/placement_blockage $blocked
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $k_llx && [$box yMin] <= $k_lly && [$box xMax] >= $k_urx && [$box yMax] >= $k_ury} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer $keepout_layers {
    if {$layer ni $covered} {
        lappend missing $layer
    }
}
verdict keepout/routing_blockages [expr {![llength $missing]}] "missing on: $missing"
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $keepout_layers && [overlaps $box $k_llx $k_lly $k_urx $k_ury]} {
                    incr shapes
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $keepout_layers && [overlaps $box $k_llx $k_lly $k_urx $k_ury]} {
                incr shapes
            }
        }
    }
}
verdict keepout/lower_layer_shapes [expr {!$shapes}] "$shapes shapes on $keepout_layers"

# Check each macro's place, orientation and clearance
foreach {role entry} $macros {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [dict get $entry master] && [string match [dict get $entry pattern] [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict macro/$role 0 "[llength $found] instances match [dict get $entry pattern]"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set reach [expr {round($macro_pin_grid * $unit)}]
    set flush [expr {[$box xMin] - [$core xMin] <= $reach || [$box yMin] - [$core yMin] <= $reach \
        || [$core xMax] - [$box xMax] <= $reach || [$core yMax] - [$box yMax] <= $reach}]
    set gap_x [expr {max(0, max($k_llx - [$box xMax], [$box xMin] - $k_urx))}]
    set gap_y [expr {max(0, max($k_lly - [$box yMax], [$box yMin] - $k_ury))}]
    set clearance [expr {hypot($gap_x, $gap_y) / $unit}]
    set ok [expr {$orient eq [dict get $entry orient] && $orient in {R0 MY} && $flush && $clearance >= $macro_keepout_clearance}]
    verdict macro/$role $ok [format "%s at %.2f %.2f, flush %d, %.1f um from the keep-out" \
        $orient [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] $flush $clearance]
}

# Check each port's edge and layer
set matched_filter_top 0
set gram_left [$die xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match [dict get $macros matched_filter pattern] [$inst getName]]} {
        set matched_filter_top [[$inst getBBox] yMax]
    }
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set gram_left [expr {min($gram_left, [[$inst getBBox] xMin])}]
    }
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr ports
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west [expr {[$box xMin] == [$die xMin]}]
    set east [expr {[$box xMax] == [$die xMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    set north [expr {[$box yMax] == [$die yMax]}]
    if {[string match gram_* $name]} {
        set ok [expr {$west && $y > $matched_filter_top}]
    } elseif {[string match prior_* $name]} {
        set ok [expr {$north && $x < $gram_left}]
    } elseif {[string match dmap_* $name]} {
        set ok [expr {$east && $y < $k_lly}]
    } else {
        set ok $south
    }
    if {[lsearch $layer_order $layer] > 6} {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced "$name on $layer at [expr {$x / $unit}] [expr {$y / $unit}]"
    }
}
verdict pins/sides [expr {![llength $misplaced]}] "$ports ports, [llength $misplaced] off their edge [lrange $misplaced 0 3]"

# Trace the scan chains and the scan enable through buffers
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
        return buffer
    }
    if {[string match INV* $master] || [string match CKINV* $master]} {
        return inverter
    }
    return ""
}

# Readers of a net through buffers and inverter pairs, as {kind name object}; readers behind an odd number of
# inverters are left out.
proc readers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind ne ""} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[readers [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
                }
            }
        } elseif {!$inverted} {
            lappend found [list pin [[$iterm getMTerm] getName] $inst]
        }
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName] $bterm]
        }
    }
    return $found
}

set flops {}
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Leave out the spare cells, whose scan pins stay tied low until a metal change uses them
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        if {[string match SDFH* $master]} {
            incr spare_flops
        }
    } elseif {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
    } elseif {[string match DFF* $master]} {
        incr plain
    }
}
verdict scan/every_flop [expr {!$plain && [dict size $flops]}] \
    "[dict size $flops] scan flops, $plain plain flops, $spare_flops spare flops left out"
set chains 0
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set input [$block findBTerm "scan_in\[$k\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set length 0
    set ended 0
    while {$length <= [dict size $flops]} {
        set next {}
        foreach reader [readers $net] {
            lassign $reader kind name object
            if {$kind eq "port" && $name eq "scan_out\[$k\]"} {
                set ended 1
            } elseif {$kind eq "pin" && $name eq "SI"} {
                lappend next $object
            }
        }
        if {$ended || [llength $next] != 1} break
        set flop [lindex $next 0]
        if {![dict exists $flops [$flop getName]] || [dict get $flops [$flop getName]]} break
        dict set flops [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    lappend lengths $length
    if {$ended} {
        incr chains
    }
}
set unchained 0
dict for {name seen} $flops {
    if {!$seen} {
        incr unchained
    }
}
verdict scan/chains [expr {$chains == $scan_chains && !$unchained}] "$chains whole chains of lengths $lengths, $unchained flops off them"
set enabled 0
set scan_port [$block findBTerm scan_en]
if {$scan_port ne "NULL" && [$scan_port getNet] ne "NULL"} {
    foreach reader [readers [$scan_port getNet]] {
        if {[lindex $reader 0] eq "pin" && [lindex $reader 1] eq "SE"} {
            incr enabled
        }
    }
}
set test_pins 0
foreach inst [$block getInsts] {
    # Spare cells hold SE low, so they are left out
    if {[string match "${spare_prefix}*" [$inst getName]]} continue
    if {[$inst findITerm SE] ne "NULL"} {
        incr test_pins
    }
}
verdict scan/enable [expr {$enabled == $test_pins}] "$enabled of $test_pins test pins on scan_en"

# Keep signal wires on the signal layers
set def [open $env(CHECK_DEF)]
set text [read $def]
close $def
set nets_section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set high [regexp -all {(?:ROUTED|NEW) M[89] } $nets_section]
set supply_layers {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict routing/signal_layers [expr {!$high}] "$high signal shapes above M7"
verdict routing/supply_pins [expr {$supply_layers eq {M9}}] "supply pins on $supply_layers"

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures failed"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
