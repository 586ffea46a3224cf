include = "signoff/cgeq.limits.toml"
design = "design.json"

# The flow's build folder; another one is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth/cgeq.v"
def = "$build/final.def"
gds = "$build/final.gds"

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

# Scan shifts between traffic and a reset, with the gating checks on
[[extra_bench]]
top = "cgeq_scan_gap_tb"
files = ["tb/cgeq_scan_gap_tb.sv"]

# Hold at FF in both modes, with the margin that every class of hold path shares: 1 ps for flat timing at the
# cluster and 5 ps for the top's own timer and extraction (specification, section Hold margin). Each path's crosstalk
# term is judged by the project's own check on top of this.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# The spare cells need no [[allow]] entry: structure finds no constant output, unread input or undriven net in them,
# and an entry that matches no finding fails the check.

# Release 1.2's outline, pins, pin order and macro places, which release 2.0 keeps
[frozen]
start = "signoff/release_1_2_floorplan.def"
keep = ["ports", "outline", "pins", "pin_order", "placement"]
layers = []
reason = "release 2.0 is built anew from the RTL but keeps release 1.2's floorplan, to which the top level is drawn; the start holds release 1.2's die, rows, SRAMs and pins, so placement compares the SRAMs' places and the standard cells count as added"
