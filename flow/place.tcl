source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# global placement, not timing driven while the scan flops are unstitched
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
source $::env(FLOW_DIR)/pins.tcl
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# scan chains by location
stitch_scan_chains $block $::env(SCAN_CHAINS) $::env(SCAN_ENABLE) $::env(SCAN_IN) $::env(SCAN_OUT)

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
# repair buffers left over a macro or blockage move to its nearer edge above or below, within the legalizer's reach
set macro_boxes {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
        lappend macro_boxes [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend macro_boxes [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $macro_boxes {
        if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
            if { $y - [$box yMin] < [$box yMax] - $y } {
                $inst setLocation $x [expr { [$box yMin] - [[$inst getMaster] getHeight] }]
            } else {
                $inst setLocation $x [$box yMax]
            }
            break
        }
    }
}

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
