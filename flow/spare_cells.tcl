# Spare cells
# Groups of unused cells on a lattice over the standard-cell area, so that a later functional change can be made
# in metal only. The plan gives the pattern, the mix and the reasons (Damavand-CGEQ specification, section Spare
# cells). Each group's inputs are tied low, its outputs stay open, and its cells are fixed and kept from repair.

source flow/load.tcl
read_checkpoint 5_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {round($value * $::dbu)}
}

proc to_um {value} {
    expr {double($value) / $::dbu}
}

# Areas that no group may touch: the macros with their halo, the placement blockages (the keep-out), and a band
# along the core's edges where the port registers and buffers stand
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [um $macro_halo]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set band [um $spare_port_band]
set inner [list [expr {[$core xMin] + $band}] [expr {[$core yMin] + $band}] \
    [expr {[$core xMax] - $band}] [expr {[$core yMax] - $band}]]

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Masters of a group, widest first, dealt into two rows
set group_cells {}
foreach {cell count} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spare cells: no master $cell"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend group_cells [list $cell $i $master [$master getWidth]]
    }
}
set tie_master [$db findMaster $spare_tie]
set inputs 0
foreach entry $group_cells {
    foreach mterm [[lindex $entry 2] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs
        }
    }
}
set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set i 0} {$i < $ties} {incr i} {
    lappend group_cells [list tie $i $tie_master [$tie_master getWidth]]
}
set group_cells [lsort -integer -decreasing -index 3 $group_cells]
set row_width {0 0}
set layout {}
foreach entry $group_cells {
    set r [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
    lappend layout [list {*}$entry $r [lindex $row_width $r]]
    lset row_width $r [expr {[lindex $row_width $r] + [lindex $entry 3]}]
}
set group_width [expr {max([lindex $row_width 0], [lindex $row_width 1])}]
set group_height [expr {2 * $row_height}]

# A footprint fits where it lies, with its clearance, inside the inner core and clear of every blocked area, on two
# rows. The clearance leaves room for legalization, which can move a cell a site or a row.
proc fits {x y} {
    set clear [um $::spare_clearance]
    set llx [expr {$x - $clear}]
    set lly [expr {$y - $clear}]
    set urx [expr {$x + $::group_width + $clear}]
    set ury [expr {$y + $::group_height + $clear}]
    lassign $::inner ix0 iy0 ix1 iy1
    if {$llx < $ix0 || $lly < $iy0 || $urx > $ix1 || $ury > $iy1} {
        return 0
    }
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$llx < $bx1 && $urx > $bx0 && $lly < $by1 && $ury > $by0} {
            return 0
        }
    }
    foreach row_y [list $y [expr {$y + $::row_height}]] {
        if {![dict exists $::rows $row_y]} {
            return 0
        }
        set covered 0
        foreach span [dict get $::rows $row_y] {
            if {$x >= [lindex $span 0] && $x + $::group_width <= [lindex $span 1]} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}

# Snap a point to the row and site grid, with the footprint centred on it
proc snap {x y} {
    set x [expr {$x - $::group_width / 2}]
    set x [expr {[$::core xMin] + round(double($x - [$::core xMin]) / $::site_width) * $::site_width}]
    set y [expr {$y - $::row_height}]
    set y [expr {[lindex $::row_ys 0] + round(double($y - [lindex $::row_ys 0]) / $::row_height) * $::row_height}]
    list $x $y
}

# The nearest fitting footprint to a lattice point, searched outward in Manhattan distance
proc nearest_fit {px py} {
    set step [um $::spare_search_step]
    set limit [expr {int(ceil($::spare_search / $::spare_search_step))}]
    for {set d 0} {$d <= $limit} {incr d} {
        for {set i [expr {-$d}]} {$i <= $d} {incr i} {
            set j [expr {$d - abs($i)}]
            foreach sign [expr {$j ? {1 -1} : {1}}] {
                lassign [snap [expr {$px + $i * $step}] [expr {$py + $sign * $j * $step}]] x y
                if {[fits $x $y]} {
                    return [list $x $y]
                }
            }
        }
    }
    return {}
}

# Cut the core into equal tiles no larger than the pitch, with a lattice point at each tile's centre
set core_width [to_um [expr {[$core xMax] - [$core xMin]}]]
set core_height [to_um [expr {[$core yMax] - [$core yMin]}]]
set columns [expr {int(ceil($core_width / [lindex $spare_pitch 0]))}]
set lattice_rows [expr {int(ceil($core_height / [lindex $spare_pitch 1]))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $lattice_rows}]
set offset_x [expr {$pitch_x / 2}]
set offset_y [expr {$pitch_y / 2}]
set sites {}
set dropped 0
set merged 0
for {set r 0} {$r < $lattice_rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
        set px [expr {[$core xMin] + [um [expr {$offset_x + $c * $pitch_x}]]}]
        set py [expr {[$core yMin] + [um [expr {$offset_y + $r * $pitch_y}]]}]
        set fit [nearest_fit $px $py]
        if {![llength $fit]} {
            incr dropped
            continue
        }
        # A point pushed onto a neighbour's place is left out
        lassign $fit x y
        set near 0
        foreach other $sites {
            if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) < [um [expr {$pitch_y / 2}]]} {
                set near 1
            }
        }
        if {$near} {
            incr merged
            continue
        }
        lappend sites $fit
    }
}
puts [format "Spare cells: lattice %d x %d at %.2f x %.2f um (free-core reach %.2f um), %d groups, %d points without a site, %d merged" \
    $columns $lattice_rows $pitch_x $pitch_y [expr {($pitch_x + $pitch_y) / 2}] [llength $sites] $dropped $merged]

