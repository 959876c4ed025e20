set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/route_layers.tcl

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
# timing-critical nets first through the congested areas, and long ones by layer resistance, where the level asks
set route_args {}
if { [info exists ::env(GLOBAL_ROUTE_ARGS)] } {
    set route_args $::env(GLOBAL_ROUTE_ARGS)
}
if { [catch { global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose {*}$route_args } message] } {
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

# slew, load, setup and hold on the routed wires
source $::env(FLOW_DIR)/spanning_nets.tcl
set spanning {}
if { [info exists ::env(PARTITION_MASTER)] } {
    set spanning [spanning_nets $block $::env(PARTITION_MASTER)]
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
# the rebuffer chains stay at this stage, since here they carry the repair
# a pin swap on a gate of a held net disconnects the pin and stops with ODB-0372 (runs noyon_cfe_route_12
# and _14 on _32411_/C), so with held nets setup repair swaps no pins, as in the ECO stage
set setup_skips {}
if { [llength $spanning] > 0 } {
    set setup_skips -skip_pin_swap
}
if { [info exists ::env(ROUTE_SETUP_MARGIN)] } {
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) {*}$setup_skips {*}$::env(SETUP_REPAIR_LIMITS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
repair_design {*}$margins
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
check_placement -verbose
if { [catch { global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt {*}$route_args } message] } {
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

# a trial stops here, to be judged at global route
if { [info exists ::env(ROUTE_GLOBAL_ONLY)] } {
    write_db $build/route_global.odb
    source $::env(FLOW_DIR)/report_stage.tcl
    exit 0
}

set stage route
source $::env(FLOW_DIR)/detail_route.tcl

# the database and DEF before any extraction, which drops the router's patches
set layout [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $layout.def
write_verilog -remove_cells $::env(FILL_CELLS) $layout.v

# timing on the extracted wires, scaled to the corners
source $::env(FLOW_DIR)/corner_parasitics.tcl
read_corner_parasitics $build/route_
puts "\n== after detailed route, extraction scaled to the corners"
source $::env(FLOW_DIR)/report_stage.tcl
