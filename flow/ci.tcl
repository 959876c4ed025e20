source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

set failures 0
proc fail { message } {
    global failures
    puts "ci: FAIL $message"
    incr failures
}

# macros inside the core, on the manufacturing grid, placed and apart
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
        fail "macro $name lies outside the core"
    }
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if { $coordinate % $grid != 0 } {
            fail "macro $name is off the manufacturing grid"
            break
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
             && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "ci: [llength $macros] macros checked"

# every supply pin on a grid that reaches the pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
        fail "power grid $net: $message"
    }
}

# global placement and scan chains as in the place stage, after the supply checks,
# since global placement leaves cells off the rails
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
stitch_scan_chains $block $::env(SCAN_CHAINS) $::env(SCAN_ENABLE) $::env(SCAN_IN) $::env(SCAN_OUT)

# every endpoint constrained
set report $::env(BUILD_DIR)/ci_check_setup.txt
check_setup -unconstrained_endpoints > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if { $text ne "" } {
    puts $text
    fail "unconstrained endpoints, see $report"
}

if { $failures > 0 } {
    puts "ci: $failures failures"
    exit 1
}
puts "ci: PASS"
