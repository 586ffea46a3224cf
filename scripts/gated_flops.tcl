# Clock gating of the flops in a layout

set check_name gated_flops
set check_title "GATED FLOPS"
source scripts/steps.tcl
source flow/settings.tcl
set limit 90.0

if {![info exists env(LAYOUT_DEF)] || ![file readable $env(LAYOUT_DEF)]} {
    verdict 0 "missing layout, set LAYOUT_DEF"
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $env(LAYOUT_DEF)
set block [ord::get_db_block]
puts "gated_flops: tracing the flop clocks of $env(LAYOUT_DEF)"

# Driver of a net, as {pin TERM}, {port TERM} or {none}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return none
}

# A gate whose enable or test enable is tied high never closes, so it does not count.
proc tied_high {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [driver_of $net] kind driver
    expr {$kind eq "pin" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]}
}

# What drives a clock net, back through buffers and inverters: gate, port or the cell that breaks the trace
proc clock_source {net} {
    global sources
    if {[dict exists $sources [$net getName]]} {
        return [dict get $sources [$net getName]]
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} {
        set source "undriven net [$net getName]"
    } elseif {$kind eq "port"} {
        set source "port [$driver getName]"
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
            if {[tied_high [$inst findITerm ENA]] || [tied_high [$inst findITerm SE]]} {
                set source "gate held open [$inst getName]"
            } else {
                set source gate
            }
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                set source "unconnected $master [$inst getName]"
            } else {
                set source [clock_source [$input getNet]]
            }
        } else {
            set source "$master [$inst getName]"
        }
    }
    dict set sources [$net getName] $source
    return $source
}

# Trace each flop's clock pin
set sources {}
set flops 0
set gated 0
set ungated {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    # Leave out the spare flops, whose clock pins stay tied low until a metal change uses them
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        set source "no clock net"
    } else {
        set source [clock_source [$clock getNet]]
    }
    if {$source eq "gate"} {
        incr gated
    } else {
        set unit [expr {[string first . [$inst getName]] < 0 ? "top" : [lindex [split [$inst getName] .] 0]}]
        dict lappend ungated "$unit: $source" [$inst getName]
    }
}
if {!$flops} {
    verdict 0 "no flops in $env(LAYOUT_DEF)"
}

# Report the ungated flops by unit and clock source
puts "gated_flops: $gated of $flops flops behind a clock gate, $spare_flops spare flops left out"
dict for {group names} $ungated {
    puts [format "gated_flops: ungated %5d  %s" [llength $names] $group]
}
set share [expr {100.0 * $gated / $flops}]
verdict [expr {$share >= $limit}] [format "%.1f%% of %d flops behind clock gates (limit %.0f%%)" $share $flops $limit]
