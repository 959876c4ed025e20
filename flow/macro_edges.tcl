# cells left over a macro or blockage move to its nearer edge above or below, within the legalizer's reach
proc move_off_macros { block } {
    set boxes {}
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] } {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set moved 0
    foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
                if { $y - [$box yMin] < [$box yMax] - $y } {
                    $inst setLocation $x [expr { [$box yMin] - [[$inst getMaster] getHeight] }]
                } else {
                    $inst setLocation $x [$box yMax]
                }
                incr moved
                break
            }
        }
    }
    puts "moved $moved cells off macros and blockages"
}
