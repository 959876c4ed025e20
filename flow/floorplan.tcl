source $::env(FLOW_DIR)/load.tcl

proc count_cells { block label } {
    set cells 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { [$master isBlock] } {
            continue
        }
        incr cells
        if { [string match sg13g2_buf_* [$master getName]] } {
            incr buffers
        }
    }
    puts "cells $label: $cells, of which buffers $buffers"
}

proc standard_cell_area { block } {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { ![$master isBlock] } {
            set area [expr { $area + [$master getWidth] * [$master getHeight] }]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr { double($area) / $dbu / $dbu }]
}

# synthesis buffers
count_cells $block "from synthesis"
remove_buffers
count_cells $block "without buffers"

# scan flops, except the first stage of each synchronizer
set kept {}
foreach inst [$block getInsts] {
    if { [string match $::env(SCAN_EXCLUDE) [$inst getName]] } {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
scan_replace
foreach inst $kept {
    $inst setDoNotTouch 0
}
puts "scan: [llength $kept] synchronizer first stages left without scan"
count_cells $block "after scan replacement"

set cell_area [standard_cell_area $block]
puts [format "standard-cell area of the scan netlist: %.0f um2" $cell_area]

# outline, macros and rows for this level
source $::env(FLOORPLAN_PLAN)

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pins by edge
source $::env(FLOW_DIR)/pins.tcl

write_db $::env(OUTPUT)
