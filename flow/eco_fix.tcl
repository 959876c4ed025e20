# ECO on the routed ECO database, first session: the misses that the ECO's router session left,
# repaired on that session's own extraction. The ECO's functional repairs time the nets that they
# change, the clock nets of the far clock pins among them, on Steiner estimates, and its router
# session (run noyon_cfe_eco_19) then read -0.209 ns of setup on three endpoints, hold misses at
# the slice_counts registers at every corner (-0.073 ns at slow) and one delay cell of the shift
# session over its load limit. Every net keeps its wires and extraction except those that this
# session changes, which are estimated and lose their wires for the router session
# (flow/eco_fix_route.tcl).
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
puts "\n== before the last repairs, on the extraction of the ECO's router session"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
eco_electrical_misses "before the last repairs"

set before_cells [eco_cell_state $block]
set before_nets [eco_net_state $block]
set spanning {}
if { [info exists ::env(PARTITION_MASTER)] } {
    set spanning [spanning_nets $block $::env(PARTITION_MASTER)]
}
foreach net $spanning {
    $net setDoNotTouch true
}
# hold delay cells on paths under the setup margin come out, and hold repair then puts back only
# what each endpoint needs, as in the ECO's functional session: on this stage's first full run
# (noyon_cfe_eco_fix_1) setup repair stopped at +0.009 ns on the paths from the port up_ready,
# which hold delay cells of the route stage lengthen (hold35444, 0.718 ns at the slow corner),
# while the sign-off's extraction of that layout read -0.014 ns of setup there and +0.30 to +0.41 ns
# of hold at the fast corner
set hold_cells {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $::env(ECO_FIX_SETUP_MARGIN)] {
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if { [llength $cell] == 1 && [string match $::env(ECO_HOLD_CELLS) [get_property $cell ref_name]] } {
            set name [get_full_name $cell]
            set net [[[sta::sta_to_db_inst $cell] findITerm X] getNet]
            if { $name ni $hold_cells && ![$net isDoNotTouch] } {
                lappend hold_cells $name
            }
        }
    }
}
puts "eco: [llength $hold_cells] hold delay cells on paths under the setup margin: $hold_cells"
foreach name $hold_cells {
    eco_remove_buffer $block $name
}
# a hand edit leaves the estimator with nets to update, and the next resizer command then stops with
# EST-0104 (runs/noyon_cfe_eco_4.rst): every net is estimated again and the extraction read back over it
if { [llength $hold_cells] > 0 } {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/eco_end_$corner.spef
    }
}
# the global router follows the repairs: on this database without it, the first resize of
# repair_timing stopped with signal 11 in the router's callback (GlobalRouter::addDirtyNet from
# dbInst::swapMaster, first run of this stage). Its routes are not kept: the router session routes the changed nets from a global route of its own.
global_route -start_incremental
eco_repair_design $block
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
set taken 0
foreach name $changed {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
puts "eco: [llength $changed] nets changed, $taken wires taken off"
eco_write_list $build/eco_fix_nets.txt $changed

puts "\n== after the last repairs, changed nets on Steiner estimates"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
eco_electrical_misses "after the last repairs"
write_db $::env(OUTPUT)
