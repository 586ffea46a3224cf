# Floorplan

source flow/load.tcl

# Read the synthesized netlist
read_libraries
read_verilog $build_dir/synth/cgeq.v
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Sum the cell area with every flop at its scan flop's area
set scan_master [$db findMaster $scan_flop_area_master]
set scan_area [expr {[to_um [$scan_master getWidth]] * [to_um [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Lay out the frozen die and its core
set width $die_width
set height $die_height
set m $core_margin
set keepout_core [expr {($keepout_width - $core_margin) * ($keepout_height - $core_margin)}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [to_um [$core xMin]]
set core_lly [to_um [$core yMin]]
set core_urx [to_um [$core xMax]]
set core_ury [to_um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set keepout [list [expr {$width - $keepout_width}] [expr {$height - $keepout_height}] $width $height]
set free_core [expr {$core_width * $core_height - $keepout_core}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $free_core}]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
    $width $height $core_width $core_height $start_utilization]

# Place the macros by zone
set site_width 0.054
foreach {role entry} $macros {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [dict get $entry master] && [string match [dict get $entry pattern] [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $role: [llength $found] instances match [dict get $entry pattern]"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set x [expr {$core_llx + round([dict get $entry x] * $core_width / $site_width) * $site_width}]
    if {[dict get $entry edge] eq "south"} {
        set y [expr {ceil($core_lly / $macro_pin_grid - 1e-6) * $macro_pin_grid}]
    } else {
        set y [expr {floor(($core_ury - [to_um [$master getHeight]]) / $macro_pin_grid + 1e-6) * $macro_pin_grid}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $entry orient] -exact
    $inst setPlacementStatus FIRM
    puts "Macro $role: [$inst getName] at $x $y [dict get $entry orient]"
}

# Block the keep-out for cells and for routing on the lower layers
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
odb::dbBlockage_create $block [um $keepout_llx] [um $keepout_lly] [um $keepout_urx] [um $keepout_ury]
foreach name $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        [um $keepout_llx] [um $keepout_lly] [um $keepout_urx] [um $keepout_ury]
}

# Cut the rows short of the keep-out, so that no rail enters it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $keepout_lly] || [$box xMax] <= [um $keepout_llx]} continue
    set name [$row getName]
    set site_object [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([um $keepout_llx] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites $spacing
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the south pins in the gaps between the macros
set south_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [um $core_lly]} {
        lappend south_spans [list [expr {[to_um [$box xMin]] - 1.0}] [expr {[to_um [$box xMax]] + 1.0}]]
    }
}
proc free_slot {x spans taken pitch} {
    for {set k 0} {$k < 400} {incr k} {
        foreach candidate [list [expr {$x + $k * $pitch}] [expr {$x - $k * $pitch}]] {
            set free [expr {[lsearch -real $taken $candidate] < 0}]
            foreach span $spans {
                if {$candidate > [lindex $span 0] && $candidate < [lindex $span 1]} {
                    set free 0
                }
            }
            if {$free} {
                return $candidate
            }
        }
    }
    error "no free pin slot near $x on the south edge"
}
set pin_pitch 0.864
set wanted {}
foreach port $south_ports {
    lappend wanted $port [expr {$width / 2}]
}
for {set k 0} {$k < $scan_chains} {incr k} {
    set x [expr {($k + 0.5) * $width / $scan_chains}]
    lappend wanted "scan_in\[$k\]" $x "scan_out\[$k\]" $x
}
set taken {}
foreach {port x} $wanted {
    set x [free_slot $x $south_spans $taken $pin_pitch]
    lappend taken $x
    place_pin -pin_name $port -layer $pin_ver_layer -location [list $x 0] -force_to_die_boundary
}

# Place the stream pins where releases 1.1 and 1.2 have them
# The pins were placed by edge region at release 1.0 and are frozen since, because the top level routes to them.
# The list holds every stream port, and a port missing from it stops the stage.
set listed 0
set file [open $pin_places]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line port layer x y width height
    if {[$block findBTerm $port] eq "NULL"} {
        error "pin list: no port $port"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr listed
}
close $file
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[regexp {^(gram|prior|dmap)_} $name]
        && (![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE")} {
        error "pin list: stream port $name has no place"
    }
}
puts "Floorplan: $listed stream pins placed from $pin_places"

# Build the power grid
# M8 straps run only over the macros, because a full-width M8 strap would stop the other net's stacked vias to the rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# Space the cuts of the stacks from the rails to M9 at 78 nm, because the grid's default puts the V6 cuts 34 nm apart
# and the rule asks for 45 nm.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.078
define_pdn_grid -name sram -voltage_domains Core -macro \
    -cells {fakeram_256x128 fakeram7_128x64} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_stripe -grid sram -layer M8 -width $strap_width -spacing $strap_width -pitch $macro_m8_pitch -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
# Keep the stacks from M5 to M8 two cuts tall, because a stack as tall as the M8 strap closes the M6 tracks that are the
# only horizontal way across a macro. Their cuts take the same 78 nm pitch as the core's.
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# Check that the grid is whole
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Record the floorplan
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $width $height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
puts $report [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $start_utilization]
close $report
write_checkpoint 1_floorplan
