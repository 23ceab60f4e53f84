# burst delay and Doppler echo tracker, one flat level
kind = "block"
kit = "sky130hd"

# the planned 85,000 standard cells
cells = 85000

[limits]
ir_drop_pct = 3.0

[timing]
# crossings and asynchronous inputs, within one clk_sample period
max_delay_ns = 9.5

# functional clocks
[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

# scan shift at 25 MHz
[[timing.clock]]
name = ["clk_sample"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# samples, the channelizer abuts the block
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# descriptors, the scheduler sits across the die
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# measurements to transmit precompensation
[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# AHB-Lite on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 6.2]

# test ports
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every other port during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# sustained workload at the full sample rate
[[goal]]
figure = "bench_msps"
min = 25.6

[[goal]]
figure = "bench_lost_bursts"
max = 0

[[goal]]
figure = "bench_latency_cycles"
max = 80

# outline fixed at RTL freeze: 1.4 : 1, 55% starting utilization of the core
# (995,266 um2 of synthesized cells with scan over the 5,003,463 um2 core less
# 3,193,888 um2 of macros with halos), with the core inset in the die:
# about 2,658.3 x 1,898.6 um
[[goal]]
figure = "die_area_um2"
min = 5040000
max = 5050000
