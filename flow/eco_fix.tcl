# ECO on the routed ECO database, first session: the misses that the ECO's router session left,
# repaired on that session's own extraction. The ECO's functional repairs time the nets that they
# change, the clock nets of the far clock pins among them, on Steiner estimates, and its router
# session (run noyon_cfe_eco_19) then read -0.209 ns of setup on three endpoints, hold misses at
# the slice_counts registers at every corner (-0.073 ns at slow) and one delay cell of the shift
# session over its load limit. Every net keeps its wires and extraction except those that this
# session changes, which are estimated and lose their wires for the router session
# (flow/eco_fix_route.tcl). Ahead of the repairs, a register of the level clocked later than the
# partitions' latest register moves to an earlier leaf net of its clock gate, and hold delay cells
# on paths under the setup margin step down to shorter ones where hold allows.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/spanning_nets.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/route_layers.tcl

remove_fillers
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/eco_end_$corner.spef
}
# the global router follows the edits: on this database without it, the first resize of
# repair_timing stopped with signal 11 in the router's callback (GlobalRouter::addDirtyNet from
# dbInst::swapMaster, first run of this stage). Its routes are not kept: the router session
# routes the changed nets from a global route of its own.
global_route -start_incremental
puts "\n== before the last repairs, on the extraction of the ECO's router session"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
eco_electrical_misses "before the last repairs"

# the first cell upstream of a clock pin that is no clock buffer: the clock gate or port whose
# tree the pin hangs on
proc eco_clock_root { pin } {
    while { 1 } {
        set driver [sta::net_driver_pins [get_nets -of_objects $pin]]
        if { [llength $driver] != 1 } {
            return ""
        }
        set cell [get_cells -quiet -of_objects $driver]
        if { [llength $cell] != 1 || ![string match $::env(ECO_CLOCK_BUFFERS) [get_property $cell ref_name]] } {
            return [get_full_name $driver]
        }
        set pin [get_pins [get_full_name $cell]/A]
    }
}

