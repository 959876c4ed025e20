source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/macro_edges.tcl

# one tie cell per constant pin: the singleton tie nets reach thousands of reset and macro pins,
# which repair leaves unbuffered as constants
set library [get_name [lindex [get_libs sg13g2_stdcell*] 0]]
repair_tie_fanout -separation 2 $library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 $library/sg13g2_tiehi/L_HI

# global placement, not timing driven while the scan flops are unstitched
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
source $::env(FLOW_DIR)/pins.tcl
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# scan chains by location
stitch_scan_chains $block $::env(SCAN_CHAINS) $::env(SCAN_ENABLE) $::env(SCAN_IN) $::env(SCAN_OUT)

# every constant output port gets a tie cell and a net of its own, since ports that share
# the singleton tie net read as one net with several drivers in the netlist
set tie_masters {sg13g2_tielo sg13g2_tiehi}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
        continue
    }
    set tie ""
    foreach iterm [$net getITerms] {
        if { [[[$iterm getInst] getMaster] getName] in $tie_masters && [$iterm isOutputSignal] } {
            set tie $iterm
        }
    }
    if { $tie eq "" } {
        continue
    }
    set name [$bterm getName]
    $bterm disconnect
    if { [$block findNet $name] eq "NULL" } {
        set port_net [odb::dbNet_create $block $name]
    } else {
        set port_net [odb::dbNet_create $block "${name}_tie"]
    }
    $bterm connect $port_net
    set cell [odb::dbInst_create $block [[$tie getInst] getMaster] "tie_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    [$cell findITerm [[$tie getMTerm] getName]] connect $port_net
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000) }]
    set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - 4000) }]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts "$name: own [[$cell getMaster] getName]"
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $net
    }
}

# electrical repair and legal placement
# the test controls are constants in the functional constraints, which repair would leave unbuffered
set test_ports [get_ports [list $::env(SCAN_ENABLE) test_mode]]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
move_off_macros $block

if { [catch { detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT) } message] } {
    write_db $::env(BUILD_DIR)/place_failed.odb
    error $message
}
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT)
write_verilog $::env(BUILD_DIR)/place.v
write_def $::env(BUILD_DIR)/place.def

# timing at the slow corner with 5% derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
