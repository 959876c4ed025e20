set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set halo $::env(MACRO_HALO)

proc snap_up { value grid } {
    return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

proc snap_down { value grid } {
    return [expr { floor($value / $grid + 1e-9) * $grid }]
}

proc microns { value } {
    return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

proc insts_of { block master } {
    set found {}
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] eq $master } {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

# partitions in group order
set partitions {}
foreach name $::env(PARTITIONS) {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } {
        error "no partition $name"
    }
    lappend partitions $inst
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set slices [insts_of $block $::env(SLICE_MASTER)]
set clusters [insts_of $block $::env(CLUSTER_MASTER)]
if { [llength $slices] != 2 || [llength $clusters] != 1 } {
    error "expected two slice buffers and one cluster buffer"
}
set top_macros [concat $slices $clusters]

# outline: four partitions and their channels across, the south strip, partitions and the top region up
set channel [snap_down $::env(PARTITION_CHANNEL) $site_width]
set strip [snap_up $::env(SOUTH_STRIP) $row_height]
set core_width [snap_up [expr { 4 * $partition_width + 3 * $channel }] $site_width]
set macro_footprint 0
set macro_height 0
foreach inst $top_macros {
    set master [$inst getMaster]
    set macro_footprint [expr { $macro_footprint + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + $halo) }]
    set macro_height [expr { max($macro_height, [microns [$master getHeight]]) }]
}
set core_height [snap_up $::env(CORE_HEIGHT) $row_height]
if { $core_height - $strip - $partition_height < $macro_height + $halo + 40.0 } {
    error "core height $core_height leaves no room for the top macros"
}
set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "top region %.1f um high, starting utilization %.1f%%" \
    [expr { $core_height - $strip - $partition_height }] \
    [expr { 100.0 * $cell_area / ($core_width * ($core_height - $strip - $partition_height) + $core_width * $strip - $macro_footprint) }]]

set core [$block getCoreArea]
set step [expr { int(round(($partition_width + $channel) * $dbu)) }]
set partition_y [expr { [$core yMin] + int(round($strip * $dbu)) }]

# partitions along the south edge, west to east
set index 0
foreach inst $partitions {
    set x [expr { [$core xMin] + $index * $step }]
    $inst setOrient R0
    $inst setLocation $x $partition_y
    $inst setPlacementStatus FIRM
    puts "[$inst getName]: R0 at [microns $x] [microns $partition_y]"
    incr index
}

# top macros on the north edge with their pins facing south, found by computing
proc face_south { inst x y } {
    foreach orient {R0 MY MX R180} {
        $inst setOrient $orient
        $inst setLocation $x $y
        set box [$inst getBBox]
        set pin [[$inst findITerm A_CLK] getBBox]
        if { [$pin yMax] < ([$box yMin] + [$box yMax]) / 2 } {
            $inst setPlacementStatus FIRM
            puts "[$inst getName]: $orient at [microns $x] [microns $y], pins facing south"
            return
        }
    }
    error "no orientation of [$inst getName] faces south"
}

set centre [expr { ([$core xMin] + [$core xMax]) / 2 }]
set clock_gap [expr { int(round($::env(CLOCK_ENTRY_GAP) * $dbu / 2)) }]
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set cluster_master [[lindex $clusters 0] getMaster]
face_south [lindex $slices 0] [expr { $centre - $clock_gap - $slice_width }] [expr { [$core yMax] - $slice_height }]
face_south [lindex $slices 1] [expr { $centre + $clock_gap }] [expr { [$core yMax] - $slice_height }]
face_south [lindex $clusters 0] [expr { [$core xMax] - [$cluster_master getWidth] }] [expr { [$core yMax] - [$cluster_master getHeight] }]

# rows end at every macro; halos below and beside the SRAMs, and the channels, hold no cells
cut_rows
foreach inst $top_macros {
    set box [$inst getBBox]
    set margin [expr { int(round($halo * $dbu)) }]
    set blockage [odb::dbBlockage_create $block [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { min([$box xMax] + $margin, [$core xMax]) }] [$box yMax]]
}
for { set index 0 } { $index < 3 } { incr index } {
    set box [[lindex $partitions $index] getBBox]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr { [$box xMax] + int(round($channel * $dbu)) }] [$box yMax]
}

# group clock units in the strip under their partitions
# the config unit's command registers carry the unit's names after flattening, but run on cfg_clk:
# only cells on the unit's own sample clock are kept in the strip, so the cfg_clk tree stays in the top region
set index 0
set command_registers {}
foreach pattern $::env(GROUP_CLOCK_UNITS) port $::env(GROUP_CLOCK_PORTS) {
    set box [[lindex $partitions $index] getBBox]
    set region [odb::dbRegion_create $block "group_clock_$index"]
    odb::dbBox_create $region [$box xMin] [$core yMin] [$box xMax] [$box yMin]
    set clock_net [[$block findBTerm $port] getNet]
    set members 0
    set left_out 0
    foreach inst [$block getInsts] {
        if { ![string match $pattern [string map {\\ ""} [$inst getName]]] } {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if { $clock_pin ne "NULL" && [$clock_pin getNet] ne $clock_net } {
            lappend command_registers $inst
            incr left_out
            continue
        }
        $region addInst $inst
        incr members
    }
    if { $members == 0 } {
        error "no cells match $pattern"
    }
    puts "group clock unit $index: $members cells in the strip under [[lindex $partitions $index] getName],\
        $left_out on other clocks left out"
    incr index
}

# the command registers left out of the strips, the config unit and the core registers that the
# group clock units feed stay in the top region. the strips keep other cells out only by a density
# penalty, and the clock trees otherwise reach down 1,700 um to registers placed beside the units
set partition_box [[lindex $partitions 0] getBBox]
set region [odb::dbRegion_create $block "top_registers"]
odb::dbBox_create $region [$core xMin] [$partition_box yMax] [$core xMax] [$core yMax]
foreach inst $command_registers {
    $region addInst $inst
}
set members 0
foreach inst [$block getInsts] {
    if { [$inst getRegion] ne "NULL" } {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::env(TOP_REGISTERS) {
        if { [string match $pattern $name] } {
            $region addInst $inst
            incr members
            break
        }
    }
}
puts "top registers: [llength $command_registers] command registers and $members cells of $::env(TOP_REGISTERS) in the top region"
