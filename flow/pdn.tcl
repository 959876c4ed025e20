source $::env(FLOW_DIR)/load.tcl

# supply nets, with the array supply of every SRAM on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(PDN_PLAN)

pdngen

# a grid that fails its check is kept aside for inspection
foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
        write_db $::env(BUILD_DIR)/pdn_failed.odb
        error $message
    }
}

write_db $::env(OUTPUT)
