# Hand-off views

source flow/load.tcl
set corner $env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Read the final layout at one corner
# Each corner is written in a session of its own, because a session with both gives the fast view slow delays.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# Name the typical Liberty after the slow corner's files
if {$corner eq "typical"} {
    set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
set stage [expr {[info exists env(VIEW_STAGE)] ? $env(VIEW_STAGE) : "9_eco"}]
read_db $build_dir/$stage.odb
read_spef $env(VIEW_SPEF)

# Read the constraints without the port drivers
# A driver named in the SDC would count into every arc of the model, and the top level brings its own.
set sdc_copy $view_dir/func_no_driver.$corner.sdc
set source [open $func_sdc]
set copy [open $sdc_copy w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Report the port paths that the model stands for
foreach ports {{gram_tdata[*]} {prior_tdata[*]} {dmap_tdata[*]}} {
    report_checks -through [get_ports $ports] -path_delay min_max -format end -digits 1
}

# Find the streams whose port paths pass an SRAM
set block [ord::get_db_block]
set sram_streams {}
foreach {stream ports} {gram gram_* prior prior_* dmap dmap_*} {
    set cells [concat [get_fanout -from [get_ports $ports] -only_cells] [get_fanin -to [get_ports $ports] -only_cells]]
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend sram_streams $stream
            break
        }
    }
}
if {![llength $sram_streams]} {
    set sram_streams none
}

# Write the timing model with the clock arrival that the port budgets count from
# The writer leaves out the derates of the constraints, so the model's delays are nominal and the top level
# derates them as it derates its own cells.
set mean_arrival [format %.1f [mean_clock_arrival clk]]
set lib_file $view_dir/cgeq_$corner.lib
write_timing_model -library_name cgeq_$corner $lib_file
set model [open $lib_file]
set text [read $model]
close $model
set note "Port budgets count from a mean clock arrival of $mean_arrival ps at the registers,\
    after an ideal edge at clk. Streams whose port paths pass an SRAM: [join $sram_streams {, }]."
if {[regsub {comment : "[^"]*";} $text "comment : \"$note\";" text] != 1} {
    error "Views: no library comment in $lib_file"
}
set model [open $lib_file w]
puts -nonewline $model $text
close $model
puts "Views: $corner model written, mean clock arrival $mean_arrival ps, SRAM on port paths: $sram_streams"

# Write the abstract once, with obstructions on M1 to M8 only
# The bloat closes every layer in use, so it would also cover the supply pins on M9, which the top's grid must
# reach, and draw the implant layers. M1 to M7 carry the block's signals and M8 the via stacks of its grid.
# The keep-out corner is cut out of the obstructions on M1 to M4 and out of the footprint, which overlap shapes
# describe. They come last, because a reader whose technology has no overlap layer then drops only them.
if {$corner eq "slow"} {
    set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8}
    set keepout_x [expr {$die_width - $keepout_width}]
    set keepout_y [expr {$die_height - $keepout_height}]
    write_abstract_lef -bloat_occupied_layers $view_dir/cgeq.bloat.lef
    set bloat [open $view_dir/cgeq.bloat.lef]
    set abstract [open $view_dir/cgeq.lef w]
    set in_obstruction 0
    set keep 1
    set layer ""
    set cut 0
    while {[gets $bloat line] >= 0} {
        if {[string trim $line] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [string trim $line] eq "END"} {
            puts $abstract "    LAYER OVERLAP ;"
            puts $abstract [format "      RECT 0 0 %.3f %.3f ;" $die_width $keepout_y]
            puts $abstract [format "      RECT 0 %.3f %.3f %.3f ;" $keepout_y $keepout_x $die_height]
            set in_obstruction 0
            set keep 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {$layer in $obstruction_layers}]
        } elseif {$in_obstruction && $keep && $layer in $keepout_layers} {
            # Cut the keep-out out of each shape on its layers
            if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
                error "Views: unexpected obstruction on $layer in the abstract: $line"
            }
            if {$x2 > $keepout_x && $y2 > $keepout_y} {
                incr cut
                if {$x1 < $keepout_x} {
                    puts $abstract [format "%sRECT %s %s %.3f %s ;" $indent $x1 $y1 $keepout_x $y2]
                }
                if {$y1 < $keepout_y} {
                    puts $abstract [format "%sRECT %.3f %s %s %.3f ;" $indent [expr {max($x1, $keepout_x)}] $y1 $x2 \
                        $keepout_y]
                }
                continue
            }
        }
        if {$keep} {
            puts $abstract $line
        }
    }
    close $bloat
    close $abstract
    file delete $view_dir/cgeq.bloat.lef
    puts "Views: abstract written with obstructions on $obstruction_layers, $cut shapes cut at the keep-out on\
        $keepout_layers, and a footprint without the keep-out"
}
