# repair_timing can string rebuffer cells in series on a side path, each a tenth of a nanosecond;
# every rebuffer cell that drives or is driven by another one through a single-load net is removed
proc single_load { net } {
    set loads 0
    foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
            incr loads
        }
    }
    return [expr { $loads == 1 && [llength [$net getBTerms]] == 0 }]
}

proc remove_buffer_chains { block } {
    set members {}
    foreach inst [$block getInsts] {
        if { ![string match rebuffer* [$inst getName]] } {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set input [[$inst findITerm A] getNet]
        if { $output eq "NULL" || $input eq "NULL" } {
            continue
        }
        set chained 0
        if { [single_load $output] } {
            foreach iterm [$output getITerms] {
                if { [$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]] } {
                    set chained 1
                }
            }
        }
        set driver [$input getFirstOutput]
        if { $driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] && [single_load $input] } {
            set chained 1
        }
        if { $chained } {
            lappend members [$inst getName]
        }
    }
    puts "buffer chains: [llength $members] rebuffer cells removed"
    if { [llength $members] > 0 } {
        remove_buffers {*}$members
    }
}
