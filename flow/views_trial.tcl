# Integration trial of the hand-off views

set corner $env(VIEW_CORNER)
set handoff $env(HANDOFF_DIR)
set trial_dir $env(TRIAL_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $trial_dir

# Read the abstract into the router
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $handoff/cgeq.lef
set master [[ord::get_db] findMaster cgeq]
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
set counts [dict create]
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set counts [$mterm getName] "$shapes on $layer"
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : [$box yMin] == 0 ? "south" : \
        [$box yMax] == $height ? "north" : "inside"}]
    dict incr counts "$edge $layer"
}
puts [format "Trial: abstract %s is %.2f x %.2f um with %d pins" [$master getName] [expr {$width / $unit}] \
    [expr {$height / $unit}] [llength [$master getMTerms]]]
set summary [lmap key [lsort [dict keys $counts]] {format "%s %s" $key [dict get $counts $key]}]
puts "Trial: pins by edge and layer: [join $summary {, }]"

# Write a top netlist around the block
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
}
set ports [lsort [dict keys $widths]]
set top [open $trial_dir/trial_top.v w]
puts $top "module trial_top ([join $ports {, }]);"
foreach port $ports {
    set range [expr {[dict get $widths $port] > 0 ? "\[[expr {[dict get $widths $port] - 1}]:0\] " : ""}]
    puts $top "  [dict get $directions $port] $range$port;"
}
puts $top "  cgeq u_cgeq ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $top "endmodule"
close $top

# Read the block's timing view and the kit's buffers of the same corner
set tag [dict get {slow SS typical TT fast FF} $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
set lib_file $handoff/cgeq_$corner.lib
read_liberty $lib_file
read_verilog $trial_dir/trial_top.v
link_design trial_top

# Take the block's clock arrival and SRAM note from the view
set model [open $lib_file]
set text [read $model]
close $model
if {![regexp {mean clock arrival of ([0-9.]+) ps} $text -> mean_arrival] \
    || ![regexp {Streams whose port paths pass an SRAM: ([^.]*)\.} $text -> sram_streams]} {
    puts "Trial: FAIL, $lib_file gives no mean clock arrival or SRAM note"
    exit 1
}

# Clock the block and the registers beyond its ports
# The stream budgets count from the mean clock arrival at the block's registers, so the registers outside are
# clocked at that arrival, as a balanced top-level tree would clock them, with the 5% variation of that tree.
set period 941
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name outside -period $period
set_clock_latency -max [expr {1.05 * $mean_arrival}] [get_clocks outside]
set_clock_latency -min [expr {0.95 * $mean_arrival}] [get_clocks outside]
set_clock_uncertainty -setup 28 [get_clocks {clk outside}]
set_clock_uncertainty -hold 10 [get_clocks {clk outside}]

# Derate every delay by the on-chip variation of the specification
# The views are written without the block's derates, so they are applied here as at any top level. Note that
# OpenSTA applies them to the clock-to-output arcs of the view, but not to its setup and hold arcs.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load the ports as the block's constraints do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 8 [all_outputs]

# Apply the stream budgets
set budgets {gram 376 prior 518 dmap 423}
set_input_delay -clock outside -max [dict get $budgets gram] [get_ports {gram_tdata[*] gram_tvalid gram_tlast}]
set_input_delay -clock outside -max [dict get $budgets prior] [get_ports {prior_tdata[*] prior_tvalid prior_tlast}]
set_output_delay -clock outside -max [dict get $budgets dmap] [get_ports {dmap_tdata[*] dmap_tvalid dmap_tlast}]
set_input_delay -clock outside -min 0 [get_ports {gram_tdata[*] gram_tvalid gram_tlast}]
set_input_delay -clock outside -min 0 [get_ports {prior_tdata[*] prior_tvalid prior_tlast}]
set_output_delay -clock outside -min 0 [get_ports {dmap_tdata[*] dmap_tvalid dmap_tlast}]

# Report the worst port of each stream
proc worst {side targets} {
    lindex [find_timing_paths -to $targets -path_delay $side -sort_by_slack -group_path_count 1] 0
}
proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}
puts "Trial: $corner view, clock $period ps, registers outside at the mean clock arrival of $mean_arrival ps,\
    SRAM on port paths: $sram_streams"
puts [format "Trial: %-15s %-16s %8s %8s %-6s %11s %10s" port arc value budget "" "setup slack" "hold slack"]
foreach {stream arc} {gram setup prior setup dmap clock-to-output} {
    if {$arc eq "setup"} {
        set late [worst max [get_pins "u_cgeq/${stream}_tdata\[*\]"]]
        set pin [$late pin]
        set port [string map {u_cgeq/ {}} [get_full_name $pin]]
        set value [ps [$late margin]]
        set direction input
    } else {
        set late [worst max [get_ports "${stream}_tdata\[*\]"]]
        set port [get_full_name [$late pin]]
        set pin [get_ports $port]
        set value [ps [expr {[$late data_arrival_time] - [$late source_clk_latency]}]]
        set direction output
    }
    # Take every figure of a path before the next search, which frees it.
    set setup_slack [ps [$late slack]]
    set hold_slack [ps [[worst min $pin] slack]]
    set mark [expr {$stream in $sram_streams ? "estimate" : ""}]
    puts [format "Trial: %-15s %-16s %8s %8s %-6s %11s %10s %s" $port $arc $value [dict get $budgets $stream] \
        $direction $setup_slack $hold_slack $mark]
    if {$stream eq "dmap"} {
        set record [open $trial_dir/$corner.dmap w]
        puts $record "$port $value"
        close $record
    }
}

# Compare the clock-to-output of the fast view with the slow view's on the same port
# A view written with several corners loaded gives the fast corner the slow delays, which would hide hold at the top.
if {$corner eq "fast"} {
    if {![file exists $trial_dir/slow.dmap]} {
        puts "Trial: FAIL, no slow clock-to-output to compare with"
        exit 1
    }
    set record [open $trial_dir/slow.dmap]
    lassign [read $record] port slow_value
    close $record
    set late [worst max [get_ports $port]]
    set fast_value [ps [expr {[$late data_arrival_time] - [$late source_clk_latency]}]]
    set ok [expr {$fast_value < $slow_value}]
    puts "Trial: $port clock-to-output $fast_value ps fast against $slow_value ps slow: [expr {$ok ? "pass" : "FAIL"}]"
    if {!$ok} {
        exit 1
    }
}
