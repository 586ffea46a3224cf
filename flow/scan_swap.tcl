# Scan flop swap

source flow/load.tcl
read_checkpoint 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each flop for the scan flop of its flavour
# The new instance takes the old name, because sign-off pairs registers by name with the RTL.
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} $master_name -> flavour]} continue
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Scan swap: $swapped flops"

write_checkpoint 2_scan_swap
