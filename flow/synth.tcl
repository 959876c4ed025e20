yosys -import

set top $::env(TOP)
set out $::env(BUILD_DIR)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# cells and macros as black boxes
read_liberty -lib $::env(STDCELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty -lib $lib
}

# elaboration
set slang_args [list --top $top --ignore-assertions --no-implicit-memories]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis, flat within the level
synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -run fine:check
opt -purge
chformal -remove

# register names follow the rtl so that equivalence matches them
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*SR*}

# flops
dfflibmap -liberty $::env(STDCELL_LIB) {*}$dont_use
opt

# logic, mapped for delay at the core period
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(ABC_SCRIPT) -liberty $::env(STDCELL_LIB) {*}$dont_use \
    -constr $constraints -D $::env(ABC_PERIOD_PS)
splitnets
opt_clean -purge

# constants and feed-throughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# partition instances carry no parameters into the netlist, since the timer can't read them;
# yosys dumps a signed one as 'parameter signed \NAME'
foreach module $::env(SYNTH_BLACKBOXES) {
    set cells [tee -q -s result.string dump t:$module]
    foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter (?:signed )?\\(\S+)} $cells]] {
        if { ![string match *parameter* $name] } {
            setparam -unset $name t:$module
        }
    }
}

# reports
tee -o $out/synth_check.txt check
set stat_args [list -liberty $::env(STDCELL_LIB)]
foreach lib $::env(SYNTH_MACRO_LIBS) {
    lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
check -assert -mapped

set cells [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
regexp {[0-9]+} [tee -q -s result.string select -count t:sg13g2_buf_*] buffers
puts "cells $cells"
puts "buffers $buffers"

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
