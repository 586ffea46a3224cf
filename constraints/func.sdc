# Functional mode

# Clock
set period 941
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en low, because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_inputs]
set_load 8 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty is a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Gram ingress
set gram_in [get_ports {gram_tdata[*] gram_tvalid gram_tlast}]
set_input_delay {*}$outside -max 376 $gram_in
set_input_delay {*}$outside -min 0 $gram_in
set_output_delay {*}$outside -max 376 [get_ports gram_tready]
set_output_delay {*}$outside -min 0 [get_ports gram_tready]

# Decoder priors
set prior_in [get_ports {prior_tdata[*] prior_tvalid prior_tlast}]
set_input_delay {*}$outside -max 518 $prior_in
set_input_delay {*}$outside -min 0 $prior_in
set_output_delay {*}$outside -max 518 [get_ports prior_tready]
set_output_delay {*}$outside -min 0 [get_ports prior_tready]

# Demapper output
set dmap_out [get_ports {dmap_tdata[*] dmap_tvalid dmap_tlast}]
set_output_delay {*}$outside -max 423 $dmap_out
set_output_delay {*}$outside -min 0 $dmap_out
set_input_delay {*}$outside -max 423 [get_ports dmap_tready]
set_input_delay {*}$outside -min 0 [get_ports dmap_tready]

# Reset
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.3 * $period}] $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
