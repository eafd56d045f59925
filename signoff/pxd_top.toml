include = "signoff/pxd_top.limits.toml"
design = "designs/pxd_top.json"
patience = 4

[vars]
power_run = "virus"
top_results = "build/pxd_top/results"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pxd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pxd_top.shift.sdc"]

[[macro]]
name = "pxd_tile"
lef = "build/pxd_tile/abstract/pxd_tile.lef"
gds = "build/pxd_tile/results/asap7/pxd_tile/base/6_final.gds"
lib = { slow = "build/pxd_tile/abstract/pxd_tile_slow.lib", fast = "build/pxd_tile/abstract/pxd_tile_fast.lib", typical = "build/pxd_tile/abstract/pxd_tile_typical.lib" }

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the two-stage reset synchronizer u_reset_sync"

# port budgets beyond the locked func ones, derived in doc/constraints.rst
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["depth_ready*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["depth_ready*"]
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["depth_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["credit_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["warp_*"]
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# the power virus by default; -D power_run=workload for the comparison
[power]
mode = "func"
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"
# bumps on the 50 um array, three points along each of the three M9 straps
# of its net under each, as make top-power-sources writes them
# (flow/pxd_top/power_sources.tcl)
sources.VDD = [
  ["M9", 19.310, 14.065],
  ["M9", 19.310, 20.065],
  ["M9", 19.310, 26.065],
  ["M9", 24.310, 14.065],
  ["M9", 24.310, 20.065],
  ["M9", 24.310, 26.065],
  ["M9", 29.310, 14.065],
  ["M9", 29.310, 20.065],
  ["M9", 29.310, 26.065],
  ["M9", 19.310, 114.065],
  ["M9", 19.310, 120.065],
  ["M9", 19.310, 126.065],
  ["M9", 24.310, 114.065],
  ["M9", 24.310, 120.065],
  ["M9", 24.310, 126.065],
  ["M9", 29.310, 114.065],
  ["M9", 29.310, 120.065],
  ["M9", 29.310, 126.065],
  ["M9", 69.310, 64.065],
  ["M9", 69.310, 70.065],
  ["M9", 69.310, 76.065],
  ["M9", 74.310, 64.065],
  ["M9", 74.310, 70.065],
  ["M9", 74.310, 76.065],
  ["M9", 79.310, 64.065],
  ["M9", 79.310, 70.065],
  ["M9", 79.310, 76.065],
  ["M9", 119.310, 14.065],
  ["M9", 119.310, 20.065],
  ["M9", 119.310, 26.065],
  ["M9", 124.310, 14.065],
  ["M9", 124.310, 20.065],
  ["M9", 124.310, 26.065],
  ["M9", 129.310, 14.065],
  ["M9", 129.310, 20.065],
  ["M9", 129.310, 26.065],
  ["M9", 119.310, 114.065],
  ["M9", 119.310, 120.065],
  ["M9", 119.310, 126.065],
  ["M9", 124.310, 114.065],
  ["M9", 124.310, 120.065],
  ["M9", 124.310, 126.065],
  ["M9", 129.310, 114.065],
  ["M9", 129.310, 120.065],
  ["M9", 129.310, 126.065],
  ["M9", 169.310, 64.065],
  ["M9", 169.310, 70.065],
  ["M9", 169.310, 76.065],
  ["M9", 174.310, 64.065],
  ["M9", 174.310, 70.065],
  ["M9", 174.310, 76.065],
  ["M9", 179.310, 64.065],
  ["M9", 179.310, 70.065],
  ["M9", 179.310, 76.065],
  ["M9", 219.310, 14.065],
  ["M9", 219.310, 20.065],
  ["M9", 219.310, 26.065],
  ["M9", 224.310, 14.065],
  ["M9", 224.310, 20.065],
  ["M9", 224.310, 26.065],
  ["M9", 229.310, 14.065],
  ["M9", 229.310, 20.065],
  ["M9", 229.310, 26.065],
  ["M9", 219.310, 114.065],
  ["M9", 219.310, 120.065],
  ["M9", 219.310, 126.065],
  ["M9", 224.310, 114.065],
  ["M9", 224.310, 120.065],
  ["M9", 224.310, 126.065],
  ["M9", 229.310, 114.065],
  ["M9", 229.310, 120.065],
  ["M9", 229.310, 126.065],
  ["M9", 269.310, 64.065],
  ["M9", 269.310, 70.065],
  ["M9", 269.310, 76.065],
  ["M9", 274.310, 64.065],
  ["M9", 274.310, 70.065],
  ["M9", 274.310, 76.065],
  ["M9", 279.310, 64.065],
  ["M9", 279.310, 70.065],
  ["M9", 279.310, 76.065],
  ["M9", 319.310, 14.065],
  ["M9", 319.310, 20.065],
  ["M9", 319.310, 26.065],
  ["M9", 324.310, 14.065],
  ["M9", 324.310, 20.065],
  ["M9", 324.310, 26.065],
  ["M9", 329.310, 14.065],
  ["M9", 329.310, 20.065],
  ["M9", 329.310, 26.065],
  ["M9", 319.310, 114.065],
  ["M9", 319.310, 120.065],
  ["M9", 319.310, 126.065],
  ["M9", 324.310, 114.065],
  ["M9", 324.310, 120.065],
  ["M9", 324.310, 126.065],
  ["M9", 329.310, 114.065],
  ["M9", 329.310, 120.065],
  ["M9", 329.310, 126.065],
  ["M9", 369.310, 64.065],
  ["M9", 369.310, 70.065],
  ["M9", 369.310, 76.065],
  ["M9", 374.310, 64.065],
  ["M9", 374.310, 70.065],
  ["M9", 374.310, 76.065],
  ["M9", 379.310, 64.065],
  ["M9", 379.310, 70.065],
  ["M9", 379.310, 76.065],
  ["M9", 419.310, 14.065],
  ["M9", 419.310, 20.065],
  ["M9", 419.310, 26.065],
  ["M9", 424.310, 14.065],
  ["M9", 424.310, 20.065],
  ["M9", 424.310, 26.065],
  ["M9", 429.310, 14.065],
  ["M9", 429.310, 20.065],
  ["M9", 429.310, 26.065],
  ["M9", 419.310, 114.065],
  ["M9", 419.310, 120.065],
  ["M9", 419.310, 126.065],
  ["M9", 424.310, 114.065],
  ["M9", 424.310, 120.065],
  ["M9", 424.310, 126.065],
  ["M9", 429.310, 114.065],
  ["M9", 429.310, 120.065],
  ["M9", 429.310, 126.065],
  ["M9", 469.310, 64.065],
  ["M9", 469.310, 70.065],
  ["M9", 469.310, 76.065],
  ["M9", 474.310, 64.065],
  ["M9", 474.310, 70.065],
  ["M9", 474.310, 76.065],
  ["M9", 479.310, 64.065],
  ["M9", 479.310, 70.065],
  ["M9", 479.310, 76.065],
]
sources.VSS = [
  ["M9", 21.810, 64.065],
  ["M9", 21.810, 70.065],
  ["M9", 21.810, 76.065],
  ["M9", 26.810, 64.065],
  ["M9", 26.810, 70.065],
  ["M9", 26.810, 76.065],
  ["M9", 31.810, 64.065],
  ["M9", 31.810, 70.065],
  ["M9", 31.810, 76.065],
  ["M9", 71.810, 14.065],
  ["M9", 71.810, 20.065],
  ["M9", 71.810, 26.065],
  ["M9", 76.810, 14.065],
  ["M9", 76.810, 20.065],
  ["M9", 76.810, 26.065],
  ["M9", 81.810, 14.065],
  ["M9", 81.810, 20.065],
  ["M9", 81.810, 26.065],
  ["M9", 71.810, 114.065],
  ["M9", 71.810, 120.065],
  ["M9", 71.810, 126.065],
  ["M9", 76.810, 114.065],
  ["M9", 76.810, 120.065],
  ["M9", 76.810, 126.065],
  ["M9", 81.810, 114.065],
  ["M9", 81.810, 120.065],
  ["M9", 81.810, 126.065],
  ["M9", 121.810, 64.065],
  ["M9", 121.810, 70.065],
  ["M9", 121.810, 76.065],
  ["M9", 126.810, 64.065],
  ["M9", 126.810, 70.065],
  ["M9", 126.810, 76.065],
  ["M9", 131.810, 64.065],
  ["M9", 131.810, 70.065],
  ["M9", 131.810, 76.065],
  ["M9", 171.810, 14.065],
  ["M9", 171.810, 20.065],
  ["M9", 171.810, 26.065],
  ["M9", 176.810, 14.065],
  ["M9", 176.810, 20.065],
  ["M9", 176.810, 26.065],
  ["M9", 181.810, 14.065],
  ["M9", 181.810, 20.065],
  ["M9", 181.810, 26.065],
  ["M9", 171.810, 114.065],
  ["M9", 171.810, 120.065],
  ["M9", 171.810, 126.065],
  ["M9", 176.810, 114.065],
  ["M9", 176.810, 120.065],
  ["M9", 176.810, 126.065],
  ["M9", 181.810, 114.065],
  ["M9", 181.810, 120.065],
  ["M9", 181.810, 126.065],
  ["M9", 221.810, 64.065],
  ["M9", 221.810, 70.065],
  ["M9", 221.810, 76.065],
  ["M9", 226.810, 64.065],
  ["M9", 226.810, 70.065],
  ["M9", 226.810, 76.065],
  ["M9", 231.810, 64.065],
  ["M9", 231.810, 70.065],
  ["M9", 231.810, 76.065],
  ["M9", 271.810, 14.065],
  ["M9", 271.810, 20.065],
  ["M9", 271.810, 26.065],
  ["M9", 276.810, 14.065],
  ["M9", 276.810, 20.065],
  ["M9", 276.810, 26.065],
  ["M9", 281.810, 14.065],
  ["M9", 281.810, 20.065],
  ["M9", 281.810, 26.065],
  ["M9", 271.810, 114.065],
  ["M9", 271.810, 120.065],
  ["M9", 271.810, 126.065],
  ["M9", 276.810, 114.065],
  ["M9", 276.810, 120.065],
  ["M9", 276.810, 126.065],
  ["M9", 281.810, 114.065],
  ["M9", 281.810, 120.065],
  ["M9", 281.810, 126.065],
  ["M9", 321.810, 64.065],
  ["M9", 321.810, 70.065],
  ["M9", 321.810, 76.065],
  ["M9", 326.810, 64.065],
  ["M9", 326.810, 70.065],
  ["M9", 326.810, 76.065],
  ["M9", 331.810, 64.065],
  ["M9", 331.810, 70.065],
  ["M9", 331.810, 76.065],
  ["M9", 371.810, 14.065],
  ["M9", 371.810, 20.065],
  ["M9", 371.810, 26.065],
  ["M9", 376.810, 14.065],
  ["M9", 376.810, 20.065],
  ["M9", 376.810, 26.065],
  ["M9", 381.810, 14.065],
  ["M9", 381.810, 20.065],
  ["M9", 381.810, 26.065],
  ["M9", 371.810, 114.065],
  ["M9", 371.810, 120.065],
  ["M9", 371.810, 126.065],
  ["M9", 376.810, 114.065],
  ["M9", 376.810, 120.065],
  ["M9", 376.810, 126.065],
  ["M9", 381.810, 114.065],
  ["M9", 381.810, 120.065],
  ["M9", 381.810, 126.065],
  ["M9", 421.810, 64.065],
  ["M9", 421.810, 70.065],
  ["M9", 421.810, 76.065],
  ["M9", 426.810, 64.065],
  ["M9", 426.810, 70.065],
  ["M9", 426.810, 76.065],
  ["M9", 431.810, 64.065],
  ["M9", 431.810, 70.065],
  ["M9", 431.810, 76.065],
  ["M9", 471.810, 14.065],
  ["M9", 471.810, 20.065],
  ["M9", 471.810, 26.065],
  ["M9", 476.810, 14.065],
  ["M9", 476.810, 20.065],
  ["M9", 476.810, 26.065],
  ["M9", 481.810, 14.065],
  ["M9", 481.810, 20.065],
  ["M9", 481.810, 26.065],
  ["M9", 471.810, 114.065],
  ["M9", 471.810, 120.065],
  ["M9", 471.810, 126.065],
  ["M9", 476.810, 114.065],
  ["M9", 476.810, 120.065],
  ["M9", 476.810, 126.065],
  ["M9", 481.810, 114.065],
  ["M9", 481.810, 120.065],
  ["M9", 481.810, 126.065],
]
