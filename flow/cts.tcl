source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/macro_edges.tcl

# clock tree: the kit's fanout limit of 8 binds the leaf clusters and the trunk buffers
# dummy loads are left off: with two corners loaded the builder finds no master for them (CTS-0118)
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -balance_levels -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# tree buffers onto legal sites before the constraints are measured against the tree
move_off_macros $block
detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
estimate_parasitics -placement

# the port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_DIR)/strict_sdc.tcl
estimate_parasitics -placement
puts "\n== after the tree"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# setup and hold at the slow and fast corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_LIMITS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations

move_off_macros $block
if { [catch { detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT) } message] } {
    write_db $::env(BUILD_DIR)/cts_failed.odb
    error $message
}
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT)

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_stage.tcl
