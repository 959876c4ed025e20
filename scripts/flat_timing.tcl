source [file join [file dirname [info script]] flat_load.tcl]
set output [setting OUTPUT build/checks/flat_timing/$mode.$corner.txt]
file mkdir [file dirname $output]

# worst slack of the paths that end as selected
proc worst { delay args } {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if { [llength $ends] == 0 } {
        return [list "" none]
    }
    set end [lindex $ends 0]
    set clock [get_name [$end target_clk]]
    return [list [expr { [$end slack] * 1e9 }] $clock]
}

set figures {}
set missed 0
set missed_names {}
proc record { name slack clock } {
    global figures missed
    if { $slack eq "" } {
        puts [format "%-4s %-34s no path" "NONE" $name]
        lappend figures "$name none"
        return
    }
    set verdict [expr { $slack >= 0 ? "PASS" : "FAIL" }]
    if { $slack < 0 } {
        incr missed
        lappend ::missed_names $name
    }
    puts [format "%-4s %-34s %8.3f ns (%s)" $verdict $name $slack $clock]
    lappend figures [format "%s %.3f %s" $name $slack $clock]
}

puts "flat timing: mode $mode, corner $corner, [llength [get_cells -hierarchical *]] instances"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    record "setup $clock" {*}[worst max -path_group $clock]
    record "hold $clock" {*}[worst min -path_group $clock]
}

# reset pins of each clock, at the top and in each partition instance
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach level [concat top $partitions] {
        set selected($level) {}
    }
    foreach pin [all_registers -rise_clock $clock -async_pins] {
        set level top
        regexp {^(u_group[0-9])/} [get_full_name $pin] -> level
        lappend selected($level) $pin
    }
    foreach level [concat top $partitions] {
        if { [llength $selected($level)] > 0 } {
            record "recovery $clock $level" {*}[worst max -to $selected($level)]
            record "removal $clock $level" {*}[worst min -to $selected($level)]
        } elseif { $clock eq "core_clk" } {
            fail "no core_clk reset pins found in $level"
        }
    }
}

foreach name $missed_names {
    if { [regexp {^(setup|hold) (\S+)$} $name -> check clock] } {
        puts "\n== worst $check path of $clock"
        report_checks -path_delay [expr { $check eq "setup" ? "max" : "min" }] -path_group $clock \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
}

if { !$parasitics } {
    set text "parasitics missing ($top_spef, $partition_spef): clocks ideal, wires unloaded"
    if { $dry_run } {
        puts "NOTE $text, accepted as a dry run"
    } else {
        puts "FAIL $text"
        incr missed
    }
}

set handle [open $output w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "parasitics [expr { $parasitics ? "extracted" : "none" }]"
puts $handle [join $figures "\n"]
close $handle
puts "flat timing: $missed misses, figures in $output"
exit [expr { $missed > 0 }]
