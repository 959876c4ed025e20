# ECO on the routed database, third session: the router on the changed nets. A global route gives
# guides to the nets that lost their wires; every other net keeps its wires. A pin that
# the router finds without an access point (DRT-1231) stops it: the Makefile's loop then names the
# pin in eco_access_pins.txt, this session takes the wires off every net of that pin's cell as
# well, and the router runs again.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/corner_parasitics.tcl

# the pins that stopped earlier rounds, with the cells around each, for the record
set changed_cells {}
foreach name [eco_read_list $build/eco_nets.txt] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
        foreach iterm [$net getITerms] {
            dict set changed_cells [[$iterm getInst] getName] 1
        }
    }
}
foreach pin_name [eco_read_list $build/eco_access_pins.txt] {
    set iterm [$block findITerm $pin_name]
    if { $iterm eq "NULL" } {
        puts "eco: no pin $pin_name"
        exit 1
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set neighbours {}
    foreach other [$block getInsts] {
        lassign [$other getLocation] ox oy
        if { abs($ox - $x) < 10000 && abs($oy - $y) < 4000 && $other ne $inst
             && [dict exists $changed_cells [$other getName]] } {
            lappend neighbours [format "%s (%s) at %.2f %.2f" [$other getName] [[$other getMaster] getName] [expr { $ox / 1000.0 }] [expr { $oy / 1000.0 }]]
        }
    }
    puts [format "eco: access: %s on net %s, cell %s at %.2f %.2f, on a changed net: %s; changed cells within 10 um in x and 4 um in y: %s" \
        $pin_name [$net getName] [[$inst getMaster] getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] \
        [dict exists $changed_cells [$inst getName]] [expr { [llength $neighbours] ? [join $neighbours {; }] : "none" }]]
    # every net on the pin's cell is routed again, so that the router may choose its access anew
    foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if { $other_net ne "NULL" && [$other_net getSigType] in {SIGNAL CLOCK} && [$other_net getWire] ne "NULL" } {
            odb::dbWire_destroy [$other_net getWire]
        }
    }
}

# nets whose extraction leaves pins unreached from the driver, though the router closed them: a
# clock net with five abutting antenna diodes came out of the route stage so (run noyon_cfe_route_5),
# and the sign-off's parasitics check fails on it. They are routed again from a global route.
foreach name [eco_read_list $build/eco_open_nets.txt] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
        puts "eco: no net $name"
        exit 1
    }
    if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name routed again for its open extraction"
}

remove_fillers
# as the route stage: critical nets first and long nets by resistance, where the level asks
set route_args {}
if { [info exists ::env(GLOBAL_ROUTE_ARGS)] } {
    set route_args $::env(GLOBAL_ROUTE_ARGS)
}
if { [catch { global_route -congestion_iterations 100 -congestion_report_file $build/eco_congestion.rpt {*}$route_args } message] } {
    puts "eco: global route failed: $message"
    exit 1
}
set stage eco
source $::env(FLOW_DIR)/detail_route.tcl

# nets that the router left with two stacked top-metal vias 2 um apart, whose landing pads form a
# notch under the spacing rule (the sign-off's routing check flagged u_cluster.other_newest[8] in
# noyon_cfe_signoff_11, the router's own check did not): routed again alone, once every other net is
# in place, so that the router meets a different neighbourhood
if { [info exists ::env(ECO_REROUTE_NETS)] && [string trim $::env(ECO_REROUTE_NETS)] ne "" } {
    remove_fillers
    foreach name [split [string trim $::env(ECO_REROUTE_NETS)]] {
        set net [$block findNet $name]
        if { $net eq "NULL" } {
            puts "eco: no net $name"
            exit 1
        }
        if { [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: $name routed again alone"
    }
    if { [catch { global_route -congestion_iterations 100 {*}$route_args } message] } {
        puts "eco: global route failed: $message"
        exit 1
    }
    set stage eco_reroute
    source $::env(FLOW_DIR)/detail_route.tcl
}

set layout [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $layout.def
write_verilog -remove_cells $::env(FILL_CELLS) $layout.v

# timing on the extracted wires, after the database is written, since the extraction drops the router's patches
read_corner_parasitics $build/eco_end_
puts "\n== after the ECO, extraction scaled to the corners"
source $::env(FLOW_DIR)/report_stage.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
