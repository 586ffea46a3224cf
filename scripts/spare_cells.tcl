# Spare cell check

set settings [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings.tcl"}]
if {[info exists env(CHECK_DEF)] && $env(CHECK_DEF) ne ""} {
    set layout $env(CHECK_DEF)
} elseif {[llength $argv]} {
    set layout [lindex $argv 0]
} else {
    set layout build/flow/final.def
}
set used_list [expr {[info exists env(SPARE_USED)] ? $env(SPARE_USED) : ""}]
set items [expr {$used_list eq "" ? 8 : 9}]
set failed {}

proc verdict {name ok {detail ""}} {
    puts [format "%-5s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        lappend ::failed $name
    }
}

proc finish {passed figure} {
    puts "SPARE CELLS [expr {$passed ? "PASS" : "FAIL"}]: $figure"
    exit [expr {$passed ? 0 : 1}]
}

proc to_um {value} {
    expr {double($value) / $::unit}
}

# Count and first entries of a list
proc sample {items {count 3}} {
    set text [llength $items]
    if {[llength $items]} {
        set more [expr {[llength $items] > $count ? ", ..." : ""}]
        append text " ([join [lrange $items 0 [expr {$count - 1}]] {, }]$more)"
    }
    return $text
}

# Farthest point from its nearest site, Manhattan
# Points are binned, and a bin is searched only if its corners can lie farther than the worst point found so far.
proc farthest {points sites bin} {
    set bins {}
    foreach {name x y} $points {
        dict lappend bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" $name $x $y
    }

    # Bound each bin by its nearest site's distance to the bin's far corner
    set order {}
    foreach key [dict keys $bins] {
        lassign $key i j
        set x0 [expr {$i * $bin}]
        set y0 [expr {$j * $bin}]
        set x1 [expr {$x0 + $bin}]
        set y1 [expr {$y0 + $bin}]
        set bound 1e18
        foreach {sx sy} $sites {
            set far [expr {max(abs($sx - $x0), abs($sx - $x1)) + max(abs($sy - $y0), abs($sy - $y1))}]
            if {$far < $bound} {
                set bound $far
            }
        }
        lappend order [list $bound $key $x0 $y0 $x1 $y1]
    }

    # Search the bins, farthest bound first
    set worst -1.0
    set worst_name ""
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry bound key x0 y0 x1 y1
        if {$bound <= $worst} break
        set near {}
        foreach {sx sy} $sites {
            if {max($x0 - $sx, 0, $sx - $x1) + max($y0 - $sy, 0, $sy - $y1) <= $bound} {
                lappend near $sx $sy
            }
        }
        foreach {name x y} [dict get $bins $key] {
            set best 1e18
            foreach {sx sy} $near {
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
            if {$best > $worst} {
                set worst $best
                set worst_name $name
            }
        }
    }
    list $worst $worst_name
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Signal pins of an instance
proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

proc is_input {iterm} {
    set mterm [$iterm getMTerm]
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}}
}

# Group of the tie cell that alone drives a net, or nothing
proc tie_group {net} {
    set drivers [lmap other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        $other getInst
    }]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    set driver [[lindex $drivers 0] getName]
    if {![dict exists $::tie_of $driver]} {
        return ""
    }
    dict get $::group_of $driver
}

proc is_used {name} {
    dict exists $::used $name
}

# Whether a net is driven by tie cells alone
# A master without signal inputs drives a constant, so the design's own tie cells count as well as the groups'.
proc is_tie_net {net} {
    set drivers 0
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        incr drivers
        foreach mterm [[[$other getInst] getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                return 0
            }
        }
    }
    expr {$drivers > 0 && ![llength [$net getBTerms]]}
}

# Read the settings and the layout
puts "spare_cells: settings $settings, layout $layout"
if {![file readable $layout]} {
    finish 0 "missing layout $layout"
}

