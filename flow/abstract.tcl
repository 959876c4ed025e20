set_thread_count $::env(THREADS)
read_db $::env(INPUT)
foreach lib [concat $::env(STDCELL_LIB) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# the view is written without the ports' driving cells, which would count into every arc
set file [open $::env(SDC)]
set constraints {}
foreach line [split [read $file] "\n"] {
    if { ![string match set_driving_cell* [string trim $line]] } {
        append constraints $line "\n"
    }
}
close $file
set view_sdc $::env(BUILD_DIR)/abstract.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $view_sdc

source $::env(FLOW_DIR)/load_rc.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(TOP).lef
write_timing_model -library_name $::env(TOP)_slow -cell_name $::env(TOP) $::env(BUILD_DIR)/$::env(TOP)_slow.lib
