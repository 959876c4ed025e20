# procedures that the ECO sessions share: what each cell and net was, what changed, and a
# legalization that moves only the new and resized cells

# the ECO's parasitics: every net estimated from its Steiner tree, then the extraction of the routed
# database read over the nets that it holds
proc eco_start_parasitics { build } {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/eco_start_$corner.spef
    }
}

# fillers out, the legalizer's rows set up (which the resizer needs to place each new buffer; no
# cell moves on the routed database), and the parasitics
proc eco_prepare { build } {
    remove_fillers
    detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
    eco_start_parasitics $build
}

# master, location and orientation of every cell
proc eco_cell_state { block } {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# every signal and clock net with its pins, and the master and place of each pin's cell
proc eco_net_state { block } {
    set state {}
    foreach net [$block getNets] {
        if { [$net getSigType] ni {SIGNAL CLOCK} } {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PORT [$bterm getName]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# names of the nets that are new or whose pins changed or moved
proc eco_changed_nets { block before } {
    set changed {}
    dict for {name pins} [eco_net_state $block] {
        if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
            lappend changed $name
        }
    }
    return $changed
}

# new and resized cells are legalized; every other cell is locked meanwhile
proc eco_legalize { block before } {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
             && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set added 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if { ![dict exists $before $name] } {
            incr added
        } else {
            lassign [dict get $before $name] master x y orient
            if { $master ne [[$inst getMaster] getName] } {
                incr resized
            } elseif { [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
                incr moved
            }
        }
    }
    puts "eco: $added cells added, $resized resized, $moved other cells moved"
    if { $moved > 0 } {
        puts "eco: legalization moved $moved cells that the repairs left alone"
        exit 1
    }
}

proc eco_write_list { file_name items } {
    set file [open $file_name w]
    foreach item $items {
        puts $file $item
    }
    close $file
}

# the named nets lose their wires, which the router session then routes again, and their names go
# to the list file that the router session reads
proc eco_take_wires { block names file_name } {
    set taken 0
    foreach name $names {
        set net [$block findNet $name]
        if { $net ne "NULL" && [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    puts "eco: [llength $names] nets changed, $taken wires taken off"
    eco_write_list $file_name $names
}

proc eco_read_list { file_name } {
    if { ![file exists $file_name] } {
        return {}
    }
    set file [open $file_name]
    set items [split [string trim [read $file]] "\n"]
    close $file
    return [lsearch -all -inline -not -exact $items {}]
}

# hold and removal slack of every endpoint under the limit, worst first, at one corner
proc eco_hold_misses { corner limit { pins {} } } {
    set misses {}
    set to {}
    if { [llength $pins] > 0 } {
        set to [list -to $pins]
    }
    foreach end [find_timing_paths -path_delay min -corner $corner {*}$to -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
        lappend misses [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    return $misses
}

# a buffer taken out by hand: its loads move to its input net. The resizer's remove_buffers stops
# on the mix of extracted and estimated parasitics (EST-0104).
proc eco_remove_buffer { block name } {
    set inst [$block findInst $name]
    set input_net NULL
    set output_net NULL
    foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
            set input_net [$iterm getNet]
        } elseif { [$iterm isOutputSignal] } {
            set output_net [$iterm getNet]
        }
    }
    if { $input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0 } {
        puts "eco: $name kept, since its output drives a port or a pin is open"
        return 0
    }
    foreach iterm [$output_net getITerms] {
        if { [$iterm getInst] ne $inst } {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return 1
}

# the database pin of a pin name as the timer prints it, or NULL. The database's own lookup
# (findITerm) finds no instance whose name holds brackets, since it stores them escaped.
proc eco_iterm { pin_name } {
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] != 1 } {
        return NULL
    }
    return [sta::sta_to_db_pin $pin]
}

# the nets of the pins that a report_check_types listing names as violators
proc eco_violator_nets { report } {
    set nets {}
    foreach line [split $report "\n"] {
        if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
            set iterm [eco_iterm $pin_name]
            if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    return [dict values $nets]
}

# slew and load repair with the ECO's margin. A net over the fanout limit alone is held meanwhile
# when its loads, antenna diodes aside, are within the limit: the sign-off counts fanout without
# the diodes, which the resizer counts, and a fanout buffer made every such net, routed anew, a
# detour (runs/noyon_cfe_eco_4.rst). A net over the limit without its diodes is repaired.
proc eco_repair_design { block } {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set electrical [sta::redirect_string_end]
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set fanout [sta::redirect_string_end]
    # a slew miss is reported at the load pins and a fanout miss at the driver, so the two are
    # matched by net: a net with any pin over its slew or load limit is repaired in full
    set electrical_nets [lmap net [eco_violator_nets $electrical] { $net getName }]
    set fanout_held {}
    set fanout_repaired 0
    foreach line [split $fanout "\n"] {
        # the slack column stays empty at -1
        if { ![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-\d+\s+)?\(VIOLATED\)} $line -> pin_name limit count] } {
            continue
        }
        set iterm [eco_iterm $pin_name]
        if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
            puts "eco: fanout violator $pin_name not found"
            exit 1
        }
        set net [$iterm getNet]
        if { [$net isDoNotTouch] || [$net getName] in $electrical_nets } {
            continue
        }
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if { [$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(ANTENNA_CELL) } {
                incr loads
            }
        }
        if { $loads <= $limit } {
            $net setDoNotTouch true
            lappend fanout_held $net
        } else {
            incr fanout_repaired
        }
    }
    puts "eco: [llength $fanout_held] nets over the fanout limit only by their antenna diodes held in repair_design, $fanout_repaired over it without them repaired"
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
    foreach net $fanout_held {
        $net setDoNotTouch false
    }
}

# repair_design on the given nets alone, every other signal net held meanwhile
proc eco_repair_nets { block nets } {
    set names [lmap net $nets { $net getName }]
    set held {}
    foreach net [$block getNets] {
        if { [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getName] ni $names } {
            $net setDoNotTouch true
            lappend held $net
        }
    }
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
    foreach net $held {
        $net setDoNotTouch false
    }
}

# a driver over its load limit, or whose load pins are over their slew limit, on a net that is not
# held, takes the next drive strength of its function that the flow may use. Without a larger size,
# a gate gets a buffer beside it for all its loads, and a buffer, whose wire is then too long,
# gets one beside the load pins that miss. The resizer judges such nets on their Steiner estimate,
# under the routed load, and left them: input_path[2].prefetch.rows[39] drives 0.31 pF routed
# against its 0.30 pF, the sg13g2_xor2_1 on input_path[3].queue.global_data[47] gives its six loads
# 2.51 ns against 2.507 ns in shift, and a slice buffer's A_DIN[39] reads 0.40 ns against 0.38 ns
# at the end of a sg13g2_buf_16's 1.5 mm net (runs/noyon_cfe_eco_7.rst)
proc eco_size_up_drivers { block } {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report "\n"] {
        if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
            continue
        }
        set iterm [eco_iterm $pin_name]
        if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch] } {
            continue
        }
        set net [$iterm getNet]
        foreach driver [$net getITerms] {
            if { [$driver isOutputSignal] } {
                set name [[$driver getInst] getName]
                if { ![dict exists $drivers $name] } {
                    # the net as the timer names it, from the violating pin
                    dict set drivers $name [list $driver $net [get_nets -of_objects [get_pins $pin_name]] {}]
                }
                if { ![$iterm isOutputSignal] } {
                    set entry [dict get $drivers $name]
                    dict set drivers $name [lreplace $entry 3 3 [concat [lindex $entry 3] [list $pin_name]]]
                }
            }
        }
    }
    set swaps {}
    dict for {name driver} $drivers {
        lassign $driver iterm net sta_net loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$inst getMaster] isBlock] } {
            continue
        }
        set larger NULL
        if { [regexp {^(.*)_([0-9]+)$} $master -> stem size] } {
            foreach step {2 4 8 16} {
                set candidate [[ord::get_db] findMaster ${stem}_$step]
                if { $step > $size && $candidate ne "NULL" && "${stem}_$step" ni $::env(DONT_USE_CELLS) } {
                    set larger $candidate
                    break
                }
            }
        }
        if { $larger ne "NULL" } {
            lappend swaps $inst $larger
            continue
        }
        # the buffers go in first: the resizer's own command, ahead of the swaps outside it
        incr ::eco_driver_buffers
        set buffer_name eco_driver_buffer_$::eco_driver_buffers
        set net_name eco_driver_net_$::eco_driver_buffers
        if { [string match sg13g2_buf_* $master] && [llength $loads] > 0 } {
            lassign [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getAvgXY] found x y
            insert_buffer -net $sta_net -load_pins [get_pins $loads] -buffer_cell $::env(ECO_DRIVER_BUFFER) \
                -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name $buffer_name -net_name $net_name
            puts "eco: $name ($master) has no larger size: $buffer_name beside [join $loads {, }] drives them"
        } else {
            lassign [$iterm getAvgXY] found x y
            insert_buffer -net $sta_net -buffer_cell $::env(ECO_DRIVER_BUFFER) \
                -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name $buffer_name -net_name $net_name
            puts "eco: $name ($master) has no larger size: $buffer_name beside it drives the loads of [$net getName]"
        }
    }
    foreach {inst larger} $swaps {
        puts "eco: [$inst getName] sized from [[$inst getMaster] getName] to [$larger getName] for its load"
        $inst swapMaster $larger
    }
}
set ::eco_driver_buffers 0