# Read the used spare cells
set listed {}
set unreadable {}
if {$used_list ne ""} {
    puts "spare_cells: used spare cells from $used_list"
    if {![file isfile $used_list] || ![file readable $used_list]} {
        finish 0 "missing list of used spare cells $used_list"
    }
    set channel [open $used_list]
    set number 0
    set tied_lists {}
    set column_faults {}
    set unjudged {}
    while {[gets $channel line] >= 0} {
        incr number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        set columns [regexp -all -inline {\S+} $text]
        set name [lindex $columns 0]
        if {![regexp {^[A-Za-z_][A-Za-z0-9_.\[\]/\\]*$} $name]} {
            lappend unreadable "line $number '$text' unreadable"
            continue
        }
        dict lappend listed $name $number

        # Read the inputs left tied from the sixth column
        if {[llength $columns] < 6} {
            lappend unjudged $number
            continue
        }
        set column [lindex $columns 5]
        if {[llength $columns] > 6} {
            lappend column_faults "line $number has [llength $columns] columns, not 6"
        } elseif {$column eq "-"} {
            dict set tied_lists $name [list $number {}]
        } elseif {![regexp {^[A-Za-z_][A-Za-z0-9_]*(,[A-Za-z_][A-Za-z0-9_]*)*$} $column]} {
            lappend column_faults "line $number tied inputs '$column' unreadable"
        } elseif {[llength [lsort -unique [split $column ,]]] != [llength [split $column ,]]} {
            lappend column_faults "line $number names a tied input twice in '$column'"
        } else {
            dict set tied_lists $name [list $number [split $column ,]]
        }
    }
    close $channel
    puts "spare_cells: [dict size $listed] cells listed, [llength $unreadable] lines unreadable"
    if {[llength $unjudged]} {
        set more [expr {[llength $unjudged] > 5 ? ", ..." : ""}]
        set lines [expr {[llength $unjudged] == 1 ? "line" : "lines"}]
        puts "spare_cells: note, the inputs left tied are not judged on [llength $unjudged] $lines without a sixth\
            column ($lines [join [lrange $unjudged 0 4] {, }]$more)"
    }
}
if {[catch {
    source $settings
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $layout
} message]} {
    finish 0 "could not read the settings or the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    finish 0 "no design in $layout"
}
set db [ord::get_db]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Run the items, failing on a script error
set status [catch {

# Sort the spare cells into groups
set prefix_pattern [string map {. \\.} $spare_prefix]
set groups {}
set misnamed {}
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${spare_prefix}*" $name]} continue
    incr spare_count
    if {![regexp "^${prefix_pattern}g(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> group kind]} {
        lappend misnamed $name
        continue
    }
    dict lappend groups $group $inst
}
if {!$spare_count} {
    finish 0 "no cells named ${spare_prefix}* in $layout"
}
puts "spare_cells: $spare_count spare cells in [dict size $groups] groups"

# Masters of a group
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
    error "no tie master $spare_tie"
}
set mix {}
set inputs 0
foreach {cell count} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "no master for $cell of spare_mix"
    }
    dict set mix [$master getName] $count
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs $count
        }
    }
}
set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
dict set mix $spare_tie $ties
set group_size [tcl::mathop::+ {*}[dict values $mix]]

# Group and role of each spare cell
set tie_of {}
set group_of {}
foreach {group insts} $groups {
    foreach inst $insts {
        dict set group_of [$inst getName] $group
        if {[regexp {_tie_\d+$} [$inst getName]] && [[$inst getMaster] getName] eq $spare_tie} {
            dict set tie_of [$inst getName] 1
        }
    }
}

# Mix of each group
set wrong {}
foreach {group insts} $groups {
    set counts {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        set kind [lindex [regexp -inline "^${prefix_pattern}g\\d+_(\[a-z0-9\]+)_" [$inst getName]] 1]
        set expected [expr {$master eq $spare_tie ? "tie" : [string tolower [regsub {_ASAP7_75t_\w+$} $master {}]]}]
        if {$kind ne $expected} {
            lappend wrong "[$inst getName] is a $master"
        }
        dict incr counts $master
    }
    foreach master [lsort -unique [concat [dict keys $mix] [dict keys $counts]]] {
        set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$have != $want} {
            lappend wrong "g$group has $have $master, not $want"
        }
    }
}
foreach name $misnamed {
    lappend wrong "$name is not named ${spare_prefix}gNN_CELL_INDEX"
}
verdict groups [expr {[dict size $groups] > 0 && ![llength $wrong]}] \
    "[dict size $groups] groups of $group_size cells ([expr {$group_size - $ties}] from spare_mix, $ties ties\
    for $inputs inputs); faults [sample $wrong]"

