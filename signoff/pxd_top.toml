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
# bumps on the 50 um array, three points along the M9 strap under each,
# as make top-power-sources writes them (flow/pxd_top/power_sources.tcl)
sources.VDD = [
  ["M9", 23.060, 8.935],
  ["M9", 23.060, 14.935],
  ["M9", 23.060, 20.935],
  ["M9", 23.060, 108.935],
  ["M9", 23.060, 114.935],
  ["M9", 23.060, 120.935],
  ["M9", 73.060, 58.935],
  ["M9", 73.060, 64.935],
  ["M9", 73.060, 70.935],
  ["M9", 123.060, 8.935],
  ["M9", 123.060, 14.935],
  ["M9", 123.060, 20.935],
  ["M9", 123.060, 108.935],
  ["M9", 123.060, 114.935],
  ["M9", 123.060, 120.935],
  ["M9", 173.060, 58.935],
  ["M9", 173.060, 64.935],
  ["M9", 173.060, 70.935],
  ["M9", 223.060, 8.935],
  ["M9", 223.060, 14.935],
  ["M9", 223.060, 20.935],
  ["M9", 223.060, 108.935],
  ["M9", 223.060, 114.935],
  ["M9", 223.060, 120.935],
  ["M9", 273.060, 58.935],
  ["M9", 273.060, 64.935],
  ["M9", 273.060, 70.935],
  ["M9", 323.060, 8.935],
  ["M9", 323.060, 14.935],
  ["M9", 323.060, 20.935],
  ["M9", 323.060, 108.935],
  ["M9", 323.060, 114.935],
  ["M9", 323.060, 120.935],
  ["M9", 373.060, 58.935],
  ["M9", 373.060, 64.935],
  ["M9", 373.060, 70.935],
  ["M9", 423.060, 8.935],
  ["M9", 423.060, 14.935],
  ["M9", 423.060, 20.935],
  ["M9", 423.060, 108.935],
  ["M9", 423.060, 114.935],
  ["M9", 423.060, 120.935],
  ["M9", 473.060, 58.935],
  ["M9", 473.060, 64.935],
  ["M9", 473.060, 70.935],
]
sources.VSS = [
  ["M9", 28.060, 58.935],
  ["M9", 28.060, 64.935],
  ["M9", 28.060, 70.935],
  ["M9", 78.060, 8.935],
  ["M9", 78.060, 14.935],
  ["M9", 78.060, 20.935],
  ["M9", 78.060, 108.935],
  ["M9", 78.060, 114.935],
  ["M9", 78.060, 120.935],
  ["M9", 128.060, 58.935],
  ["M9", 128.060, 64.935],
  ["M9", 128.060, 70.935],
  ["M9", 178.060, 8.935],
  ["M9", 178.060, 14.935],
  ["M9", 178.060, 20.935],
  ["M9", 178.060, 108.935],
  ["M9", 178.060, 114.935],
  ["M9", 178.060, 120.935],
  ["M9", 228.060, 58.935],
  ["M9", 228.060, 64.935],
  ["M9", 228.060, 70.935],
  ["M9", 278.060, 8.935],
  ["M9", 278.060, 14.935],
  ["M9", 278.060, 20.935],
  ["M9", 278.060, 108.935],
  ["M9", 278.060, 114.935],
  ["M9", 278.060, 120.935],
  ["M9", 328.060, 58.935],
  ["M9", 328.060, 64.935],
  ["M9", 328.060, 70.935],
  ["M9", 378.060, 8.935],
  ["M9", 378.060, 14.935],
  ["M9", 378.060, 20.935],
  ["M9", 378.060, 108.935],
  ["M9", 378.060, 114.935],
  ["M9", 378.060, 120.935],
  ["M9", 428.060, 58.935],
  ["M9", 428.060, 64.935],
  ["M9", 428.060, 70.935],
  ["M9", 478.060, 8.935],
  ["M9", 478.060, 14.935],
  ["M9", 478.060, 20.935],
  ["M9", 478.060, 108.935],
  ["M9", 478.060, 114.935],
  ["M9", 478.060, 120.935],
]
