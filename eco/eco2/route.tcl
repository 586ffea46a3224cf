# Header mask ECO: routing of the changed nets

source flow/load.tcl
set stage 2_route
set report $build_dir/reports/route
file mkdir $build_dir/reports

# Read the edited layout, whose changed nets have no wires
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/1_edit.def
set block [ord::get_db_block]
set changed {}
set list [open $build_dir/nets_changed.txt]
foreach line [split [read $list] \n] {
    if {[llength $line]} {
        dict set changed [lindex $line 0] 1
    }
}
close $list
puts "eco2: [dict size $changed] nets to route"

# Hold every other net by making its wires special, which the router neither moves nor rips up
# The shapes are copied one by one, so that the held wires stand exactly where they were.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as special wires"

# Route the changed nets below M6
# The router's layers stop at M5, so that M6 and the layers above it, with their vias, keep release 2.0's masks.
set top_layer M5
set_routing_layers -signal [lindex $signal_layers 0]-$top_layer
global_route -congestion_report_file $report.congestion.rpt -verbose
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer $top_layer \
    -output_drc $report.drc.rpt -verbose 1
write_def $build_dir/$stage.def
puts "eco2: wrote $build_dir/$stage.def"