# Check the used spare cells
set used {}
if {$used_list ne ""} {
    set wrong [concat $unreadable $column_faults]
    set judged 0
    foreach {name numbers} $listed {
        if {[llength $numbers] > 1} {
            lappend wrong "$name on lines [join $numbers {, }]"
        }
        if {![dict exists $group_of $name] || [dict exists $tie_of $name]} {
            lappend wrong "$name on line [lindex $numbers 0] is not a spare cell"
            continue
        }
        dict set used $name 1
    }
    foreach name [dict keys $used] {
        set inst [$block findInst $name]
        set group [dict get $group_of $name]

        # Check its place within its group
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend wrong "$name [$inst getPlacementStatus]"
        }
        lassign [box_of $inst] x0 y0 x1 y1
        set box {}
        foreach other [dict get $groups $group] {
            if {$other eq $inst} continue
            lassign [box_of $other] ox0 oy0 ox1 oy1
            if {![llength $box]} {
                set box [list $ox0 $oy0 $ox1 $oy1]
            }
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $ox0)}] [expr {min($by0, $oy0)}] [expr {max($bx1, $ox1)}] \
                [expr {max($by1, $oy1)}]]
        }
        lassign $box bx0 by0 bx1 by1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        if {$x0 < $bx0 - $width || $y0 < $by0 - $height || $x1 > $bx1 + $width || $y1 > $by1 + $height} {
            lappend wrong [format "%s off its group, at (%.2f, %.2f)" $name [to_um $x0] [to_um $y0]]
        }

        # Find its inputs off the ties and its loads
        set untied 0
        set driving 0
        foreach iterm [signal_iterms $inst] {
            set pin "$name/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[is_input $iterm]} {
                if {$net eq "NULL"} {
                    lappend wrong "$pin open"
                } elseif {[tie_group $net] ne $group} {
                    incr untied
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" \
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                incr driving
            }
        }
        if {!$untied} {
            lappend wrong "$name still tied"
        }
        if {!$driving} {
            lappend wrong "$name output open"
        }

        # Match its inputs against the sixth column
        if {![dict exists $tied_lists $name]} continue
        lassign [dict get $tied_lists $name] number pins
        set master [[$inst getMaster] getName]
        set inputs {}
        foreach iterm [signal_iterms $inst] {
            if {[is_input $iterm]} {
                dict set inputs [[$iterm getMTerm] getName] $iterm
            }
        }
        foreach pin $pins {
            if {![dict exists $inputs $pin]} {
                lappend wrong "line $number names $pin, not an input of $master"
            }
        }
        dict for {pin iterm} $inputs {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {$pin in $pins} {
                if {[tie_group $net] ne $group} {
                    lappend wrong "line $number lists $name/$pin as tied, but it is on [$net getName]"
                }
            } elseif {[is_tie_net $net]} {
                lappend wrong "line $number leaves $name/$pin out, but it is on tie net [$net getName]"
            }
        }
        incr judged
    }
    verdict used [expr {![llength $wrong]}] "[dict size $used] of [dict size $listed] listed cells are spare cells,\
        judged placed, fixed, in their groups, driving a load and off their tie nets, $judged with their tied inputs\
        matched to the list; faults [sample $wrong]"
}

# Share of the standard-cell area
set spare_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
verdict area [expr {$share >= 1.0 && $share <= 3.0}] [format "%d spare cells %.1f um2 of %d cells %.1f um2, %.2f%%\
    (limits 1%% to 3%%)" $spare_count $spare_area $cells $cell_area $share]

# Inputs on their group's tie nets
set wrong {}
set tied 0
foreach {group insts} $groups {
    foreach inst $insts {
        if {[dict exists $tie_of [$inst getName]] || [is_used [$inst getName]]} continue
        foreach iterm [signal_iterms $inst] {
            if {![is_input $iterm]} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend wrong "$pin open"
                continue
            }
            if {[tie_group $net] eq $group} {
                incr tied
            } else {
                lappend wrong "$pin on [$net getName]"
            }
        }
    }
}
set widest 0
foreach name [dict keys $tie_of] {
    set inst [$block findInst $name]
    set group [dict get $group_of $name]
    foreach iterm [signal_iterms $inst] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads 0
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            incr loads
            set load [[$other getInst] getName]
            if {![dict exists $group_of $load] || [dict get $group_of $load] ne $group || [dict exists $tie_of $load]} {
                lappend wrong "tie net [$net getName] reaches $load/[[$other getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend wrong "tie net [$net getName] reaches port [$bterm getName]"
        }
        if {$loads > $spare_tie_fanout} {
            lappend wrong "tie net [$net getName] has $loads loads"
        }
        set widest [expr {max($widest, $loads)}]
    }
}
verdict ties [expr {![llength $wrong]}] "$tied inputs on their group's tie nets, at most $widest loads on a tie\
    (limit $spare_tie_fanout); faults [sample $wrong]"

