# Netlist of a layout stage

source flow/load.tcl
set stage $env(NETLIST_STAGE)
set out_dir $env(NETLIST_DIR)
read_libraries
read_db $build_dir/$stage.odb
file mkdir $out_dir

# Write the netlist as laid out
write_verilog $out_dir/$stage.v

# Write a copy without the scan outputs
# The RTL ties scan_out low and the layout drives it from the chains, so these ports are left out of the
# functional comparison.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $out_dir/$stage.noscan.v
puts "Netlist: $stage written to $out_dir"
