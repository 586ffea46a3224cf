include = "signoff/cgeq.limits.toml"
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/synth/cgeq.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros and their models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets in each cycle around a pair start, with traffic before and an access right after
[[extra_bench]]
top = "cgeq_reset_window_tb"
files = ["tb/cgeq_reset_window_tb.sv"]

# Release 1.1's routed layout, which the ECO edits in place
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "u_sequencer.g_slot[0].cause[0]$_DFFE_PP_",
    "u_sequencer.g_slot[0].cause[1]$_DFFE_PP_",
    "u_sequencer.g_slot[1].cause[0]$_DFFE_PP_",
    "u_sequencer.g_slot[1].cause[1]$_DFFE_PP_",
]
reason = """\
The four cause registers are new sinks on the sequencer's existing clock leaf, so the clock tree lists them as \
exceptions. The netlist, logic and base layers cannot be kept, because the change adds 24 cells (four registers and \
twenty gates) in free sites, joins them to release 1.1's nets and moves the D pins of the two header flops of the \
abort entry. Signal wires on M2 to M7 are rerouted where pins changed, and M1 gains the vias that reach the new \
pins."""

# Targets of the ECO plan
# 24 new cells, none moved or removed. 45 nets are rerouted: the 24 new nets, and 21 existing nets whose pins change
# (16 register outputs that the new logic reads, the two header D nets, the clock leaf, one scan enable and one scan
# link).
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45
