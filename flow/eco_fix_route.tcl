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

set layout [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $layout.def
write_verilog -remove_cells $::env(FILL_CELLS) $layout.v

# timing on the extracted wires, after the database is written, since the extraction drops the router's patches
read_corner_parasitics $build/eco_fix_end_
puts "\n== after the last repairs, extraction scaled to the corners"
source $::env(FLOW_DIR)/report_stage.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
