# Piapiac-PPR trigger preprocessor: the specification's limits for the block ppr
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Compute clock, 120.24 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.3166
uncertainty_ns = [0.05, 0.25]

# Fabric clock, 50 MHz, asynchronous to the compute clock
[[timing.clock]]
name = ["hclk", "ahb_hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# Scan shift, 25 MHz on both clock inputs
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# ADC bus, south edge
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Trigger outputs, east edge
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

# AHB-Lite, north edge, on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every timed port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Sustained throughput: three channels per lane per crossing
[[goal]]
figure = "bench_channels_per_lane_crossing"
min = 3.0

# Peak-to-output latency in compute cycles, worst channel
[[goal]]
figure = "bench_latency_cycles"
max = 15

# Outline: 3:2 wide, sized to 56% utilization of the routed cell and SRAM area. The die is at
# most release 1.0's (1,891.20 x 1,260.80 um).
[[goal]]
figure = "die_area_um2"
max = 2384500
