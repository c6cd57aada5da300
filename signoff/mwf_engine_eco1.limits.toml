# MWF weight engine, functional ECO 1 on the release 1.0 layout: the specification's limits, the same as the block's

kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells, corrected to about 47,000 by the first
# synthesis at two solver multipliers; the ceiling is twice the first estimate
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 115 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# register port clock, 20 MHz, asynchronous to the core
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample stream, west edge; the filterbank abuts
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# weight read port, east edge; the filter-and-sum unit sits beyond the codec
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 30.0

# register port, south edge, timed on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan shift: every timed port, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads of every other port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_frame_cycles"
max = 36000

[[goal]]
figure = "bench_weight_latency_cycles"
max = 46000

# outline frozen with the RTL: 2,724.00 by 1,425.06 um from 54% starting
# utilization over the L; the figure is the bounding box, notch included
[[goal]]
figure = "die_area_um2"
max = 3881864
