set ::env(CORNER) slow
source [file join [file dirname [info script]] flat_load.tcl]
set output [setting OUTPUT build/checks/clock_skew/$mode.txt]
file mkdir [file dirname $output]

# arrivals come from the netlist as it stands, with its own clock buffers or none
set_propagated_clock [all_clocks]

# the clock path of a register pin, from its pin back to the port
proc clock_path { pin } {
    set path [list $pin]
    while { 1 } {
        set driver [sta::net_driver_pins [get_nets -of_objects $pin]]
        if { [llength $driver] != 1 || [get_property $driver direction] ne "output" } {
            return $path
        }
        set pin ""
        foreach candidate [get_pins -of_objects [get_cells -of_objects $driver]] {
            if { [get_property $candidate lib_pin_name] in {CLK A} } {
                set pin $candidate
            }
        }
        if { $pin eq "" } {
            return $path
        }
        lappend path $driver $pin
    }
}

# common path pessimism at the last pin that both clock paths share
proc pessimism { first second } {
    set shared [clock_path $second]
    foreach pin [clock_path $first] {
        if { [lsearch -exact $shared $pin] >= 0 } {
            return [expr { [get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise] }]
        }
    }
    return 0.0
}

# skew as the worst late arrival on one register less the earliest on another, less the common path, over the
# ten latest and ten earliest registers of the group
proc skew { pins } {
    set late [lsort -real -decreasing -index 1 [lmap pin $pins { list $pin [get_property $pin arrival_max_rise] }]]
    set early [lsort -real -increasing -index 1 [lmap pin $pins { list $pin [get_property $pin arrival_min_rise] }]]
    set worst -1e9
    foreach candidate [lrange $late 0 9] {
        foreach other [lrange $early 0 9] {
            lassign $candidate first arrival
            lassign $other second earliest
            if { $first eq $second } {
                continue
            }
            set value [expr { $arrival - $earliest - [pessimism $first $second] }]
            if { $value > $worst } {
                set worst $value
            }
        }
    }
    return [list $worst [lindex $late 0 1]]
}

set figures {}
set missed 0
proc record { name value limit } {
    global figures missed
    if { $limit eq "" } {
        puts [format "%-4s %-36s %7.3f ns" "" $name $value]
    } else {
        set verdict [expr { $value <= $limit ? "PASS" : "FAIL" }]
        if { $value > $limit } {
            incr missed
        }
        puts [format "%-4s %-36s %7.3f ns (at most %.2f)" $verdict $name $value $limit]
    }
    lappend figures [format "%s %.3f" $name $value]
}

# registers clocked early on purpose by the top's ECO (ECO_EARLY_CLOCK), each listed with its
# arrival and left out of the skew, which measures the balance of the tree
set useful_skew {}
foreach {register advance} [setting USEFUL_SKEW ""] {
    lappend useful_skew $register
}
set useful_skew_seen {}
proc register_pins { clock pattern } {
    global useful_skew useful_skew_seen
    set pins {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if { ![string match $pattern $name] } {
            continue
        }
        set early 0
        foreach register $useful_skew {
            if { [string match $register/CLK $name] } {
                set early 1
            }
        }
        if { $early } {
            if { $name ni $useful_skew_seen } {
                lappend useful_skew_seen $name
                puts [format "NOTE %s clocked early on purpose, left out of the skew: arrival %.3f ns" $name [get_property $pin arrival_max_rise]]
            }
            continue
        }
        lappend pins $pin
    }
    if { [llength $pins] < 2 } {
        fail "$clock has [llength $pins] register pins matching $pattern"
    }
    return $pins
}

puts "clock skew and insertion: mode $mode, corner slow, [expr { $parasitics ? "extracted parasitics" : "no parasitics" }]"
foreach instance $partitions {
    lassign [skew [register_pins core_clk $instance/*]] value insertion
    record "core_clk skew in $instance" $value 0.5
}
lassign [skew [register_pins core_clk *]] value insertion
record "core_clk skew across levels" $value 0.8
record "core_clk insertion" $insertion 5.1
foreach group {0 1 2 3} {
    lassign [skew [register_pins smp_clk$group *]] value insertion
    record "smp_clk$group skew" $value 0.5
    record "smp_clk$group insertion" $insertion 4.6
}
lassign [skew [register_pins cfg_clk *]] value insertion
record "cfg_clk skew" $value ""
record "cfg_clk insertion" $insertion 2.7

if { !$parasitics } {
    set text "parasitics missing ($top_spef, $partition_spef): wires unloaded"
    if { $dry_run } {
        puts "NOTE $text, accepted as a dry run"
    } else {
        puts "FAIL $text"
        incr missed
    }
}

foreach register $useful_skew {
    if { [lsearch -glob $useful_skew_seen $register/CLK] < 0 } {
        puts "FAIL useful skew register $register matches no register"
        incr missed
    }
}

set handle [open $output w]
puts $handle "mode $mode"
puts $handle "parasitics [expr { $parasitics ? "extracted" : "none" }]"
puts $handle [join $figures "\n"]
close $handle
puts "clock skew: $missed misses, figures in $output"
exit [expr { $missed > 0 }]