# Open outputs
set wrong {}
set outputs 0
foreach name [dict keys $group_of] {
    if {[dict exists $tie_of $name] || [is_used $name]} continue
    foreach iterm [signal_iterms [$block findInst $name]] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend wrong "$name/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
verdict open_outputs [expr {![llength $wrong]}] "$outputs outputs, [sample $wrong] with a load"

# Nets shared with the design
# A used cell counts as one of the design's, except on its group's tie nets, which the ties item judges.
set shared {}
set nets {}
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]] || [is_used [$inst getName]]} continue
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        set tie_net [expr {[tie_group $net] ne ""}]
        set outside {}
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {![string match "${spare_prefix}*" $other_name] || ([is_used $other_name] && !$tie_net)} {
                lappend outside $other_name/[[$other getMTerm] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend outside "port [$bterm getName]"
        }
        if {[llength $outside]} {
            lappend shared "[$net getName] to [join [lrange $outside 0 1] {, }]"
        }
    }
}

# Trace each scan chain
proc chain_next {net} {
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next {*}[chain_next [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next [list flop $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend next [list port $bterm]
        }
    }
    return $next
}

set chained {}
set lengths {}
set untraced {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end "no net on scan_in\[$k\]"
    set seen {}
    while {$net ne "NULL"} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set end "[llength $next] scan readers on [$net getName]"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end [expr {[$object getName] eq "scan_out\[$k\]" ? "" : "ends at [$object getName]"}]
            break
        }
        if {[dict exists $seen [$object getName]]} {
            set end "returns to [$object getName]"
            break
        }
        dict set seen [$object getName] 1
        incr length
        if {[string match "${spare_prefix}*" [$object getName]] && ![is_used [$object getName]]} {
            lappend chained [$object getName]
        }
        set output [$object findITerm QN]
        if {$output eq "NULL"} {
            set output [$object findITerm Q]
        }
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        set end "[$object getName] has no output net"
    }
    lappend lengths $length
    if {$end ne ""} {
        lappend untraced "chain $k: $end"
    }
}
verdict isolation [expr {![llength $shared] && ![llength $chained] && ![llength $untraced]}] \
    "[dict size $nets] spare nets, [sample $shared 2] shared with the design;\
    chains of $lengths flops hold [sample $chained] spare cells; [sample $untraced 2] chains not traced to\
    their scan_out"

# Fixed placement
# The DEF's FIXED reads as FIRM.
set loose {}
foreach name [dict keys $group_of] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
}
foreach name $misnamed {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
}
verdict fixed [expr {![llength $loose]}] "[expr {$spare_count - [llength $loose]}] of $spare_count fixed,\
    [sample $loose] not"

