set_thread_count $::env(THREADS)
set corner typ
read_db $::env(INPUT)
define_corners $corner
foreach lib $::env(LIBS_TYP) {
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(BUILD_DIR)/typ.spef
source $::env(FLOW_DIR)/load_rc.tcl

# vectorless estimate: every input and register output toggles in one cycle of ten
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
report_power -corner $corner

# static drop with the block's supply fed over its top straps
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr { $net eq "VDD" ? 1.2 : 0.0 }]
    analyze_power_grid -net $net -corner $corner -source_type STRAPS \
        -voltage_file $::env(BUILD_DIR)/ir_$net.csv
}
