# clocks, each from its own port at the tester's 20 MHz
create_clock -name core_clk -period 50.0 [get_ports core_clk]
foreach group {0 1 2 3} {
    create_clock -name smp_clk$group -period 50.0 [get_ports smp_clk$group]
}
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# test mode drives every reset from its port through the bypass mux
set_case_analysis 1 [get_ports test_mode]

# each partition ties the two top bits of the record's channel field to 0, and its timing view gives them no arc
set_case_analysis 0 [get_pins {u_group*/hit_data[46] u_group*/hit_data[47]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets count from the mean clock arrival at the registers, 40% of the shift period
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set config_side [at_mean_arrival cfg_clk]

# adc groups
foreach group {0 1 2 3} {
    set sample_side [at_mean_arrival smp_clk$group]
    set_input_delay {*}$sample_side -max 20.0 [get_ports adc${group}_data[*]]
    set_input_delay {*}$sample_side -min 0.0 [get_ports adc${group}_data[*]]
}

# downlink config
set config_inputs [get_ports {cfg_data[*] cfg_frame}]
set_input_delay {*}$config_side -max 20.0 $config_inputs
set_input_delay {*}$config_side -min 0.0 $config_inputs

# uplink
set_input_delay {*}$core_side -max 20.0 [get_ports up_ready]
set_input_delay {*}$core_side -min 0.0 [get_ports up_ready]
set_output_delay {*}$core_side -max 20.0 [get_ports {up_data[*] up_valid}]
set_output_delay {*}$core_side -min 0.0 [get_ports {up_data[*] up_valid}]

# test access, 40% of the period of each chain's clock
set_input_delay {*}$core_side -max [expr {0.4 * [get_property [get_clocks core_clk] period]}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_en test_mode}]

# chain 8N+i runs through partition N, on core_clk for i up to 5 and on smp_clkN for 6 and 7; the top's own chains are 32 to 38
set chain_clocks {32 core_clk 33 core_clk 34 cfg_clk 35 smp_clk0 36 smp_clk1 37 smp_clk2 38 smp_clk3}
foreach group {0 1 2 3} {
    foreach chain {0 1 2 3 4 5 6 7} {
        lappend chain_clocks [expr {8 * $group + $chain}] [expr {$chain < 6 ? "core_clk" : "smp_clk$group"}]
    }
}
foreach {chain clock} $chain_clocks {
    set side [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$side -max $budget [get_ports scan_in[$chain]]
    set_input_delay {*}$side -min 0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}$side -max $budget [get_ports scan_out[$chain]]
    set_output_delay {*}$side -min 0.0 [get_ports scan_out[$chain]]
}

# resets
# in test mode each reset port drives its flops through the bypass muxes, and the tester moves it in step with
# the shift clocks, as it does the other test inputs, so it is timed against the clock of every reset pin it reaches
set reset_clocks {
    core_rst_n {core_clk smp_clk0 smp_clk1 smp_clk2 smp_clk3 cfg_clk}
    cfg_rst_n {cfg_clk}
    smp_rst_n0 {smp_clk0 cfg_clk}
    smp_rst_n1 {smp_clk1 cfg_clk}
    smp_rst_n2 {smp_clk2 cfg_clk}
    smp_rst_n3 {smp_clk3 cfg_clk}
}
foreach {port clocks} $reset_clocks {
    foreach clock $clocks {
        set side [at_mean_arrival $clock]
        set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
        set_input_delay {*}$side -add_delay -max $budget [get_ports $port]
        set_input_delay {*}$side -add_delay -min 0.0 [get_ports $port]
    }
}

# crossings
# all clocks are asynchronous. every crossing passes a synchronizer or is qualified by one (gray pointers,
# command levels and pulses, pedestal toggles, config fifo words), so each path from a register is bounded
# to one core period without clock latency. the bounds start at register clock pins, because a reset port that
# reaches a synchronizer on another clock carries the tester's 40% and is timed against the shift period
# a partition has a clock pin for each of its clocks, and only the pin that a clock reaches starts its paths
proc register_starts { clocks } {
    set starts {}
    foreach pin [all_registers -clock $clocks -clock_pins] {
        foreach clock [get_property $pin clocks] {
            if { [get_name $clock] in $clocks } {
                lappend starts $pin
                break
            }
        }
    }
    return $starts
}
set core_starts [register_starts core_clk]
set config_starts [register_starts cfg_clk]
set sample_starts [register_starts {smp_clk0 smp_clk1 smp_clk2 smp_clk3}]
set_max_delay 7.5 -ignore_clock_latency -from [concat $sample_starts $config_starts] -to [get_clocks core_clk]
# hold across asynchronous clocks means nothing
set_false_path -hold -from [get_clocks {smp_clk0 smp_clk1 smp_clk2 smp_clk3 cfg_clk}] -to [get_clocks core_clk]
foreach group {0 1 2 3} {
    # the same crossings into each group clock unit
    set_max_delay 7.5 -ignore_clock_latency -from [concat $core_starts $config_starts] -to [get_clocks smp_clk$group]
    # hold across asynchronous clocks means nothing
    set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks smp_clk$group]
}
# the config fifo's read pointer and reset handshake back into cfg_clk
set_max_delay 7.5 -ignore_clock_latency -from $core_starts -to [get_clocks cfg_clk]
# hold across asynchronous clocks means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