# Group boxes against the blocked areas
set halo [expr {round($macro_halo * $unit)}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    lappend blocked [list "[$inst getName] and halo" \
        [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
}
foreach blockage [$block getBlockages] {
    lappend blocked [list "placement blockage" [box_of $blockage]]
}

# The settings' keep-out is added, in case the layout has lost its blockage.
set die [$block getDieArea]
lappend blocked [list keep-out [list [expr {[$die xMax] - round($keepout_width * $unit)}] \
    [expr {[$die yMax] - round($keepout_height * $unit)}] [$die xMax] [$die yMax]]]
set core [$block getCoreArea]
set band [expr {round($spare_port_band * $unit)}]
lassign [list [expr {[$core xMin] + $band}] [expr {[$core yMin] + $band}] [expr {[$core xMax] - $band}] \
    [expr {[$core yMax] - $band}]] ix0 iy0 ix1 iy1
set wrong {}
set boxes {}
set centres {}
foreach {group insts} $groups {
    set box {}
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [box_of $inst] x0 y0 x1 y1
        if {![llength $box]} {
            set box [list $x0 $y0 $x1 $y1]
        }
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        set sx [expr {$sx + ($x0 + $x1) / 2.0}]
        set sy [expr {$sy + ($y0 + $y1) / 2.0}]
    }
    dict set centres $group [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
    lassign $box bx0 by0 bx1 by1
    set depth [expr {max($ix0 - $bx0, $iy0 - $by0, $bx1 - $ix1, $by1 - $iy1)}]
    if {$depth > 0} {
        lappend wrong [format "g%s %.2f um into the port band" $group [to_um $depth]]
    }
    foreach entry $blocked {
        lassign $entry what area
        if {[overlaps $box $area]} {
            lappend wrong "g$group on $what"
        }
    }
}
verdict clear [expr {![llength $wrong]}] "[dict size $groups] group boxes against [llength $blocked] blocked areas\
    and the core less $spare_port_band um; faults [sample $wrong 5]"

# Centres of the unused cells of each group
# A group whose cells other than its ties are all used offers nothing and has no centre.
if {[dict size $used]} {
    set centres {}
    foreach {group insts} $groups {
        set sx 0.0
        set sy 0.0
        set count 0
        set offers 0
        foreach inst $insts {
            if {[is_used [$inst getName]]} continue
            lassign [box_of $inst] x0 y0 x1 y1
            set sx [expr {$sx + ($x0 + $x1) / 2.0}]
            set sy [expr {$sy + ($y0 + $y1) / 2.0}]
            incr count
            if {![dict exists $tie_of [$inst getName]]} {
                set offers 1
            }
        }
        if {$offers} {
            dict set centres $group [list [expr {$sx / $count}] [expr {$sy / $count}]]
        }
    }
}

# Distance of each cell to the nearest group
set reach [expr {$spare_reach * $unit}]
set worst -1.0
set worst_name ""
set design_cells 0
set points {}
set centre_list [dict values $centres]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    if {[string match "${spare_prefix}*" [$inst getName]] && ![is_used [$inst getName]]} continue
    incr design_cells
    lassign [box_of $inst] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    lappend points [$inst getName] $cx $cy
    set best 1e18
    foreach centre $centre_list {
        set distance [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
        if {$distance < $best} {
            set best $distance
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_name [$inst getName]
    }
}
verdict coverage [expr {$design_cells > 0 && $worst >= 0 && $worst <= $reach}] [format \
    "%d cells, farthest %s at %.2f um from a group centre (reach %.1f um)" $design_cells $worst_name \
    [to_um $worst] $spare_reach]

# Reach of each kind's unused cells
# This is reported and not judged: the coverage item above is the rule.
set sites {}
foreach name [dict keys $group_of] {
    if {[dict exists $tie_of $name] || [is_used $name]} continue
    set inst [$block findInst $name]
    lassign [box_of $inst] x0 y0 x1 y1
    dict lappend sites [[$inst getMaster] getName] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
set reaching {}
set kinds [dict keys $mix]
foreach master $kinds {
    if {$master eq $spare_tie} continue
    set unused [expr {[dict exists $sites $master] ? [llength [dict get $sites $master]] / 2 : 0}]
    if {!$unused} {
        puts [format "kind %-22s %4d unused, beyond reach" $master 0]
        continue
    }
    lassign [farthest $points [dict get $sites $master] [expr {5.0 * $unit}]] distance name
    set within [expr {$distance <= $reach}]
    if {$within} {
        lappend reaching [regsub {_ASAP7_75t_\w+$} $master {}]
    }
    puts [format "kind %-22s %4d unused, farthest %s at %.2f um, %s" $master $unused $name [to_um $distance] \
        [expr {$within ? "within reach" : "beyond reach"}]]
}
puts "spare_cells: [llength $reaching] of [expr {[llength $kinds] - 1}] kinds within $spare_reach um of every cell\
    ([join $reaching {, }])"

} message options]
if {$status} {
    puts [dict get $options -errorinfo]
    finish 0 "script error: $message"
}

if {[llength $failed]} {
    finish 0 "[join $failed {, }] failed ([llength $failed] of $items items)"
}
set figure [format "%d groups of %d cells" [dict size $groups] $group_size]
if {$used_list ne ""} {
    append figure ", [dict size $used] used"
}
finish 1 [format "%s, %.2f%% of the standard-cell area, farthest cell %.1f um from a group" $figure $share \
    [to_um $worst]]