# a macro input of the level's own whose driver lies farther away than the reach (um, sum of x and y)
# gets a buffer beside it, for that pin alone. The sign-off's extraction read a slice buffer's
# A_DIN[34], 817 um from its sg13g2_buf_16, at 0.385 ns against 0.38 ns at the fast corner, where
# the flow's extraction read it under the limit (run noyon_cfe_eco7_timing, runs/noyon_cfe_eco_7.rst)
proc eco_buffer_far_macro_pins { block reach cell } {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { ![$master isBlock] || ([info exists ::env(PARTITION_MASTER)] && [$master getName] eq $::env(PARTITION_MASTER)) } {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            foreach driver [$net getITerms] {
                if { ![$driver isOutputSignal] || [[[$driver getInst] getMaster] isBlock] } {
                    continue
                }
                lassign [$driver getAvgXY] found driver_x driver_y
                set distance [expr { (abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0 }]
                if { $distance <= $reach } {
                    continue
                }
                set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
                if { [llength $pin] != 1 || [sta::sta_to_db_pin $pin] ne $iterm } {
                    puts "eco: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
                    exit 1
                }
                insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $cell \
                    -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
                    -buffer_name eco_macro_pin_$count -net_name eco_macro_pin_net_$count
                puts [format "eco: eco_macro_pin_%d beside %s, %.1f um from its driver %s" $count [get_full_name $pin] $distance [[$driver getInst] getName]]
                incr count
            }
        }
    }
    return $count
}