# Centres of the standard cells, and the one farthest from every planned group
set cell_centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    lappend cell_centres [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc farthest_cell {sites} {
    set centres [lmap site $sites {list [expr {[lindex $site 0] + $::group_width / 2}] \
        [expr {[lindex $site 1] + $::group_height / 2}]}]
    set worst {"" 0 0 -1}
    foreach cell $::cell_centres {
        lassign $cell name cx cy
        set best 1e12
        foreach centre $centres {
            set d [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
            if {$d < $best} {
                set best $d
            }
        }
        if {$best > [lindex $worst 3]} {
            set worst [list $name $cx $cy $best]
        }
    }
    return $worst
}

# Where the moves around the macros left a cell farther than the planning reach from every group, a group goes to
# the nearest site to that cell. The planning reach leaves room for the spread of a group's cells and for cells that
# later stages add.
set added 0
while 1 {
    lassign [farthest_cell $sites] name cx cy distance
    if {$distance <= [um $spare_plan_reach]} break
    set fit [nearest_fit $cx $cy]
    if {![llength $fit] || $added >= 20} {
        error "spare cells: no site for a group near $name, [to_um $distance] um from the nearest group"
    }
    lappend sites $fit
    incr added
    puts [format "Spare cells: group added near %s, which was %.1f um from the nearest group" $name [to_um $distance]]
}

# Create each group: its cells on two rows, its tie cells, and the ties on every input
set spares {}
set group 0
foreach site $sites {
    lassign $site x y
    set name [format "%sg%02d" $spare_prefix $group]
    set tie_nets {}
    foreach entry $layout {
        lassign $entry cell index master width r offset
        set inst_name [format "%s_%s_%d" $name [string tolower $cell] $index]
        set inst [odb::dbInst_create $block $master $inst_name]
        set row_y [expr {$y + $r * $row_height}]
        set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset}] $row_y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        if {$cell eq "tie"} {
            set net [odb::dbNet_create $block "${inst_name}_low"]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                }
            }
            lappend tie_nets $net
        }
    }
    # Deal the inputs to the tie nets in turn, at most spare_tie_fanout each
    set k 0
    foreach inst $spares {
        if {![string match "${name}_*" [$inst getName]] || [[$inst getMaster] getName] eq $spare_tie} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            $iterm connect [lindex $tie_nets [expr {$k / $spare_tie_fanout}]]
            incr k
        }
    }
    incr group
}
foreach net [$block getNets] {
    if {[string match "${spare_prefix}*" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_connect

# Legalize around the groups, then fix them (FIRM is DEF FIXED) and keep repair, resizing and hold fixing off them
detailed_placement -max_displacement $max_displacement
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
check_placement -verbose

# Group centres and the farthest standard cell from them
set centres {}
set area 0.0
foreach inst $spares {
    set box [$inst getBBox]
    regexp "^${spare_prefix}g(\\d+)_" [$inst getName] -> g
    dict lappend members $g [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set area [expr {$area + [to_um [[$inst getMaster] getWidth]] * [to_um [[$inst getMaster] getHeight]]}]
}
dict for {g points} $members {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set worst 0.0
set worst_name ""
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "${spare_prefix}*" [$inst getName]]} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best 1e12
    foreach centre $centres {
        set d [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
        if {$d < $best} {
            set best $d
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_name [$inst getName]
    }
}
set worst [to_um $worst]
set report [open $build_dir/reports/spare_cells.rpt w]
puts $report [format "groups %d cells_per_group %d spare_cells %d area_um2 %.3f design_cell_area_um2 %.3f share_pct %.3f" \
    [llength $centres] [llength $layout] [llength $spares] $area $cell_area [expr {100.0 * $area / ($area + $cell_area)}]]
puts $report [format "worst_distance_um %.3f at %s, reach %.1f" $worst $worst_name $spare_reach]
set g 0
foreach centre $centres {
    puts $report [format "group %02d centre %.3f %.3f" $g [to_um [lindex $centre 0]] [to_um [lindex $centre 1]]]
    incr g
}
close $report
puts [format "Spare cells: %d groups of %d cells, %.1f um2 (%.2f%% of the standard-cell area), farthest cell %.1f um from a group" \
    [llength $centres] [llength $layout] $area [expr {100.0 * $area / ($area + $cell_area)}] $worst]
if {$worst > $spare_reach} {
    error "spare cells: $worst_name lies $worst um from the nearest group, more than $spare_reach"
}

write_checkpoint 5_1_spare_cells
