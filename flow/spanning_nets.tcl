# signal nets with cells both below and above the partitions: the resizer legalizes each new
# buffer within 100 rows, less than a partition's height (DPL-0036), so these nets are held
proc spanning_nets { block master } {
    set partition_bottom {}
    set partition_top {}
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] eq $master } {
            set partition_bottom [[$inst getBBox] yMin]
            set partition_top [[$inst getBBox] yMax]
        }
    }
    set spanning {}
    foreach net [$block getNets] {
        if { [$net getSigType] ne "SIGNAL" } {
            continue
        }
        set heights {}
        foreach iterm [$net getITerms] {
            if { ![[[$iterm getInst] getMaster] isBlock] } {
                lappend heights [lindex [[$iterm getInst] getLocation] 1]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend heights [[$bterm getBBox] yMin]
        }
        set below 0
        set above 0
        foreach y $heights {
            if { $y < $partition_bottom } {
                set below 1
            } elseif { $y >= $partition_top } {
                set above 1
            }
        }
        if { $below && $above } {
            lappend spanning $net
        }
    }
    return $spanning
}
