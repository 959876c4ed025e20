set_thread_count $::env(THREADS)
set corner $::env(CORNERS)
read_db $::env(INPUT)
define_corners $corner
foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
}

# the views are written without the ports' driving cells, which would count into every arc
set file [open $::env(SDC)]
set constraints {}
foreach line [split [read $file] "\n"] {
    if { ![string match set_driving_cell* [string trim $line]] } {
        append constraints $line "\n"
    }
}
close $file
set view_sdc $::env(BUILD_DIR)/views.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(BUILD_DIR)/$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(BUILD_DIR)/$::env(TOP)_$corner.lib

# one abstract, which no corner changes
if { $corner eq "slow" } {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(TOP).lef
}
