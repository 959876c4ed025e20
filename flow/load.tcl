set_thread_count $::env(THREADS)

# design and libraries
if { [file extension $::env(INPUT)] eq ".odb" } {
    read_db $::env(INPUT)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
if { [info exists ::env(CORNERS)] } {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(STDCELL_LIB) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}
if { [file extension $::env(INPUT)] ne ".odb" } {
    read_verilog $::env(INPUT)
    link_design $::env(TOP)
}
source $::env(FLOW_DIR)/strict_sdc.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/load_rc.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
