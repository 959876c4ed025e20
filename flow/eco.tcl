# ECO on the routed database, second session: the functional repairs. The unchanged nets keep
# their wires and their extraction, the changed nets are estimated from their Steiner trees, only
# the new and resized cells are legalized, and only the changed nets lose their wires, for the
# router session (eco_route.tcl).
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/spanning_nets.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# changed nets are estimated from their Steiner trees, the rest keep the extraction
eco_prepare $build
puts "\n== before the functional ECO"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the state before any change; the shift session's changes count as changes too
set route_nets [eco_read_list $build/eco_shift_nets.txt]
set before_cells [eco_cell_state $block]
set before_nets [eco_net_state $block]

set spanning {}
if { [info exists ::env(PARTITION_MASTER)] } {
    set spanning [spanning_nets $block $::env(PARTITION_MASTER)]
    puts "eco: [llength $spanning] nets across the partitions kept out of repair"
}
foreach net $spanning {
    $net setDoNotTouch true
}
# useful skew: a listed register whose launch paths miss setup takes its clock from higher up its
# branch of the tree, at least the given time earlier at the slow corner. Each entry is a register
# pattern and a time in ns; the reason for each stands beside the level's setting.
proc clock_net_above { net } {
    # the input net of the buffer that drives this clock net, or NULL at a port or a gate
    foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        if { ![string match $::env(ECO_CLOCK_BUFFERS) [[$inst getMaster] getName]] } {
            return NULL
        }
        foreach input [$inst getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
                return [$input getNet]
            }
        }
    }
    return NULL
}
set early_clocked {}
if { [info exists ::env(ECO_EARLY_CLOCK)] } {
    foreach {pattern advance} $::env(ECO_EARLY_CLOCK) {
        set cells [get_cells -quiet $pattern]
        if { [llength $cells] == 0 } {
            puts "eco: no register matches $pattern"
            exit 1
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            set clock_pin [get_pins [get_full_name $cell]/CLK]
            set clock_iterm [$inst findITerm CLK]
            set arrival [get_property $clock_pin arrival_max_rise]
            # the register's own input loses what its clock gains
            set input_slack [get_property [get_pins [get_full_name $cell]/D] slack_max]
            if { $input_slack < $advance + $::env(ECO_SETUP_MARGIN) } {
                puts [format "eco: %s keeps its clock: its input has %.3f ns of setup slack" [get_full_name $cell] $input_slack]
                continue
            }
            set net [$clock_iterm getNet]
            set chosen NULL
            while { 1 } {
                set above [clock_net_above $net]
                if { $above eq "NULL" } {
                    break
                }
                set net $above
                # the arrival at the sinks of this net, from its driver's output
                set driver_arrival {}
                foreach iterm [$net getITerms] {
                    if { [$iterm isInputSignal] } {
                        set driver_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                        break
                    }
                }
                if { $driver_arrival ne "" && $arrival - $driver_arrival >= $advance } {
                    set chosen $net
                    break
                }
            }
            if { $chosen eq "NULL" } {
                puts "eco: no clock net $advance ns before [get_full_name $cell]"
                exit 1
            }
            $clock_iterm disconnect
            $clock_iterm connect $chosen
            lappend early_clocked [get_full_name $cell]
            puts [format "eco: %s clocked from %s, %.3f ns before its leaf" [get_full_name $cell] [$chosen getName] [expr { $arrival - $driver_arrival }]]
        }
    }
}

# hold delay cells on paths that miss setup come out; hold repair then puts back only what each
# endpoint needs, on its own branch
set hold_cells {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if { [llength $cell] == 1 && [string match $::env(ECO_HOLD_CELLS) [get_property $cell ref_name]] } {
            set name [get_full_name $cell]
            set net [[[sta::sta_to_db_inst $cell] findITerm X] getNet]
            if { $name ni $hold_cells && ![$net isDoNotTouch] } {
                lappend hold_cells $name
            }
        }
    }
}
puts "eco: [llength $hold_cells] hold delay cells on paths that miss setup: $hold_cells"
foreach name $hold_cells {
    eco_remove_buffer $block $name
}

# the held nets across the partitions stay out of repair_design, so a driver of one that misses its
# load or its load pins' slew limit is sized up to the largest buffer
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set sized {}
foreach line [split $violations "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
        continue
    }
    set iterm [eco_iterm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch] } {
        continue
    }
    foreach driver [[$iterm getNet] getITerms] {
        set inst [$driver getInst]
        if { [$driver isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
             && [[$inst getMaster] getName] ne $::env(ECO_HELD_DRIVER) && [$inst getName] ni $sized } {
            puts "eco: [$inst getName] ([[$inst getMaster] getName]) on held net [[$iterm getNet] getName] sized up for $pin_name"
            $inst swapMaster [[ord::get_db] findMaster $::env(ECO_HELD_DRIVER)]
            lappend sized [$inst getName]
        }
    }
}

eco_size_up_drivers $block

# edits outside the resizer leave nets for the estimator to update, and the resizer then refuses
# to start (EST-0104): every net is estimated again and the extraction read back over it, which
# leaves the edited nets with their old extraction until they are routed
eco_start_parasitics $build
report_worst_slack -max -digits 3

# an early-clocked register takes its clock through a buffer of its own beside it: straight on the
# tree net, its clock pin read 202.61 ps of slew at the typical corner against the sign-off's 150 ps
# (run noyon_cfe_eco7_timing, runs/noyon_cfe_eco_7.rst)
set index 0
foreach name $early_clocked {
    set clock_pin [get_pins $name/CLK]
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -buffer_cell $::env(ECO_EARLY_CLOCK_BUFFER) \
        -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
        -buffer_name eco_early_clock_$index -net_name eco_early_clock_net_$index
    puts "eco: $name takes its early clock through eco_early_clock_$index"
    incr index
}

# slew and load, with the nets that their antenna diodes alone put over the fanout limit held
# (runs/noyon_cfe_eco_4.rst, runs/noyon_cfe_eco_7.rst),
# then setup and hold
eco_repair_design $block
# no pin swaps: a swap changes two nets of a routed cell, and in trial C of runs/clean_rebuild.rst
# the swapped nand4 input net (_21732_) was routed again with a detour to 0.153 pF, -1.469 ns
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap {*}$::env(SETUP_REPAIR_LIMITS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
eco_hold_delay_cells fast $::env(ECO_HOLD_MARGIN) $::env(ECO_DELAY_CELL) 4
# SRAM inputs keep the wider margin of ECO_MACRO_HOLD_MARGIN (flow/eco.mk), each miss a delay cell
# beside the pin; on the functional result of run noyon_cfe_eco_18 their least setup slack at the
# slow corner was 3.312 ns
set macro_pins [eco_macro_input_pins $block]
puts "eco: [llength $macro_pins] SRAM input pins held to $::env(ECO_MACRO_HOLD_MARGIN) ns of hold at the fast corner"
eco_hold_delay_cells fast $::env(ECO_MACRO_HOLD_MARGIN) $::env(ECO_DELAY_CELL) 4 $macro_pins

foreach net $spanning {
    $net setDoNotTouch false
}
eco_legalize $block $before_cells

# the changed nets lose their wires; the router session routes them again
set changed [lsort -unique [concat $route_nets [eco_changed_nets $block $before_nets]]]
eco_take_wires $block $changed $build/eco_nets.txt

puts "\n== after the functional ECO, changed nets on Steiner estimates"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(OUTPUT)
