# a clock buffer whose registers lie far apart gets a twin on its input net, which takes the
# half of them farther from it, so the clock slew stays within its limit at the same depth of the
# tree. Both buffers then stand at the centre of their own registers: a driver left where the
# builder put it can sit hundreds of microns from the half that it keeps (release build 5 kept a
# sg13g2_buf_8 at x 1522 um for three registers at x 853 to 1106 um, 242 ps of clock slew at the
# typical corner). Halves that still span too far are split again, up to four passes.

proc clock_leaf_loads { net } {
    set loads {}
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
            lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    return $loads
}

proc place_at_loads { inst loads } {
    set x 0
    set y 0
    foreach load $loads {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
    }
    $inst setLocation [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]
    $inst setPlacementStatus PLACED
}

proc split_wide_clock_leaves { block span_um label { passes 4 } } {
    set dbu [$block getDbUnitsPerMicron]
    set span [expr { $span_um * $dbu }]
    for { set pass 1 } { $pass <= $passes } { incr pass } {
        set split 0
        foreach net [$block getNets] {
            if { [$net getSigType] ne "CLOCK" } {
                continue
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if { [$iterm isOutputSignal] } {
                    set driver [$iterm getInst]
                }
            }
            set loads [clock_leaf_loads $net]
            if { $driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL" || [llength $loads] < 2 } {
                continue
            }
            set leaf 1
            foreach load $loads {
                if { [string match sg13g2_buf* [[[[lindex $load 0] getInst] getMaster] getName]] } {
                    set leaf 0
                }
            }
            if { !$leaf } {
                continue
            }
            set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
            set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
            set width [expr { [lindex $xs end] - [lindex $xs 0] }]
            set height [expr { [lindex $ys end] - [lindex $ys 0] }]
            if { $width + $height <= $span } {
                continue
            }
            set axis [expr { $width >= $height ? 1 : 2 }]
            set loads [lsort -integer -index $axis $loads]
            set half [expr { [llength $loads] / 2 }]
            lassign [$driver getLocation] driver_x driver_y
            set driver_position [expr { $axis == 1 ? $driver_x : $driver_y }]
            set middle [lindex $loads $half $axis]
            if { $driver_position < $middle } {
                set kept [lrange $loads 0 [expr { $half - 1 }]]
                set moved [lrange $loads $half end]
            } else {
                set kept [lrange $loads $half end]
                set moved [lrange $loads 0 [expr { $half - 1 }]]
            }
            set input_net [[$driver findITerm A] getNet]
            set fanout 0
            foreach iterm [$input_net getITerms] {
                if { [$iterm isInputSignal] } {
                    incr fanout
                }
            }
            set spread [expr { ($width + $height) / $dbu }]
            if { $fanout >= 8 } {
                puts "$label: [$net getName] spans $spread um, its driver moved to its registers: its input net drives $fanout loads"
                place_at_loads $driver $loads
                continue
            }
            set suffix _twin
            while { [$block findInst "[$driver getName]$suffix"] ne "NULL" || [$block findNet "[$net getName]$suffix"] ne "NULL" } {
                append suffix _twin
            }
            set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]$suffix"]
            set twin_net [odb::dbNet_create $block "[$net getName]$suffix"]
            $twin_net setSigType CLOCK
            [$twin findITerm A] connect $input_net
            [$twin findITerm X] connect $twin_net
            foreach load $moved {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $twin_net
            }
            place_at_loads $twin $moved
            place_at_loads $driver $kept
            incr split
            puts "$label: [$net getName] spans $spread um, [llength $moved] of [llength $loads] registers to [$twin getName]"
        }
        puts "$label: pass $pass split $split leaf clock nets"
        if { $split == 0 } {
            break
        }
    }
}
