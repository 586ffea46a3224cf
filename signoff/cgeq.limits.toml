# Damavand-CGEQ sign-off limits, from the statement of work

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_128x64 = 0.7

# functional clock, SS setup and FF hold
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Gram ingress, west edge
[[timing.port]]
name = ["gram_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# decoder priors, north edge
[[timing.port]]
name = ["prior_*"]
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# demapper output, east edge
[[timing.port]]
name = ["dmap_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# synchronous reset
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# clock port driver
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# cycles per subcarrier and pass, K = 2, eight users, sustained workload
[[goal]]
figure = "bench_pass_cycles"
max = 96

# outline fixed at RTL freeze: 222.75 x 148.50 um, 1.5:1, sized at 54% from the first synthesis
[[goal]]
figure = "die_area_um2"
min = 33078.0
max = 33079.0
