set database build/noyon_cfe/floorplan.odb
if { [file exists build/noyon_cfe/place.odb] } {
    set database build/noyon_cfe/place.odb
}
if { [info exists ::env(DATABASE)] } {
    set database $::env(DATABASE)
}
set master [expr { [info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : "cfe_group" }]
set limit 50.0
if { ![file readable $database] } {
    puts "FAIL missing file $database"
    exit 1
}
if { [file extension $database] eq ".def" } {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# partition outlines from west to east
set boxes {}
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }] \
            [expr { [$box xMax] / double($micron) }] [expr { [$box yMax] / double($micron) }]]
    }
}
puts "channel width in $database: [llength $boxes] instances of $master"
if { [llength $boxes] < 2 } {
    puts "FAIL fewer than two partitions found"
    exit 1
}
set boxes [lsort -real -index 1 $boxes]

# every pair must be apart, and each neighbour pair that faces across a channel within the limit
set missed 0
foreach first $boxes {
    foreach second $boxes {
        lassign $first name x0 y0 x1 y1
        lassign $second other u0 v0 u1 v1
        if { $name < $other && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1 } {
            puts "FAIL $name overlaps $other"
            incr missed
        }
    }
}
for { set index 1 } { $index < [llength $boxes] } { incr index } {
    lassign [lindex $boxes [expr { $index - 1 }]] west x0 y0 x1 y1
    lassign [lindex $boxes $index] east u0 v0 u1 v1
    set width [expr { $u0 - $x1 }]
    if { $y0 >= $v1 || $v0 >= $y1 } {
        puts "FAIL $west and $east share no channel (no vertical overlap)"
        incr missed
        continue
    }
    set verdict [expr { $width <= $limit ? "PASS" : "FAIL" }]
    if { $width > $limit } {
        incr missed
    }
    puts [format "%-4s channel %s to %s: %.2f um (at most %.1f)" $verdict $west $east $width $limit]
}
puts "channel width: $missed misses"
exit [expr { $missed > 0 }]
