# antenna diodes on the global routes, with the router's incremental pass; the ECO leaves this to the
# rounds after the router, since diodes legalized beside pins whose wires stay cost them their access (DRT-1231)
if { ![info exists ::env(ANTENNA_BEFORE_ROUTE)] || $::env(ANTENNA_BEFORE_ROUTE) } {
    repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
}
check_placement -verbose

# detailed route
detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter 64 -verbose 1

# rerouted nets can break the antenna rules again, so diodes and routing repeat a few rounds
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
}

# a net still over the ratio, such as a long one into a macro pin, gets a diode with a wider margin
if { [info exists ::env(ANTENNA_LAST_MARGIN)] && [check_antennas] } {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_LAST_MARGIN) -diode_only
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
}

# plain fill only: decap cells break M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set antenna_report $build/${stage}_antenna.rpt
check_antennas -report_file $antenna_report
set markers 0
if { [file exists $build/${stage}_drc.rpt] } {
    set file [open $build/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "$stage: router violations $markers"