# endpoints that repair_timing -hold leaves under the margin (RSZ-0064) take delay cells on their own
# branch, one a round while any is left. In trial H of runs/noyon_cfe_eco_7.rst the hold repair
# left the scan input of input_path[3].queue.rows[309], behind an early-clocked register, at -0.111 ns
proc eco_hold_delay_cells { corner margin cell rounds { pins {} } } {
    set inserted 0
    for { set round 0 } { $round < $rounds } { incr round } {
        set misses [eco_hold_misses $corner $margin $pins]
        if { [llength $misses] == 0 } {
            break
        }
        foreach miss $misses {
            set pin [get_pins [lindex $miss 0]]
            set net [[sta::sta_to_db_pin $pin] getNet]
            set held [$net isDoNotTouch]
            $net setDoNotTouch false
            insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $cell \
                -buffer_name eco_hold_delay_$::eco_hold_delays -net_name eco_hold_delay_net_$::eco_hold_delays
            $net setDoNotTouch $held
            puts [format "eco: delay cell eco_hold_delay_%d for %s at %.3f ns" $::eco_hold_delays [lindex $miss 0] [lindex $miss 1]]
            incr ::eco_hold_delays
            incr inserted
        }
    }
    return $inserted
}
set ::eco_hold_delays 0

# the input pins of every SRAM macro, which the ECO holds to a wider hold margin
proc eco_macro_input_pins { block } {
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { [$master isBlock] && [$master getName] in $::env(MACRO_NAMES) } {
            foreach iterm [$inst getITerms] {
                if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
                    lappend pins [eco_timer_pin $iterm]
                }
            }
        }
    }
    return $pins
}

