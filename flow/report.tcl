# rtl paths: worst slack per start and end register, bit indices folded
proc register_name { pin } {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    regsub {\$_[A-Z0-9_]+$} $name {} name
    return $name
}

puts "\n== worst slack by clock"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [all_registers -clock $name -data_pins]] {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
            set worst $slack
        }
    }
    puts [format "%-12s %8.3f ns" $name $worst]
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

puts "\n== worst register-to-register groups"
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.5] {
    set key "[register_name [get_property $path startpoint]] -> [register_name [get_property $path endpoint]]"
    if { ![dict exists $groups $key] } {
        dict set groups $key [list [get_property $path slack] 1]
    } else {
        lassign [dict get $groups $key] slack count
        dict set groups $key [list $slack [incr count]]
    }
}
set rows {}
dict for {key value} $groups {
    lappend rows [list {*}$value $key]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 11] {
    lassign $row slack count key
    puts [format "%8.3f ns %5d endpoints  %s" $slack $count $key]
}

puts "\n== worst paths"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3

puts "\n== unconstrained endpoints"
check_setup -unconstrained_endpoints

puts "\n== area"
report_design_area
