# each notch between two top-metal via pads of one net (flow/top_via_notches.py) is filled with a
# patch of the net's own metal over both pads: the router's check passed such a pair in run
# noyon_cfe_eco_12, and the sign-off's routing check and the kit's TM1.b rule failed it
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set patches 0
set file [open $::env(NOTCHES)]
foreach line [split [read $file] "\n"] {
    if { [string trim $line] eq "" } {
        continue
    }
    lassign [split [string trim $line]] name layer_name x y dx1 dy1 dx2 dy2
    set net [$block findNet $name]
    set layer [$tech findLayer $layer_name]
    if { $net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL" } {
        puts "eco_notches: no routed net $name or no layer $layer_name"
        exit 1
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect $dx1 $dy1 $dx2 $dy2
    $encoder end
    puts "eco_notches: $name filled on $layer_name at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] um"
    incr patches
}
close $file
puts "eco_notches: $patches patches"

set layout [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $layout.def
write_verilog -remove_cells $::env(FILL_CELLS) $layout.v
