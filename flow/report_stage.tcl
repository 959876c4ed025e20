# slack by corner, the clocks' insertion and spread, the area
proc worst_path_slack { corner delay } {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
            set worst $slack
        }
    }
    return $worst
}

puts "\n== slack by corner"
foreach corner $::env(CORNERS) {
    puts [format "%-5s setup %8.3f ns  hold %8.3f ns" $corner \
        [worst_path_slack $corner max] [worst_path_slack $corner min]]
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# insertion from the clock port, and the spread of arrivals over the registers, macros left out
puts "\n== clock arrival at registers"
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    dict for {corner values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "%-10s %-5s registers %5d  insertion %.3f ns  spread %.3f ns" $clock $corner \
            [llength $values] [expr { $high * 1e9 }] [expr { ($high - $low) * 1e9 }]]
    }
}

puts "\n== worst paths"
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -format end -group_path_count 3 -digits 3
    report_checks -corner $corner -path_delay min -format end -group_path_count 3 -digits 3
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3

puts "\n== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\n== area"
report_design_area
