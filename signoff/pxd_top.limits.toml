# pxd_top: the spine's own logic around the eight tile macros
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000

[limits]
ir_drop_pct = 1.9              # the top's share of 2.4% at the virus current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["credit_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["warp_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[goal]]
figure = "bench_quads_per_cycle"
min = 32.0

[[goal]]
figure = "bench_warp_latency_cycles"
max = 10

# outline fixed at RTL freeze, spine depth change included: die 501.12 x 140.13 um
[[goal]]
figure = "die_area_um2"
max = 70222.0
