# Rodriguesa-CNS top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling of the top's own logic: twice the estimate of 16,000 cells
cells = 32000

# top share of the 1.6% drop at the workload's own power (2% at 1.25 times it)
[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# ADC port clocks
[[timing.clock]]
name = "adc*_clk"
modes = ["func", "bist"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "adc*_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# TAP clock, every mode
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.225]

# ADC data inputs
[[timing.port]]
name = "adc*_data*"
modes = ["func", "bist"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "adc*_valid"
modes = ["func", "bist"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "adc*_sync"
modes = ["func", "bist"]
input_ns = [0.0, 7.0]

# downlink
[[timing.port]]
name = "dl_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

# uplink
[[timing.port]]
name = "ul_data*"
modes = ["func", "bist"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "ul_valid"
modes = ["func", "bist"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "ul_ready"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

# drivers and loads of every port, clocks too
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# sustained workload: one full sample every 64 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 64

# latency from a frame's last FIFO word to its last cleaned sample on the uplink
[[goal]]
figure = "bench_latency_cycles"
max = 120

# outline for the frame assembler that keeps the frame window: a south strip of at most 141 rows, 124 at RTL
# freeze; bounding box of the L 3,437.76 x 2,317.92 um
[[goal]]
figure = "die_area_um2"
max = 7969000
