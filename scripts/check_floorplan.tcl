set passed 0
set failed 0

proc report { verdict name detail } {
    global passed failed
    puts [format "%-4s %-22s %s" $verdict $name $detail]
    if { $verdict eq "PASS" } {
        incr passed
    } else {
        incr failed
    }
}

# each check reports its own verdict, and one that stops with an error fails
proc check { name body } {
    if { [catch { uplevel 1 $body } message] } {
        report FAIL $name "could not be read: $message"
    }
}

proc require_env { name } {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
        error "$name is not set"
    }
    return $::env($name)
}

# make assignments, later files overriding earlier ones
proc read_settings { files } {
    set settings [dict create]
    foreach file $files {
        set handle [open $file]
        set text [read $handle]
        close $handle
        regsub -all {\\\n} $text " " text
        foreach line [split $text "\n"] {
            set line [string trim $line]
            regsub {^export\s+} $line "" line
            if { ![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$} $line -> name operator value] } {
                continue
            }
            regsub {\s*#.*$} $value "" value
            switch -- $operator {
                "?=" {
                    if { ![dict exists $settings $name] } {
                        dict set settings $name $value
                    }
                }
                "+=" {
                    dict append settings $name " $value"
                }
                default {
                    dict set settings $name $value
                }
            }
        }
    }
    return $settings
}

proc setting { name } {
    if { ![dict exists $::settings $name] } {
        error "the settings have no $name"
    }
    return [string trim [dict get $::settings $name]]
}

proc open_block { file } {
    if { ![file readable $file] } {
        error "cannot read $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if { $chip eq "NULL" } {
        error "$file holds no design"
    }
    return [$chip getBlock]
}

proc microns { block value } {
    return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc macros_of { block } {
    set found {}
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] } {
            lappend found $inst
        }
    }
    return $found
}

# a macro's keep-out: its box grown by the halo on every side that is not on the core edge
proc keep_out { block inst halo } {
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set grow [expr { round($halo * [$block getDbUnitsPerMicron]) }]
    set x0 [expr { [$box xMin] > [$core xMin] ? max([$core xMin], [$box xMin] - $grow) : [$box xMin] }]
    set y0 [expr { [$box yMin] > [$core yMin] ? max([$core yMin], [$box yMin] - $grow) : [$box yMin] }]
    set x1 [expr { [$box xMax] < [$core xMax] ? min([$core xMax], [$box xMax] + $grow) : [$box xMax] }]
    set y1 [expr { [$box yMax] < [$core yMax] ? min([$core yMax], [$box yMax] + $grow) : [$box yMax] }]
    return [list $x0 $y0 $x1 $y1]
}

proc overlaps { box x0 y0 x1 y1 } {
    return [expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }]
}

proc is_buffer { master } {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]
}

proc is_clock_stage { master } {
    return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate|dlyb)} [$master getName]]
}

