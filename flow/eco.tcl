set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set build $::env(BUILD_DIR)

# parasitics of the routed layout, nominal extraction scaled to the corners as sign-off does
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/eco_start_slow.spef
adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/eco_start_fast.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/eco_start_$corner.spef
}
puts "\n== before the eco"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every instance's master and place, to lock what the eco leaves alone
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# routing layers and capacity as in the route stage
set layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $layers -clock $layers
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    if { [[$tech findLayer $layer] getRoutingLevel] <= $top_level } {
        set_global_routing_layer_adjustment $layer $value
    }
}

remove_fillers
global_route -start_incremental

# macro pins over their slew or capacitance limit; the resizer keeps off their nets,
# which get a single buffer at the pin once the other repairs are done
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical_start.rpt
set file [open $build/eco_electrical_start.rpt]
set macro_pins {}
foreach line [split [read $file] "\n"] {
    set name [lindex [split [string trim $line]] 0]
    if { [regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] } {
        set inst [$block findInst $inst_name]
        if { $inst ne "NULL" && [[$inst getMaster] isBlock] && $name ni $macro_pins } {
            lappend macro_pins $name
        }
    }
}
close $file
foreach name $macro_pins {
    set_dont_touch [get_nets -of_objects [get_pins $name]]
}
puts "eco: macro pins over their limits: $macro_pins"

# a gated clock root over the fanout limit gets a parallel twin on the gate's output,
# which takes the half of the leaf buffers on its side, so the tree keeps its depth
set fanout_limit 8
foreach gate [$block getInsts] {
    if { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } {
        continue
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gate_net getITerms] {
        set root [$iterm getInst]
        set output_iterm [$root findITerm X]
        if { ![$iterm isInputSignal] || $output_iterm eq "NULL" } {
            continue
        }
        set root_net [$output_iterm getNet]
        set loads {}
        foreach load [$root_net getITerms] {
            if { [$load isInputSignal] } {
                lappend loads [list $load [$load getInst] [[$load getInst] getLocation]]
            }
        }
        if { [llength $loads] <= $fanout_limit } {
            continue
        }
        set loads [lsort -integer -index {2 0} $loads]
        set moved [lrange $loads [expr { [llength $loads] / 2 }] end]
        set twin_name [$root getName]_twin
        set twin [odb::dbInst_create $block [$root getMaster] $twin_name]
        set twin_net [odb::dbNet_create $block [$root_net getName]_twin]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect $gate_net
        [$twin findITerm X] connect $twin_net
        set x 0
        set y 0
        foreach load $moved {
            lassign $load load_iterm inst location
            $load_iterm disconnect
            $load_iterm connect $twin_net
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        lassign [$root getLocation] root_x root_y
        $twin setLocation [expr { ($root_x + $x / [llength $moved]) / 2 }] [expr { ($root_y + $y / [llength $moved]) / 2 }]
        $twin setPlacementStatus PLACED
        puts "eco: [$root getName] split, [llength $moved] of [llength $loads] loads to $twin_name"
    }
}

# slew, capacitance and fanout; the macro's read data nets get a buffer at the pin
repair_design -slew_margin 10 -cap_margin 10
puts "\n== after repair_design"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# single-drive fanout buffers on the failing paths are the bulk of their delay
set resized 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
        set inst [[get_property $point pin] instance]
        if { $inst eq "NULL" || $inst eq "" } {
            continue
        }
        set cell [get_cells [get_full_name $inst]]
        if { [get_property $cell ref_name] eq "sg13g2_buf_1" } {
            replace_cell $cell sg13g2_buf_4
            incr resized
        }
    }
}
puts "eco: $resized fanout buffers on failing paths resized"

# setup, then hold at the fast corner with the flow's margin
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design -slew_margin 10 -cap_margin 10
puts "\n== after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the buffer sits just outside the macro's edge, below the pin, and drives the pin's side of the net
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach name $macro_pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    unset_dont_touch $net
    regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name
    set macro [$block findInst $inst_name]
    set box [[$macro findITerm $pin_name] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([[$macro getBBox] yMin] - 2 * $dbu) / double($dbu) }]
    if { [get_property $pin direction] eq "input" } {
        set loads $pin
    } else {
        set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name eco_macro_buffer_$count -net_name eco_macro_net_$count
    puts "eco: eco_macro_buffer_$count at $name"
    incr count
}

# only new and resized cells move: the rest is locked for legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the router stopped on kept wiring next to the changes, on its own off-grid patches at
# macro pins and ports (DRT-1010) and on pins that old wires left without access (DRT-1231),
# so every signal wire is removed and each net is routed again from its guide
set destroyed 0
foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $destroyed wires removed"

if { [catch { global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt } message] } {
    puts "eco: global route failed: $message"
    write_db $build/eco_failed.odb
    exit 1
}

# antenna diodes on the global routes
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# detailed route, and rounds for rerouted nets as in the route stage
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# plain fill only: decap cells break M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_antennas -report_file $build/eco_antenna.rpt
set markers 0
if { [file exists $build/eco_drc.rpt] } {
    set file [open $build/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "eco: router violations $markers"

# the database and DEF before any extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def $build/eco.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/eco.v

# timing on the extracted wires
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/eco_slow.spef
adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/eco_fast.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/eco_$corner.spef
}
puts "\n== after the eco, extracted"
source $::env(FLOW_DIR)/report_stage.tcl
