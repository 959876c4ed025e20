# Noyon-CFE top level (noyon_cfe) with four cfe_group partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 72000                      # twice the top's own logic as synthesized at RTL freeze (36,000), corrected from 12,000

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% rail budget; each partition has 2%

[routing]
top_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5                 # crossings and asynchronous inputs bounded by the shortest period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["smp_clk0", "smp_clk1", "smp_clk2", "smp_clk3", "cfg_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# uplink, timed against core_clk at the port registers
[[timing.port]]
name = ["up_data*", "up_valid"]
modes = ["func"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["up_ready"]
modes = ["func"]
input_ns = [0.0, 4.9]

# ADC groups, valid 45% of the sample period after smp_clkN rises at the pin, which
# arrives with the data; the word may change from that edge on
[[timing.port]]
name = ["adc0_data*", "adc1_data*", "adc2_data*", "adc3_data*"]
modes = ["func"]
input_pct = [0.0, 45.0]
against = "pin"

# downlink config, 40% of cfg_clk at the pin, which the deserializer sends with the bytes
[[timing.port]]
name = ["cfg_data*", "cfg_frame"]
modes = ["func"]
input_pct = [0.0, 40.0]
against = "pin"

# test access, in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_sample_rate_msps"  # 24 channels at 40 MS/s over a window of at least 40 us, less one sample per channel at each edge
min = 958.8

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 3,548 x 2,472 um, with 1% of room
max = 8860000
