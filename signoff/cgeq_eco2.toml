include = "signoff/cgeq.limits.toml"
design = "eco/eco2/design.json"

# Equivalence compares the layout with a synthesis of the patched RTL, whose gates differ from release 2.0's
# throughout, so its proofs get three times the usual time
patience = 3

# The ECO's build folder; another one is judged with -D eco=FOLDER
[vars]
eco = "build/eco2"

[files]
synth = "$eco/synth/cgeq.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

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
# The patched bench reads the patched cases, whose headers carry MASK.
[[extra_bench]]
top = "cgeq_reset_window_tb"
files = ["build/eco2/src/tb/cgeq_reset_window_tb.sv"]
plusargs = ["+case_dir=build/eco2/src/tests/cases"]

# Hold at FF in both modes, with room for flat timing at the cluster (specification, section Hold margin)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.015

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.015

# The spare cells need no [[allow]] entry: structure finds no constant output, unread input or undriven net in them,
# and an entry that matches no finding fails the check.

# Release 2.0's routed layout, which the ECO edits in place
[frozen]
start = "build/flow/final.def"
keep = ["ports", "outline", "pins", "pin_order", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = """\
The change is made in metal on spare cells of release 2.0, so every cell, its place and the clock tree stay as they \
are. Only the nets whose pins change are routed again, on M2 to M5 and reaching the pins through V1 with its M1 \
pads, and every other wire is kept, so M6 to M9 and V5 to V8 keep release 2.0's masks."""

# Targets of the ECO plan
# No cell is added, removed, resized or moved, and the rerouted nets are those of the plan's list.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 144
