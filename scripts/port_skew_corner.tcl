# Clock arrival at the port registers, one corner

source flow/settings.tcl
set corner $env(SKEW_CORNER)

# Read the layout with the corner's Liberty
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $env(LAYOUT_DEF)
puts "port_skew: $corner: read $env(LAYOUT_DEF)"

# Refuse a layout without a clock tree, in which some clock net still drives a whole unit's registers
set widest 0
set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
if {$widest > 64} {
    puts "port_skew: $corner: clock net $widest_net drives $widest pins, so no clock tree was built"
    exit 1
}
puts "port_skew: $corner: at most $widest loads on a clock net"

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {[info exists env(SKEW_SPEF)] && $env(SKEW_SPEF) ne ""} {
    read_spef $env(SKEW_SPEF)
    set parasitics "extracted parasitics"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}
puts "port_skew: $corner: propagated clocks on $parasitics"

# Take the mean clock arrival over every flop
set arrival {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin is_clock] ne "1"} continue
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    # Leave out the spare flops, whose clock pins are tied low and have no arrival
    if {[string match "${spare_prefix}*" [get_full_name $cell]]} continue
    dict set arrival [get_full_name $cell] [get_property $pin arrival_max_rise]
}
if {![dict size $arrival]} {
    puts "port_skew: $corner: no flop clock pins found"
    exit 1
}
set sum 0.0
foreach value [dict values $arrival] {
    set sum [expr {$sum + $value}]
}
set mean [expr {$sum / [dict size $arrival]}]
set values [lsort -real [dict values $arrival]]
puts [format "port_skew: %s: %d flops, clock arrival %.1f to %.1f ps, mean %.1f ps" $corner [dict size $arrival] \
    [lindex $values 0] [lindex $values end] $mean]

# Find the flops that the functional ports feed or that drive them
set inputs [get_ports {gram_tdata[*] gram_tvalid gram_tlast prior_tdata[*] prior_tvalid prior_tlast dmap_tready rst_n}]
set outputs [get_ports {gram_tready prior_tready dmap_tdata[*] dmap_tvalid dmap_tlast}]
set port_flops {}
set other_ends {}
foreach {direction pins} [list in [get_fanout -from $inputs -endpoints_only -flat] \
                              out [get_fanin -to $outputs -startpoints_only -flat]] {
    foreach pin $pins {
        if {[get_property $pin is_port] eq "1"} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $arrival $cell]} {
            dict set port_flops $cell $direction
        } else {
            dict set other_ends "[get_property [get_cells -of_objects $pin] ref_name] $direction" 1
        }
    }
}
foreach end [dict keys $other_ends] {
    puts "port_skew: $corner: port path ends at a $end, not a flop, left out"
}
if {![dict size $port_flops]} {
    puts "port_skew: $corner: no port flops found"
    exit 1
}

# Compare each port flop with the mean
set worst 0.0
set worst_flop ""
set port_values {}
dict for {cell direction} $port_flops {
    set value [dict get $arrival $cell]
    lappend port_values $value
    if {abs($value - $mean) >= abs($worst)} {
        set worst [expr {$value - $mean}]
        set worst_flop $cell
    }
}
set port_values [lsort -real $port_values]
puts [format "port_skew: %s: %d port flops, clock arrival %.1f to %.1f ps" $corner [dict size $port_flops] \
    [lindex $port_values 0] [lindex $port_values end]]
puts [format "port_skew: %s: worst %+.1f ps from the mean at %s" $corner $worst $worst_flop]
set channel [open $env(SKEW_RESULT) w]
puts $channel [format "%s %.1f %.1f %.1f %.1f %d %s" $corner $worst $mean [lindex $port_values 0] \
    [lindex $port_values end] [dict size $port_flops] $parasitics]
close $channel
