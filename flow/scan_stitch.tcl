# Scan chain stitch

source flow/load.tcl
read_checkpoint 3_global_place
set block [ord::get_db_block]

# Gather the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

proc net_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Chain lengths: odd wherever the count allows, so that every chain inverts
# The kit's scan flop has only an inverted output. Each chain gets the largest odd length that fits, and the flops
# left over go two at a time to the first chains.
set base [expr {$total / $scan_chains}]
if {$base % 2 == 0} {
    incr base -1
}
set lengths [lrepeat $scan_chains $base]
set left [expr {$total - $base * $scan_chains}]
for {set k 0} {$left > 0} {set k [expr {($k + 1) % $scan_chains}]} {
    set step [expr {$left >= 2 ? 2 : 1}]
    lset lengths $k [expr {[lindex $lengths $k] + $step}]
    incr left -$step
}

# Cut the flops into one column for each chain, west to east
# Each chain runs north through the west half of its column and back south through the east half, so that it starts
# and ends near its pins on the south edge.
set report [open $build_dir/reports/scan_chains.rpt w]
set first 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set last [expr {$first + [lindex $lengths $k] - 1}]
    set column [lrange $flops $first $last]
    set first [expr {$last + 1}]
    set half [expr {[llength $column] / 2}]
    set chain [concat \
        [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $column $half end]]]

    # Link scan_in, each flop's output and scan_out
    set previous [net_of [$block findBTerm "scan_in\[$k\]"]]
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$k\]"]
    set tie [$port getNet]
    $port disconnect
    if {[llength [$previous getBTerms]]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$k"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_$k"]
        [$buffer findITerm Y] connect $previous
    }
    $port connect $previous

    # Remove the tie cell that held scan_out low
    if {$tie ne "NULL" && ![llength [$tie getBTerms]]} {
        set readers 0
        set drivers {}
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {!$readers} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $tie
        }
    }
    puts $report "chain $k flops [llength $chain] first [[lindex $chain 0 0] getName] last [[lindex $chain end 0] getName]"
}
close $report
global_connect
puts "Scan stitch: $total flops in $scan_chains chains of lengths $lengths"

write_checkpoint 4_scan_stitch