# pins over their slew or load limit at any loaded corner, in the mode of the session
proc eco_electrical_misses { label } {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set misses {}
    foreach line [split $report "\n"] {
        if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
            lappend misses $line
        }
    }
    puts "\n== $label: [llength $misses] pins over their slew or load limit"
    foreach line [lrange $misses 0 19] {
        puts "  $line"
    }
    return $misses
}

# a clock pin of a register or clock gate that lies farther from the driver of its clock net than
# the reach (um, x and y summed) takes its clock through a new leaf buffer, on the way from the
# driver to the centre of its group of such pins and at most the span from that centre, and a
# clock buffer farther than the repeater reach takes a repeater halfway. Run noyon_cfe_route_15's
# tree left leaf buffers of the merge's gated clock 1,300 um from their registers (slice_drops),
# with 0.50 to 0.63 ns of clock-pin slew at the slow corner against the sign-off's 150 ps at
# typical, and moved leaf buffers up to 1,844 um from their driver. On that tree stage, leaf
# buffers at the groups' centres left 3 clock pins over 0.15 ns at the slow corner, against 17,
# but took four of those registers from 4.753 to 5.097 ns, since the long wire then ended at one
# buffer input with a slow edge. At 600 um from the centre those registers read 4.900 ns with
# 0.164 ns of clock-pin slew, and with the repeaters beyond 1,000 um as well the latest register
# of the level reads 4.882 ns against 4.981 ns, and the latest of cfg_clk 2.700 ns against
# 2.749 ns. Returns the names of the nets that lost pins; their extraction no longer fits them.
proc eco_clock_far_pins { block reach span cell repeater_reach repeater_cell } {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set driver_nets {}
    set nets {}
    foreach net [$block getNets] {
        if { [$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] } {
            lappend nets $net
        }
    }
    foreach net $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
                set driver $iterm
            }
        }
        if { $driver eq "" || [[[$driver getInst] getMaster] isBlock] } {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        set far_buffers {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            # an antenna diode's input is no clock pin and needs no leaf buffer
            if { ![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq $::env(ANTENNA_CELL) } {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) }]
            if { [string match $::env(ECO_CLOCK_BUFFERS) [$master getName]] } {
                if { $distance > $repeater_reach } {
                    lappend far_buffers [list [eco_timer_pin $iterm] $x $y $distance]
                }
            } elseif { $distance > $reach } {
                lappend far [list $iterm $x $y]
            }
        }
        foreach load $far_buffers {
            lassign $load pin x y distance
            set middle_x [expr { ($x + $driver_x) / 2.0 / $dbu }]
            set middle_y [expr { ($y + $driver_y) / 2.0 / $dbu }]
            insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $repeater_cell \
                -location [list $middle_x $middle_y] -buffer_name eco_clock_repeater_$count -net_name eco_clock_repeater_net_$count
            puts [format "eco: eco_clock_repeater_%d halfway to %s, %.0f um from its driver %s on %s" \
                      $count [get_full_name $pin] $distance [[$driver getInst] getName] [$net getName]]
            if { [$net getName] ni $driver_nets } {
                lappend driver_nets [$net getName]
            }
            incr count
        }
        # each far pin joins the first group whose first pin lies within the reach of it
        set groups {}
        foreach load $far {
            lassign $load iterm x y
            set joined 0
            for { set index 0 } { $index < [llength $groups] } { incr index } {
                lassign [lindex $groups $index 0] first first_x first_y
                if { (abs($x - $first_x) + abs($y - $first_y)) <= $reach * $dbu } {
                    lset groups $index [concat [lindex $groups $index] [list $load]]
                    set joined 1
                    break
                }
            }
            if { !$joined } {
                lappend groups [list $load]
            }
        }
        foreach group $groups {
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                lassign $load iterm x y
                lappend pins [eco_timer_pin $iterm]
                set sum_x [expr { $sum_x + $x }]
                set sum_y [expr { $sum_y + $y }]
            }
            set centre_x [expr { $sum_x / [llength $group] / $dbu }]
            set centre_y [expr { $sum_y / [llength $group] / $dbu }]
            set distance [expr { (abs($centre_x * $dbu - $driver_x) + abs($centre_y * $dbu - $driver_y)) / $dbu }]
            set share [expr { $distance > $span ? double($span) / $distance : 1.0 }]
            set buffer_x [expr { $centre_x + ($driver_x / double($dbu) - $centre_x) * $share }]
            set buffer_y [expr { $centre_y + ($driver_y / double($dbu) - $centre_y) * $share }]
            insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $cell \
                -location [list $buffer_x $buffer_y] -buffer_name eco_clock_leaf_$count -net_name eco_clock_leaf_net_$count
            puts [format "eco: eco_clock_leaf_%d takes %d clock pins of %s, %.0f um from its driver %s, first %s" \
                      $count [llength $pins] [$net getName] $distance [[$driver getInst] getName] [get_full_name [lindex $pins 0]]]
            if { [$net getName] ni $driver_nets } {
                lappend driver_nets [$net getName]
            }
            incr count
        }
    }
    return $driver_nets
}

