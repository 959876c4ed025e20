proc pin_region { name } {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]

    # ports of group N under partition N
    if { [info exists ::env(PINS_UNDER_PARTITIONS)] } {
        set index 0
        foreach partition $::env(PARTITIONS) {
            foreach pattern $::env(PINS_UNDER_PARTITIONS) {
                if { [string match [string map [list % $index] $pattern] $name] } {
                    set box [[$block findInst $partition] getBBox]
                    return "bottom:[expr { [$box xMin] / $dbu }]-[expr { [$box xMax] / $dbu }]"
                }
            }
            incr index
        }
    }

    # ports on the north centre line
    if { [info exists ::env(PINS_NORTH_CENTRE)] } {
        foreach pattern $::env(PINS_NORTH_CENTRE) {
            if { [string match $pattern $name] } {
                set die [$block getDieArea]
                set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
                set half [expr { $::env(CLOCK_ENTRY_GAP) / 2.0 }]
                return "top:[expr { $centre - $half }]-[expr { $centre + $half }]"
            }
        }
    }

    # east and west ports beside the top region, whose logic serves them, not beside the partitions
    set side_range *
    if { [info exists ::env(PARTITIONS)] } {
        set top 0
        foreach partition $::env(PARTITIONS) {
            set top [expr { max($top, [[[$block findInst $partition] getBBox] yMax]) }]
        }
        set side_range "[expr { $top / $dbu }]-[expr { [[$block getDieArea] yMax] / $dbu }]"
    }

    foreach {edge variable} {bottom PINS_SOUTH top PINS_NORTH right PINS_EAST left PINS_WEST} {
        foreach pattern $::env($variable) {
            if { [string match $pattern $name] } {
                if { $edge in {right left} } {
                    return "$edge:$side_range"
                }
                return "$edge:*"
            }
        }
    }
    error "pin $name has no edge in the plan"
}

set pins_by_region [dict create]
foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
        dict lappend pins_by_region [pin_region [$bterm getName]] [$bterm getName]
    }
}
dict for {region names} $pins_by_region {
    puts "pins at $region: [llength $names]"
    set_io_pin_constraint -region $region -pin_names $names
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -min_distance $::env(PIN_MIN_DISTANCE)
