kind = "block"
kit = "ihp-sg13g2"
# planned size about 30,000 instances; this is the ceiling
cells = 60000

# 2% at 1.25 times peak power, measured at peak power
[limits]
ir_drop_pct = 1.6

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# the 140 MHz grade; scan shift and TCK stay at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# port budgets in nanoseconds as at 115 MHz, since the neighbours' delays
# do not shrink with this clock
[[timing.port]]
name = "cc_rx_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "act_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sec_fault*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "prot_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "acf_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "jtag_tdi"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "jtag_tms"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "jtag_tdo"
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# drive and load of clocks, resets and test_mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# full section failure, 4,200 cycles (30 us at 140 MHz)
[[goal]]
figure = "bench_walk_cycles"
max = 4200

# section defect to first AIS request, queues empty
[[goal]]
figure = "bench_ais_cycles"
max = 14

# outline at 54% utilization of the four-lane design (12 macros), 1.6:1,
# about 2,700 x 1,690 um; the margin above it covers the estimate of the
# fourth lane's logic and the row and site grid
[[goal]]
figure = "die_area_um2"
max = 4650000