# a register of the level whose clock arrives later than the latest register of the partitions
# (ECO_FIX_CLOCK_LATEST) takes its clock from the clock net of the latest register of the same
# clock gate within the reach (um, x and y summed) that arrives at least 0.02 ns before that
# limit; the clock buffers that it leaves without a load come out. On the routed ECO database of the layout
# with B7, slice_drops[2] arrived at 4.884 ns behind a repeater and a leaf buffer of its own,
# 0.086 ns after the latest register of the partitions and 0.097 ns after slice_drops[4] to [7],
# whose leaf buffer lies beside it, and it set the skew across the levels (1.279 ns against
# release 1.0's 1.247 ns). Returns the names of the registers moved.
proc eco_late_clock_pins { block clock latest reach } {
    set dbu [$block getDbUnitsPerMicron]
    set late {}
    set early {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lassign [$iterm getAvgXY] found x y
        if { $arrival > $latest } {
            lappend late [list $pin $iterm $x $y $arrival]
        } elseif { $arrival <= $latest - 0.02 } {
            lappend early [list $pin $iterm $x $y $arrival]
        }
    }
    set moved {}
    foreach entry $late {
        lassign $entry pin iterm x y arrival
        set root [eco_clock_root $pin]
        set best ""
        set best_distance 0
        foreach other $early {
            lassign $other other_pin other_iterm other_x other_y other_arrival
            set distance [expr { (abs($x - $other_x) + abs($y - $other_y)) / double($dbu) }]
            if { $distance <= $reach && ($best eq "" || $other_arrival > [lindex $best 4])
                 && [eco_clock_root $other_pin] eq $root } {
                set best $other
                set best_distance $distance
            }
        }
        if { $best eq "" } {
            puts [format "eco: %s arrives at %.3f ns, with no earlier register of its clock gate within %s um" \
                      [get_full_name $pin] $arrival $reach]
            continue
        }
        lassign $best other_pin other_iterm other_x other_y other_arrival
        set old_net [$iterm getNet]
        set new_net [$other_iterm getNet]
        $iterm disconnect
        $iterm connect $new_net
        puts [format "eco: %s (%.3f ns) takes its clock from %s of %s (%.3f ns), %.0f um away" [get_full_name $pin] \
                  $arrival [$new_net getName] [get_full_name $other_pin] $other_arrival $best_distance]
        lappend moved [list $pin $other_pin]
        # clock buffers left without a load come out, up the tree
        while { 1 } {
            set loads 0
            set driver ""
            foreach other [$old_net getITerms] {
                if { [$other isOutputSignal] } {
                    set driver [$other getInst]
                } else {
                    incr loads
                }
            }
            if { $loads > 0 || $driver eq "" || ![string match $::env(ECO_CLOCK_BUFFERS) [[$driver getMaster] getName]] } {
                break
            }
            set input_net [[$driver findITerm A] getNet]
            puts "eco: [$driver getName] drives no load now and comes out"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
            set old_net $input_net
        }
    }
    # their arrivals with the changed clock nets on Steiner estimates
    foreach pair $moved {
        lassign $pair pin other_pin
        puts [format "eco: %s now at %.3f ns, %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise] \
                  [get_full_name $other_pin] [get_property $other_pin arrival_max_rise]]
    }
    return [lmap pair $moved { get_full_name [lindex $pair 0] }]
}

# the least hold slack through a pin at any corner, less the wider margin of SRAM inputs
# (ECO_MACRO_HOLD_MARGIN) where the path ends at one
proc eco_hold_slack_through { pin } {
    set worst 1e9
    set wider [expr { $::env(ECO_MACRO_HOLD_MARGIN) - $::env(ECO_HOLD_MARGIN) }]
    foreach corner $::env(CORNERS) {
        foreach end [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1000 \
                         -endpoint_path_count 1 -slack_max $::env(ECO_MACRO_HOLD_MARGIN)] {
            set slack [get_property $end slack]
            set cell [get_cells -quiet -of_objects [get_property $end endpoint]]
            if { [llength $cell] == 1 && [get_property $cell ref_name] in $::env(MACRO_NAMES) } {
                set slack [expr { $slack - $wider }]
            }
            set worst [expr { min($worst, $slack) }]
        }
    }
    return $worst
}

# a hold delay cell on a path under the setup margin takes the next shorter delay cell of the
# ladder while the hold slack through it stays at the hold margin at every corner. Run
# noyon_cfe_eco_fix_1 missed the sign-off's setup at u_uplink.count[1] and up_data[7], from the
# port up_ready, through the route stage's hold35444 (sg13g2_dlygate4sd3_1, 0.718 ns) and
# hold35453 (sg13g2_dlygate4sd2_1, 0.428 ns), and the sign-off's parasitics read their hold 0.30 to
# 0.40 ns above what those endpoints need at the fast corner. Taking the cells out altogether left
# the flow's extraction at +0.033 ns of hold there, under the margin, and hold repair put delay
# cells back (runs/noyon_cfe_group_lists.rst). The cells are listed first, since an edit ends the
# timer's paths.
proc eco_trim_delay_cells { setup_margin hold_margin ladder } {
    set cells {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_margin] {
        set label [format "%s at %.3f ns" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        foreach point [get_property $end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if { [llength $cell] == 1 && [get_property $cell ref_name] in $ladder && ![dict exists $cells [get_full_name $cell]] } {
                dict set cells [get_full_name $cell] $label
            }
        }
    }
    set trimmed 0
    dict for {name label} $cells {
        set cell [get_cells $name]
        if { [[[[sta::sta_to_db_inst $cell] findITerm X] getNet] isDoNotTouch] } {
            continue
        }
        set from [get_property $cell ref_name]
        set step [lsearch -exact $ladder $from]
        set output [get_pins $name/X]
        while { $step < [llength $ladder] - 1 } {
            replace_cell $cell [lindex $ladder [expr { $step + 1 }]]
            if { [eco_hold_slack_through $output] < $hold_margin } {
                replace_cell $cell [lindex $ladder $step]
                break
            }
            incr step
        }
        if { [lindex $ladder $step] ne $from } {
            set hold [eco_hold_slack_through $output]
            set hold [expr { $hold > 1e8 ? "no hold path under $::env(ECO_MACRO_HOLD_MARGIN) ns" : [format "%.3f ns" $hold] }]
            puts "eco: $name $from to [lindex $ladder $step], hold through it $hold, on the path to $label"
            incr trimmed
        }
    }
    puts "eco: $trimmed of [dict size $cells] hold delay cells on paths under $setup_margin ns of setup trimmed"
    return $trimmed
}

set before_cells [eco_cell_state $block]
set before_nets [eco_net_state $block]
set spanning {}
if { [info exists ::env(PARTITION_MASTER)] } {
    set spanning [spanning_nets $block $::env(PARTITION_MASTER)]
}
foreach net $spanning {
    $net setDoNotTouch true
}
# edits outside the resizer leave the estimator's state unfit for repair_design (EST-0104): every
# net is estimated again and the extraction read back over it, the changed clock nets too
if { [llength [eco_late_clock_pins $block core_clk $::env(ECO_FIX_CLOCK_LATEST) $::env(ECO_FIX_CLOCK_REACH)]] > 0 } {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/eco_end_$corner.spef
    }
}
eco_repair_design $block
eco_trim_delay_cells $::env(ECO_FIX_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_FIX_DELAY_LADDER)
repair_timing -setup -setup_margin $::env(ECO_FIX_SETUP_MARGIN) -skip_pin_swap {*}$::env(SETUP_REPAIR_LIMITS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach corner $::env(CORNERS) {
    eco_hold_delay_cells $corner $::env(ECO_HOLD_MARGIN) $::env(ECO_DELAY_CELL) 4
}
foreach net $spanning {
    $net setDoNotTouch false
}
# a driver still over its load limit takes the next size or a buffer beside it, the nets across the
# partitions included: the shift session's delay cell eco_shift_delay_135374 of run noyon_cfe_eco_19
# drove 0.35 pF against 0.30 pF once routed, on such a net to reset pins 1,700 um away, which
# repair_design left since the net was held. The new buffers are numbered after the ECO's.
set ::eco_driver_buffers 1000
eco_size_up_drivers $block
eco_legalize $block $before_cells

set changed [eco_changed_nets $block $before_nets]
eco_take_wires $block $changed $build/eco_fix_nets.txt

puts "\n== after the last repairs, changed nets on Steiner estimates"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
eco_electrical_misses "after the last repairs"
write_db $::env(OUTPUT)
