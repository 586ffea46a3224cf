# Scan chains of a layout

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $env(LAYOUT_DEF)
set block [ord::get_db_block]

proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
        return buffer
    }
    if {[string match INV* $master] || [string match CKINV* $master]} {
        return inverter
    }
    return ""
}

# Scan inputs and scan outputs that a net reaches through repeaters, as {kind object inverted}
proc scan_readers {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind ne ""} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_readers [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    return $found
}

# Count the scan flops
set scan_flops {}
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    # Leave out the spare cells, whose scan pins stay tied low until a metal change uses them
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        if {[$inst findITerm SI] ne "NULL"} {
            incr spare_flops
        }
    } elseif {[$inst findITerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
puts "scan_chains: [dict size $scan_flops] scan flops, $plain_flops flops without scan, $spare_flops spare flops left out"

# Follow each chain from its scan input, each flop inverting through QN
set table [open $env(CHAIN_TABLE) w]
set broken 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "scan_chains: chain $k: no net on scan_in\[$k\]"
        incr broken
        continue
    }
    set net [$port getNet]
    set inverted 0
    set length 0
    set end ""
    while {$end eq ""} {
        set readers [scan_readers $net $inverted]
        if {[llength $readers] != 1} {
            set end "[llength $readers] scan readers on net [$net getName]"
            break
        }
        lassign [lindex $readers 0] kind object inverted
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$k\]"} {
                set end "ends at [$object getName]"
            } else {
                set end ok
            }
            break
        }
        if {[dict get $scan_flops [$object getName]]} {
            set end "returns to [$object getName]"
            break
        }
        dict set scan_flops [$object getName] 1
        incr length
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "[$object getName] has no QN net"
        }
    }
    if {$end ne "ok"} {
        puts "scan_chains: chain $k: broken after $length flops: $end"
        incr broken
        continue
    }
    puts "scan_chains: chain $k: $length flops, [expr {$inverted ? "inverting" : "not inverting"}]"
    puts $table "$k $length $inverted"
}
close $table

set unchained 0
dict for {name seen} $scan_flops {
    if {!$seen} {
        incr unchained
    }
}
puts "scan_chains: $unchained scan flops on no chain"
if {$broken || $unchained} {
    puts "scan_chains: $broken broken chains, $unchained flops off the chains"
    exit 1
}

# Write the netlist to shift through
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST)
