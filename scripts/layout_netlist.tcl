# Netlist of a layout

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $env(LAYOUT_DEF)

# Write the logic without the physical-only cells, which have no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST)
puts "layout_netlist: $env(LAYOUT_DEF) written to $env(NETLIST)"
