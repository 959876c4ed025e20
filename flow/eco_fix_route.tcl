# ECO on the routed ECO database, second session: the router on the nets that flow/eco_fix.tcl
# changed, every other net keeping its wires, then the level's antenna rounds and fill as in the
# route stage (flow/detail_route.tcl), and the timing on the new extraction. A pin without an
# access point (DRT-1231) fails the session.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/corner_parasitics.tcl

remove_fillers
set route_args {}
if { [info exists ::env(GLOBAL_ROUTE_ARGS)] } {
    set route_args $::env(GLOBAL_ROUTE_ARGS)
}
if { [catch { global_route -congestion_iterations 100 {*}$route_args } message] } {
    puts "eco_fix: global route failed: $message"
    exit 1
}
set stage eco_fix
source $::env(FLOW_DIR)/detail_route.tcl

# the router's own count passed a TopMetal2 spacing fault between reg_data[11] and net34060 that the
# sign-off's routing check (drt::check_drc on the routed database) found in run noyon_cfe_signoff_20.
# The same check runs here over the die, and the signal nets of each marker lose their wires and
# route again, for at most two rounds; a fault left fails the session.
proc eco_fix_check_nets { block report } {
    drt::check_drc -output_file $report -marker_name eco_fix_check
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
            continue
        }
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets } {
                lappend nets $net
            }
        }
    }
    close $file
    return $nets
}
for { set round 1 } { 1 } { incr round } {
    set faulty [eco_fix_check_nets $block $build/eco_fix_check_$round.rpt]
    puts "eco_fix: routing check round $round: [llength $faulty] signal nets in faults"
    if { [llength $faulty] == 0 } {
        break
    }
    if { $round > 2 } {
        puts "eco_fix: routing faults left on [join [lmap net $faulty { $net getName }] {, }]"
        exit 1
    }
    foreach net $faulty {
        puts "eco_fix: [$net getName] routed again for a routing fault"
        if { [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build/eco_fix_check_drc.rpt -droute_end_iter 64 -verbose 1
}

set layout [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $layout.def
write_verilog -remove_cells $::env(FILL_CELLS) $layout.v

# timing on the extracted wires, after the database is written, since the extraction drops the router's patches
read_corner_parasitics $build/eco_fix_end_
puts "\n== after the last repairs, extraction scaled to the corners"
source $::env(FLOW_DIR)/report_stage.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