# sinks of a net that are scan inputs or ports, looking through buffers
proc scan_sinks { net } {
    set found {}
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" } {
            lappend found [list flop $inst]
        } elseif { [is_buffer $master] } {
            set out [$inst findITerm X]
            if { $out ne "NULL" && [$out getNet] ne "NULL" } {
                lappend found {*}[scan_sinks [$out getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [string match "[setting SCAN_OUT]\\\[*\\\]" [$bterm getName]] } {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

# the port that a clock pin is driven from, through buffers, inverters and clock gates
proc clock_source { iterm } {
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 64 } { incr depth } {
        if { $net eq "NULL" } {
            return "unconnected"
        }
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "INPUT" } {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if { [$candidate isOutputSignal] } {
                set driver $candidate
            }
        }
        if { $driver eq "" } {
            return "undriven"
        }
        set inst [$driver getInst]
        if { ![is_clock_stage [$inst getMaster]] } {
            return "[$inst getName] ([[$inst getMaster] getName])"
        }
        set input [$inst findITerm CLK]
        if { $input eq "NULL" } {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    return "too deep"
}

proc pin_centre { bterm } {
    set xs {}
    set ys {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
            lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
        }
    }
    if { [llength $xs] == 0 } {
        error "port [$bterm getName] has no pin shape"
    }
    return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

proc nearest_edge { block bterm } {
    set die [$block getDieArea]
    lassign [pin_centre $bterm] x y
    set distances [list \
        south [expr { $y - [$die yMin] }] \
        north [expr { [$die yMax] - $y }] \
        west [expr { $x - [$die xMin] }] \
        east [expr { [$die xMax] - $x }]]
    set best ""
    foreach {edge distance} $distances {
        if { $best eq "" || $distance < $nearest } {
            set best $edge
            set nearest $distance
        }
    }
    return $best
}

proc iterm_centre { inst pin } {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
        error "[$inst getName] has no pin $pin"
    }
    set box [$iterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# inputs
set settings [read_settings [split [require_env SETTINGS]]]
set floorplan_db [require_env FLOORPLAN_DB]
set placed_db [require_env PLACED_DB]

# targets from the floorplan plan
set target_utilization 53.0
set utilization_tolerance 1.0
set target_halo 20.0
set target_chains 8
set target_routing_layer Metal5
set target_supply_layer TopMetal1
set sides [dict create \
    south {adc_data* smp_*} \
    north {core_clk core_rst_n reg_* hit_* scan_* test_mode}]

# starting utilization, on the scan netlist before repair
check utilization {
    set block [open_block $floorplan_db]
    set core [$block getCoreArea]
    set free [expr { double([$core dx]) * [$core dy] }]
    set halo [setting MACRO_HALO]
    foreach inst [macros_of $block] {
        lassign [keep_out $block $inst $halo] x0 y0 x1 y1
        set free [expr { $free - double($x1 - $x0) * ($y1 - $y0) }]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { [$master isBlock] || [$master isPad] || [$master isFiller] || [$master isEndCap] } {
            continue
        }
        set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
    }
    set measured [expr { 100.0 * $cell_area / $free }]
    set setting [expr { 100.0 * [setting CORE_UTILIZATION] }]
    set detail [format "%.1f%% measured (%.0f um2 of cells over %.0f um2 outside macros and keep-outs), %.1f%% set, target %.0f%% +-%.0f" \
        $measured [microns $block [microns $block $cell_area]] [microns $block [microns $block $free]] \
        $setting $target_utilization $utilization_tolerance]
    if { abs($measured - $target_utilization) <= $utilization_tolerance && abs($setting - $target_utilization) <= $utilization_tolerance } {
        report PASS utilization $detail
    } else {
        report FAIL utilization $detail
    }
}

if { [catch { open_block $placed_db } block] } {
    foreach name {keep-outs pin-sides macro-orientation scan-chains routing-layers} {
        report FAIL $name "could not be read: $block"
    }
    puts "$passed passed, $failed failed"
    exit 1
}
set macros [lsort -command {apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }}} [macros_of $block]]

# macro keep-outs: the halo is set, rows stop at it and no cell stands in it
check keep-outs {
    set halo [setting MACRO_HALO]
    if { $halo < $target_halo } {
        error "MACRO_HALO is $halo um, the plan asks for $target_halo um"
    }
    if { [llength $macros] == 0 } {
        error "the placed design has no macros"
    }
    set intruders {}
    foreach inst $macros {
        set region [keep_out $block $inst [expr { $halo - 0.5 }]]
        foreach row [$block getRows] {
            if { [overlaps [$row getBBox] {*}$region] } {
                lappend intruders "row [$row getName] at [[$inst getName]]"
            }
        }
        foreach other [$block getInsts] {
            if { $other ne $inst && [overlaps [$other getBBox] {*}$region] } {
                lappend intruders "[$other getName] at [$inst getName]"
            }
        }
    }
    if { [llength $intruders] == 0 } {
        report PASS keep-outs "[llength $macros] macros, $halo um clear on their inner sides"
    } else {
        report FAIL keep-outs "[llength $intruders] intrusions, such as [lrange $intruders 0 2]"
    }
}

# pin sides
check pin-sides {
    set misplaced {}
    set counted 0
    dict for {edge patterns} $sides {
        foreach bterm [$block getBTerms] {
            if { [$bterm getSigType] in {POWER GROUND} } {
                continue
            }
            set name [$bterm getName]
            foreach pattern $patterns {
                if { [string match $pattern $name] } {
                    incr counted
                    set found [nearest_edge $block $bterm]
                    if { $found ne $edge } {
                        lappend misplaced "$name on $found"
                    }
                    break
                }
            }
        }
    }
    if { $counted == 0 } {
        error "no port matches the plan's sides"
    }
    if { [llength $misplaced] == 0 } {
        report PASS pin-sides "$counted ports on their planned edges"
    } else {
        report FAIL pin-sides "[llength $misplaced] of $counted off their edge, such as [lrange $misplaced 0 3]"
    }
}

# delay-line macros: upright, pins towards the centre, bit 0 south, east the mirror of west
check macro-orientation {
    set master [setting DELAY_LINE_MASTER]
    set lines {}
    foreach inst $macros {
        if { [[$inst getMaster] getName] eq $master } {
            lappend lines $inst
        }
    }
    if { [llength $lines] != 2 } {
        error "expected two $master, found [llength $lines]"
    }
    lassign $lines west east
    set problems {}
    foreach inst $lines side {west east} {
        set box [$inst getBBox]
        if { [$box getDY] <= [$box getDX] } {
            lappend problems "$side macro is not upright"
        }
        set centre_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
        set pins_x {}
        foreach iterm [$inst getITerms] {
            if { [$iterm getSigType] in {POWER GROUND} } {
                continue
            }
            lappend pins_x [lindex [iterm_centre $inst [[$iterm getMTerm] getName]] 0]
        }
        set mean_x [expr { [tcl::mathop::+ {*}$pins_x] / [llength $pins_x] }]
        if { ($side eq "west" && $mean_x <= $centre_x) || ($side eq "east" && $mean_x >= $centre_x) } {
            lappend problems "$side macro's pins face away from the centre"
        }
        set first [iterm_centre $inst [setting DELAY_LINE_BIT0]]
        set last [iterm_centre $inst [setting DELAY_LINE_BIT31]]
        if { [lindex $first 1] >= [lindex $last 1] } {
            lappend problems "$side macro has bit 0 north of bit 31"
        }
    }
    set mirrored [dict create R0 MY MY R0 R180 MX MX R180 R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270]
    set west_orient [$west getOrient]
    set east_orient [$east getOrient]
    if { [dict get $mirrored $west_orient] ne $east_orient } {
        lappend problems "east $east_orient is not the mirror of west $west_orient"
    }
    set detail "west [$west getName] $west_orient, east [$east getName] $east_orient"
    if { [llength $problems] == 0 } {
        report PASS macro-orientation "$detail, upright, pins to the centre, bit 0 south"
    } else {
        report FAIL macro-orientation "$detail: [join $problems {; }]"
    }
}

# scan chains, traced from each scan input to a scan output
check scan-chains {
    set scan_in [setting SCAN_IN]
    set planned 0
    foreach entry [setting SCAN_CHAINS] {
        incr planned [llength [split [lindex [split $entry :] 1] ,]]
    }
    set problems {}
    set chains 0
    set total 0
    set summary {}
    foreach bterm [$block getBTerms] {
        if { ![string match "${scan_in}\\\[*\\\]" [$bterm getName]] } {
            continue
        }
        set name [$bterm getName]
        set net [$bterm getNet]
        if { $net eq "NULL" } {
            lappend problems "$name is unconnected"
            continue
        }
        set members {}
        set end ""
        while { $end eq "" } {
            set sinks [scan_sinks $net]
            if { [llength $sinks] != 1 } {
                lappend problems "$name breaks after [llength $members] flops ([llength $sinks] scan loads)"
                break
            }
            lassign [lindex $sinks 0] kind item
            if { $kind eq "port" } {
                set end $item
                break
            }
            if { [llength $members] > 100000 } {
                lappend problems "$name loops"
                break
            }
            lappend members $item
            set net [[$item findITerm Q] getNet]
            if { $net eq "NULL" } {
                lappend problems "$name ends on [$item getName] with no output"
                break
            }
        }
        if { $end eq "" } {
            continue
        }
        incr chains
        incr total [llength $members]
        set domains {}
        foreach inst $members {
            set source [clock_source [$inst findITerm CLK]]
            if { $source ni $domains } {
                lappend domains $source
            }
            if { [string match *stage1_reg* [$inst getName]] } {
                lappend problems "$name holds synchronizer first stage [$inst getName]"
            }
        }
        if { [llength $domains] != 1 } {
            lappend problems "$name mixes clocks $domains"
        }
        lappend summary "$name->$end [llength $members] on [join $domains ,]"
    }
    if { $chains != $target_chains } {
        lappend problems "$chains chains traced, the plan has $target_chains"
    }
    if { $planned != $target_chains } {
        lappend problems "SCAN_CHAINS plans $planned chains, the plan has $target_chains"
    }
    if { [setting SCAN_EXCLUDE] ne "*stage1_reg*" } {
        lappend problems "SCAN_EXCLUDE is [setting SCAN_EXCLUDE], not the synchronizer first stages"
    }
    foreach line $summary {
        puts "     $line"
    }
    if { [llength $problems] == 0 } {
        report PASS scan-chains "$chains chains, $total flops, one clock each, no synchronizer first stage"
    } else {
        report FAIL scan-chains [join [lrange $problems 0 5] "; "]
    }
}

# routing layers: signals up to Metal5, the supply grid on TopMetal1
check routing-layers {
    set problems {}
    set routing [setting MAX_ROUTING_LAYER]
    if { $routing ne $target_routing_layer } {
        lappend problems "MAX_ROUTING_LAYER is $routing"
    }
    set tech [[$block getDataBase] getTech]
    set limit [[$tech findLayer $target_routing_layer] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        if { [$bterm getSigType] in {POWER GROUND} } {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if { [[$box getTechLayer] getRoutingLevel] > $limit } {
                    lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set supply_top ""
    set supply_level 0
    foreach net [$block getNets] {
        if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if { [$wire isVia] } {
                    continue
                }
                set layer [$wire getTechLayer]
                if { [$layer getRoutingLevel] > $supply_level } {
                    set supply_level [$layer getRoutingLevel]
                    set supply_top [$layer getName]
                }
            }
        }
    }
    if { $supply_top ne $target_supply_layer } {
        lappend problems "the supply grid tops out on [expr { $supply_top eq {} ? {no layer} : $supply_top }]"
    }
    if { [llength $problems] == 0 } {
        report PASS routing-layers "signals up to $routing, supply grid on $supply_top"
    } else {
        report FAIL routing-layers [join [lrange $problems 0 5] "; "]
    }
}

puts "$passed passed, $failed failed"
if { $failed > 0 } {
    exit 1
}
