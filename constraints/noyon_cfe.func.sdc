# clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
foreach group {0 1 2 3} {
    create_clock -name smp_clk$group -period 25.0 [get_ports smp_clk$group]
}
create_clock -name cfg_clk -period 25.0 [get_ports cfg_clk]

set sample_clocks [get_clocks {smp_clk0 smp_clk1 smp_clk2 smp_clk3}]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 $sample_clocks
set_clock_uncertainty -setup 0.75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# functional mode uses the reset synchronizers, not the test bypass
set_case_analysis 0 [get_ports test_mode]

# each partition ties the two top bits of the record's channel field to 0, and its timing view gives them no arc
set_case_analysis 0 [get_pins {u_group*/hit_data[46] u_group*/hit_data[47]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# adc groups, valid 45% of the sample period after smp_clkN rises at the pin. the ADC sends the
# clock with its data and a word may change from that edge on, so both bounds count from the pin
foreach group {0 1 2 3} {
    set_input_delay -clock smp_clk$group -max 11.25 [get_ports adc${group}_data[*]]
    set_input_delay -clock smp_clk$group -min 0.0 [get_ports adc${group}_data[*]]
}

# downlink config, 40% of cfg_clk at the pin, which the deserializer recovers beside its bytes
set config_inputs [get_ports {cfg_data[*] cfg_frame}]
set_input_delay -clock cfg_clk -max 10.0 $config_inputs
set_input_delay -clock cfg_clk -min 0.0 $config_inputs

# the uplink and test ports count from the mean clock arrival at their registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

# uplink, against core_clk at the port registers
set_input_delay {*}$core_side -max 4.9 [get_ports up_ready]
set_input_delay {*}$core_side -min 0.0 [get_ports up_ready]
set_output_delay {*}$core_side -max 4.9 [get_ports {up_data[*] up_valid}]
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
set reset_ports [get_ports {core_rst_n cfg_rst_n smp_rst_n0 smp_rst_n1 smp_rst_n2 smp_rst_n3}]
# every reset port asserts asynchronously and reaches only its synchronizers, so it is bounded to one core period
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $reset_ports

# crossings
# all clocks are asynchronous. every crossing passes a synchronizer or is qualified by one (gray pointers,
# command levels and pulses, pedestal toggles, config fifo words), so each is bounded to one core period without
# clock latency
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks {smp_clk0 smp_clk1 smp_clk2 smp_clk3 cfg_clk}] -to [get_clocks core_clk]
# hold across asynchronous clocks means nothing
set_false_path -hold -from [get_clocks {smp_clk0 smp_clk1 smp_clk2 smp_clk3 cfg_clk}] -to [get_clocks core_clk]
foreach group {0 1 2 3} {
    # the same crossings into each group clock unit
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to [get_clocks smp_clk$group]
    # hold across asynchronous clocks means nothing
    set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks smp_clk$group]
}
# the config fifo's read pointer and reset handshake back into cfg_clk
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# hold across asynchronous clocks means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
