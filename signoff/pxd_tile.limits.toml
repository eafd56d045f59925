# pxd_tile: one of the eight identical tiles, hardened once
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000

[limits]
ir_drop_pct = 0.5              # the tile's share of 2.4% at the virus current

[routing]
top_layer = "M6"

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

# outline fixed at RTL freeze: die 53.838 x 84.48 um, core at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 4548.3
