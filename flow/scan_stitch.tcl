proc scan_flops_of_clock { clock } {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if { [$inst findITerm SCD] ne "NULL" } {
            lappend flops $inst
        }
    }
    return $flops
}

proc net_of_bterm { block name } {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
        error "no port $name"
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net { block inst } {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# a port tied off in the rtl gives up its constant
proc free_output_port { block name } {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if { $old eq "NULL" } {
        return
    }
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if { [$iterm isOutputSignal] } {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
    }
}

# chain order: strips from west to east, each run north to south on its west half and back north on its east half
proc order_chain { flops } {
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr { [llength $points] / 2 }]
    set down [lsort -integer -decreasing -index 2 [lrange $points 0 [expr { $half - 1 }]]]
    set up [lsort -integer -increasing -index 2 [lrange $points $half end]]
    set order {}
    foreach point [concat $down $up] {
        lappend order [lindex $point 0]
    }
    return $order
}

proc stitch_scan_chains { block chains scan_enable scan_in scan_out } {
    set enable_net [net_of_bterm $block $scan_enable]
    set seen [dict create]
    set total 0
    foreach entry $chains {
        lassign [split $entry :] clock indices
        set indices [split $indices ,]
        set flops {}
        foreach name [split $clock +] {
            lappend flops {*}[scan_flops_of_clock $name]
        }
        foreach inst $flops {
            if { [dict exists $seen $inst] } {
                error "[$inst getName] is clocked by [dict get $seen $inst] and $clock"
            }
            dict set seen $inst $clock
        }
        set count [llength $flops]
        set chain_count [llength $indices]
        if { $count < $chain_count } {
            error "clock $clock has $count scan flops for $chain_count chains"
        }
        set flops [lsort -command {apply {{a b} {
            expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
        }}} $flops]

        set start 0
        for { set chain 0 } { $chain < $chain_count } { incr chain } {
            set end [expr { ($chain + 1) * $count / $chain_count }]
            set members [order_chain [lrange $flops $start [expr { $end - 1 }]]]
            set start $end
            set index [lindex $indices $chain]

            set previous [net_of_bterm $block "${scan_in}\[$index\]"]
            foreach inst $members {
                [$inst findITerm SCE] connect $enable_net
                [$inst findITerm SCD] connect $previous
                set previous [output_net $block $inst]
            }
            set port "${scan_out}\[$index\]"
            free_output_port $block $port
            [$block findBTerm $port] connect $previous
            puts "scan chain $index: clock $clock, [llength $members] flops"
            incr total [llength $members]
        }
    }

    # every scan flop is on a chain
    foreach inst [$block getInsts] {
        if { [$inst findITerm SCD] ne "NULL" && ![dict exists $seen $inst] } {
            error "scan flop [$inst getName] belongs to no chain clock"
        }
    }
    puts "scan: $total flops stitched"
}
