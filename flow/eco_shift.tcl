# ECO on the routed database, first session: hold and removal in scan shift, which the layout
# stages repair with the functional constraints only. The shift constraints at both corners,
# the routed extraction for unchanged nets and Steiner estimates for changed ones.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/spanning_nets.tcl
source $::env(FLOW_DIR)/eco_common.tcl

eco_prepare $build

set margin $::env(HOLD_MARGIN)
set before_misses [eco_hold_misses fast $margin]
puts "\n== shift mode before the ECO: [llength $before_misses] endpoints under $margin ns of hold or removal slack"
foreach miss [lrange $before_misses 0 19] {
    puts [format "  %-70s %7.3f" {*}$miss]
}
set before_cells [eco_cell_state $block]
set before_nets [eco_net_state $block]

# nets across the partitions are held (the legalizer cannot place a buffer beside them); an
# endpoint on such a net gets a delay cell beside it, between the net and the endpoint
set spanning {}
if { [info exists ::env(PARTITION_MASTER)] } {
    set spanning [spanning_nets $block $::env(PARTITION_MASTER)]
}
foreach net $spanning {
    $net setDoNotTouch true
}
# pins over their slew or load limit in shift, which the layout stages never time: a driver over
# its load limit takes the next drive strength, and the nets that still miss are repaired alone,
# every other net held. repair_design over the whole design in this session (run noyon_cfe_eco_6)
# put 61 buffers on 45 nets, most for the fanout limit, and the functional repairs after it ended
# 0.32 ns worse in setup (runs/clean_rebuild.rst)
eco_electrical_misses "shift mode before the ECO"
# clock pins far from their clock driver, first, so that every repair of both sessions sees their
# new clock; the extraction that both sessions read then drops the nets that lost those pins
set clock_nets [eco_clock_far_pins $block $::env(ECO_CLOCK_PIN_REACH) $::env(ECO_CLOCK_LEAF_SPAN) $::env(ECO_CLOCK_LEAF_BUFFER) \
                    $::env(ECO_CLOCK_REPEATER_REACH) $::env(ECO_CLOCK_REPEATER)]
lappend clock_nets {*}[eco_register_tree_delay $block $::env(ECO_REGISTER_TREE_DELAY) $::env(ECO_CLOCK_REPEATER)]
set clock_nets [lsort -unique $clock_nets]
eco_write_list $build/eco_clock_nets.txt $clock_nets
if { [llength $clock_nets] > 0 } {
    foreach corner $::env(CORNERS) {
        if { [catch { exec python3 $::env(FLOW_DIR)/spef_drop_nets.py $build/eco_start_$corner.spef $build/eco_clock_nets.txt } message] } {
            puts "eco: $message"
            exit 1
        }
        puts $message
    }
}
eco_buffer_far_macro_pins $block $::env(ECO_MACRO_PIN_REACH) $::env(ECO_DRIVER_BUFFER)
eco_size_up_drivers $block
# edits outside the resizer leave nets for the estimator to update (EST-0104): estimated again,
# with the extraction read back over the unchanged nets
eco_start_parasitics $build
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set shift_electrical [sta::redirect_string_end]
set repaired {}
foreach net [eco_violator_nets $shift_electrical] {
    if { ![$net isDoNotTouch] } {
        lappend repaired $net
    }
}
puts "eco: [llength $repaired] nets over their slew or load limit in shift repaired alone: [lmap net $repaired { $net getName }]"
eco_repair_nets $block $repaired
repair_timing -hold -hold_margin $margin

set delay_cell $::env(ECO_DELAY_CELL)
set inserted 0
set held_loads {}
foreach miss [eco_hold_misses fast $margin] {
    set pin [get_pins [lindex $miss 0]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { [$net isDoNotTouch] } {
        dict lappend held_loads [$net getName] [lindex $miss 0]
    }
}
dict for {net_name loads} $held_loads {
    set net [$block findNet $net_name]
    $net setDoNotTouch false
    insert_buffer -net $net_name -load_pins $loads -buffer_cell $delay_cell \
        -buffer_name eco_shift_delay_$inserted -net_name eco_shift_delay_net_$inserted
    $net setDoNotTouch true
    puts "eco: delay cell on $net_name for [llength $loads] loads"
    incr inserted
}
# removal at the pins that a reset port drives: in test mode the tester moves each reset in step with
# the shift clocks, and the port's budget counts from the mean clock arrival. The top alone takes that
# mean over its own registers; the flat view takes it over the partitions' registers too, which the
# tree reaches earlier. On noyon_cfe_signoff_10 the core reset synchronizer read +0.084 ns of removal
# at the fast corner here and -0.033 ns in flat timing, so these pins keep a margin that covers the
# gap (0.117 ns) on top of the level's: a delay cell between the port's net and the pins under it.
# The scan inputs count from the same mean, and keep the same margin: on release build 5 the first
# register of chain 33 read +0.070 ns of hold in the sign-off and -0.024 ns in flat timing
set reset_margin $::env(ECO_SHIFT_RESET_MARGIN)
set reset_ports [get_ports {core_rst_n cfg_rst_n smp_rst_n0 smp_rst_n1 smp_rst_n2 smp_rst_n3 scan_in[*]}]
for { set round 0 } { $round < 2 } { incr round } {
    set reset_loads {}
    foreach end [find_timing_paths -path_delay min -corner fast -from $reset_ports -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $reset_margin] {
        set pin [get_property $end endpoint]
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend reset_loads [$net getName] [get_full_name $pin]
        puts [format "eco: removal or hold %.3f ns at %s, under the reset and scan ports' margin of %.2f ns" \
                  [get_property $end slack] [get_full_name $pin] $reset_margin]
    }
    if { [dict size $reset_loads] == 0 } {
        break
    }
    dict for {net_name loads} $reset_loads {
        set net [$block findNet $net_name]
        set held [$net isDoNotTouch]
        $net setDoNotTouch false
        insert_buffer -net $net_name -load_pins $loads -buffer_cell $delay_cell \
            -buffer_name eco_shift_delay_$inserted -net_name eco_shift_delay_net_$inserted
        $net setDoNotTouch $held
        puts "eco: delay cell eco_shift_delay_$inserted on $net_name for [llength $loads] reset or scan loads"
        incr inserted
    }
}
set reset_after [find_timing_paths -path_delay min -corner fast -from $reset_ports -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $reset_margin]
puts "eco: [llength $reset_after] pins driven by reset or scan ports under $reset_margin ns of removal or hold slack after the delay cells"

foreach net $spanning {
    $net setDoNotTouch false
}
eco_legalize $block $before_cells

set after_misses [eco_hold_misses fast $margin]
puts "\n== shift mode after the ECO: [llength $after_misses] endpoints under $margin ns of hold or removal slack"
foreach miss [lrange $after_misses 0 19] {
    puts [format "  %-70s %7.3f" {*}$miss]
}
eco_electrical_misses "shift mode after the ECO"
set changed [eco_changed_nets $block $before_nets]
puts "eco: [llength $changed] nets changed in shift mode"
eco_write_list $build/eco_shift_nets.txt $changed
write_db $::env(OUTPUT)
