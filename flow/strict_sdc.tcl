# every object query in the constraints must match, pattern by pattern
set strict_value_options {-filter -of_objects -hsc}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::lenient_$command
    proc ::$command { args } [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        set quiet 0
        for { set i 0 } { $i < [llength $args] } { incr i } {
            set arg [lindex $args $i]
            if { $arg in $::strict_value_options } {
                lappend options $arg [lindex $args [incr i]]
            } elseif { $arg eq "-quiet" } {
                set quiet 1
            } elseif { [string index $arg 0] eq "-" } {
                lappend options $arg
            } else {
                lappend patterns {*}$arg
            }
        }
        if { !$quiet && "-of_objects" ni $options } {
            foreach pattern $patterns {
                if { [llength [::lenient_COMMAND -quiet {*}$options $pattern]] == 0 } {
                    error "COMMAND $pattern matches nothing"
                }
            }
        }
        return [::lenient_COMMAND {*}$args]
    }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::lenient_$command ::$command
}
