# procedures that the ECO sessions share: what each cell and net was, what changed, and a
# legalization that moves only the new and resized cells

# the ECO's parasitics: every net estimated from its Steiner tree, then the extraction of the routed
# database read over the nets that it holds
proc eco_start_parasitics { build } {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/eco_start_$corner.spef
    }
}

# fillers out, the legalizer's rows set up (which the resizer needs to place each new buffer; no
# cell moves on the routed database), and the parasitics
proc eco_prepare { build } {
    remove_fillers
    detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
    eco_start_parasitics $build
}

# master, location and orientation of every cell
proc eco_cell_state { block } {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# every signal and clock net with its pins, and the master and place of each pin's cell
proc eco_net_state { block } {
    set state {}
    foreach net [$block getNets] {
        if { [$net getSigType] ni {SIGNAL CLOCK} } {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PORT [$bterm getName]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# names of the nets that are new or whose pins changed or moved
proc eco_changed_nets { block before } {
    set changed {}
    dict for {name pins} [eco_net_state $block] {
        if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
            lappend changed $name
        }
    }
    return $changed
}

# new and resized cells are legalized; every other cell is locked meanwhile
proc eco_legalize { block before } {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
             && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::env(DETAIL_MAX_DISPLACEMENT)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set added 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if { ![dict exists $before $name] } {
            incr added
        } else {
            lassign [dict get $before $name] master x y orient
            if { $master ne [[$inst getMaster] getName] } {
                incr resized
            } elseif { [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
                incr moved
            }
        }
    }
    puts "eco: $added cells added, $resized resized, $moved other cells moved"
    if { $moved > 0 } {
        puts "eco: legalization moved $moved cells that the repairs left alone"
        exit 1
    }
}

proc eco_write_list { file_name items } {
    set file [open $file_name w]
    foreach item $items {
        puts $file $item
    }
    close $file
}

proc eco_read_list { file_name } {
    if { ![file exists $file_name] } {
        return {}
    }
    set file [open $file_name]
    set items [split [string trim [read $file]] "\n"]
    close $file
    return [lsearch -all -inline -not -exact $items {}]
}

# hold and removal slack of every endpoint under the limit, worst first, at one corner
proc eco_hold_misses { corner limit } {
    set misses {}
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
        lappend misses [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    return $misses
}

# a buffer taken out by hand: its loads move to its input net. The resizer's remove_buffers stops
# on the mix of extracted and estimated parasitics (EST-0104).
proc eco_remove_buffer { block name } {
    set inst [$block findInst $name]
    set input_net NULL
    set output_net NULL
    foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
            set input_net [$iterm getNet]
        } elseif { [$iterm isOutputSignal] } {
            set output_net [$iterm getNet]
        }
    }
    if { $input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0 } {
        puts "eco: $name kept, since its output drives a port or a pin is open"
        return 0
    }
    foreach iterm [$output_net getITerms] {
        if { [$iterm getInst] ne $inst } {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return 1
}

# slew and load repair with the ECO's margin. Nets over the fanout limit alone are held meanwhile:
# the sign-off does not judge fanout, and a fanout buffer made every such net, routed anew, a
# detour (runs/noyon_cfe_eco_4.rst)
proc eco_repair_design { block } {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set electrical [sta::redirect_string_end]
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set fanout [sta::redirect_string_end]
    # a slew miss is reported at the load pins and a fanout miss at the driver, so the two are
    # matched by net: a net with any pin over its slew or load limit is repaired in full
    set electrical_nets {}
    foreach line [split $electrical "\n"] {
        if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
            set iterm [$block findITerm $pin_name]
            if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
                dict set electrical_nets [[$iterm getNet] getName] 1
            }
        }
    }
    set fanout_held {}
    foreach line [split $fanout "\n"] {
        if { [regexp {^(\S+)\s+\d+\s+\d+\s+-?\d+ \(VIOLATED\)} $line -> pin_name] } {
            set iterm [$block findITerm $pin_name]
            if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]
                 && ![dict exists $electrical_nets [[$iterm getNet] getName]] } {
                [$iterm getNet] setDoNotTouch true
                lappend fanout_held [$iterm getNet]
            }
        }
    }
    puts "eco: [llength $fanout_held] nets over the fanout limit alone held in repair_design"
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
    foreach net $fanout_held {
        $net setDoNotTouch false
    }
}

# pins over their slew or load limit at any loaded corner, in the mode of the session
proc eco_electrical_misses { label } {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set misses {}
    foreach line [split $report "\n"] {
        if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
            lappend misses $line
        }
    }
    puts "\n== $label: [llength $misses] pins over their slew or load limit"
    foreach line [lrange $misses 0 19] {
        puts "  $line"
    }
    return $misses
}
