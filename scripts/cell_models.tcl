# Cell models from Liberty

source flow/settings.tcl
set output $env(CELL_MODELS)

# Read the functions of every logic cell flavour in use
foreach lib $slow_libs {
    if {[string match *fakeram* $lib]} continue
    yosys read_liberty -ignore_miss_func $lib
}

# Write them as plain Verilog
yosys write_verilog -noattr $output
