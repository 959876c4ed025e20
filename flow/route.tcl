set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set build $::env(BUILD_DIR)

# layers and capacity; Metal2 is kept clear for pin access
set layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $layers -clock $layers
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    if { [[$tech findLayer $layer] getRoutingLevel] <= $top_level } {
        set_global_routing_layer_adjustment $layer $value
    }
}

# a partition's abstract carries no antenna areas, so each net across its edge gets a diode
# at the gate it drives: beside the partition's input pin, or beside the top's gate that it feeds
if { [info exists ::env(PARTITION_MASTER)] } {
    set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
    set diodes 0
    proc add_diode { block master net x y } {
        global diodes
        set diode [odb::dbInst_create $block $master "partition_diode_$diodes"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] in {POWER GROUND} } {
                continue
            }
            if { [$iterm isInputSignal] } {
                set box [$iterm getBBox]
                add_diode $block $diode_master $net [$box xMin] [$box yMin]
            } else {
                foreach load [$net getITerms] {
                    if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
                        lassign [[$load getInst] getLocation] x y
                        add_diode $block $diode_master $net $x $y
                    }
                }
            }
        }
    }
    puts "route: $diodes diodes at partition pins"
    global_connect
    detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
}

# global route; overflow stops the stage before detailed routing
if { [catch { global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose } message] } {
    puts "route: global route failed: $message"
    write_db $build/route_failed.odb
    exit 1
}
puts "route: global route without overflow"

estimate_parasitics -global_routing
puts "\n== after global route"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# fanout and hold on the routed wires; setup waits for the register changes
# on the routed wires the resizer legalizes each new buffer within 100 rows, less than a partition's
# height (DPL-0036), so nets from the south strip over the partitions to the top region are left as
# the clock tree stage repaired them
set spanning {}
if { [info exists ::env(PARTITION_MASTER)] } {
    set partition_bottom {}
    set partition_top {}
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] eq $::env(PARTITION_MASTER) } {
            set partition_bottom [[$inst getBBox] yMin]
            set partition_top [[$inst getBBox] yMax]
        }
    }
    foreach net [$block getNets] {
        if { [$net getSigType] ne "SIGNAL" } {
            continue
        }
        set heights {}
        foreach iterm [$net getITerms] {
            if { ![[[$iterm getInst] getMaster] isBlock] } {
                lappend heights [lindex [[$iterm getInst] getLocation] 1]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend heights [[$bterm getBBox] yMin]
        }
        set below 0
        set above 0
        foreach y $heights {
            if { $y < $partition_bottom } {
                set below 1
            } elseif { $y >= $partition_top } {
                set above 1
            }
        }
        if { $below && $above } {
            lappend spanning $net
        }
    }
    puts "route: [llength $spanning] nets across the partitions kept out of repair"
}
foreach net $spanning {
    $net setDoNotTouch true
}
global_route -start_incremental
set margins {}
if { [info exists ::env(ROUTE_REPAIR_MARGINS)] } {
    set margins $::env(ROUTE_REPAIR_MARGINS)
}
repair_design {*}$margins
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
repair_design {*}$margins
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
check_placement -verbose
if { [catch { global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt } message] } {
    puts "route: global route after repair failed: $message"
    write_db $build/route_failed.odb
    exit 1
}
foreach net $spanning {
    $net setDoNotTouch false
}
estimate_parasitics -global_routing
puts "\n== after repair at global route"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# antenna diodes, with the router's incremental pass
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1

# rerouted nets can break the antenna rules again, so diodes and routing repeat a few rounds
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# a net still over the ratio, such as a long one into a macro pin, gets a diode with a wider margin
if { [info exists ::env(ANTENNA_LAST_MARGIN)] && [check_antennas] } {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_LAST_MARGIN) -diode_only
    detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# plain fill only: decap cells break M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set antenna_report $build/route_antenna.rpt
check_antennas -report_file $antenna_report
set markers 0
if { [file exists $build/route_drc.rpt] } {
    set file [open $build/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "route: router violations $markers"

# the database and DEF before any extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v

# timing on the extracted wires
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/route_nominal.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/route_nominal.spef
}
puts "\n== after detailed route, nominal extraction"
source $::env(FLOW_DIR)/report_stage.tcl