# the timer's pin of a database pin
proc eco_timer_pin { iterm } {
    set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] != 1 || [sta::sta_to_db_pin $pin] ne $iterm } {
        puts "eco: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        exit 1
    }
    return $pin
}

# the register tree of a clock, below the buffer that the tree builder names clkbuf_regs_*_CLOCK,
# takes the given number of buffers ahead of that buffer, for clocks whose registers at the level
# arrive earlier than those of the partitions that the same clock reaches. Each entry is a clock
# and a count; the reason for each stands beside the setting. Returns the names of the nets that
# lost pins.
proc eco_register_tree_delay { block entries cell } {
    set driver_nets {}
    set count 0
    foreach { clock buffers } $entries {
        set roots {}
        foreach inst [$block getInsts] {
            if { [string match "clkbuf_regs_*_$clock" [$inst getName]] } {
                lappend roots $inst
            }
        }
        if { [llength $roots] != 1 } {
            puts "eco: [llength $roots] register tree roots of $clock, one expected"
            exit 1
        }
        set root [lindex $roots 0]
        lassign [$root getLocation] x y
        for { set index 0 } { $index < $buffers } { incr index } {
            set input [[$root findITerm A] getNet]
            set pin [eco_timer_pin [$root findITerm A]]
            lappend driver_nets [$input getName]
            insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $cell \
                -location [list [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }]] \
                -buffer_name eco_register_tree_delay_$count -net_name eco_register_tree_delay_net_$count
            puts "eco: eco_register_tree_delay_$count ahead of [$root getName] on $clock"
            set root [[ord::get_db_block] findInst eco_register_tree_delay_$count]
            incr count
        }
    }
    return $driver_nets
}
