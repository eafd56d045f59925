include = "signoff/pxd_tile.limits.toml"
design = "$tile_design"

[vars]
power_run = "virus"
tile_design = "designs/pxd_tile.json"

[files]
synth = "build/pxd_tile/results/asap7/pxd_tile/base/1_synth.v"
odb = "build/pxd_tile/results/asap7/pxd_tile/base/6_final.odb"
gds = "build/pxd_tile/results/asap7/pxd_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pxd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pxd_tile.shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# port budgets from the top floorplan, derived in doc/constraints.rst
[[timing.port]]
name = ["depth_valid", "depth_end", "depth_config", "depth_tag*", "depth_coverage*", "depth_primitive*", "depth_position*"]
input_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["depth_ready"]
output_ns = [0.0, 0.59]
load_ff = 3

[[timing.port]]
name = ["xbar_request", "xbar_request_core*"]
output_ns = [0.0, 0.23]
load_ff = 3

[[timing.port]]
name = ["xbar_grant"]
input_ns = [0.03, 0.28]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["xbar_valid", "xbar_last", "xbar_data*"]
output_ns = [0.0, 0.46]
load_ff = 3

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.03, 0.15]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 0.11]
load_ff = 3

[[timing.port]]
name = ["rst_n"]
input_ns = [0.03, 0.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["tile_id*"]
input_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_enable"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.57]
load_ff = 3

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# the power virus by default; -D power_run=workload for the comparison
[power]
mode = "func"
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"
# The tile is fed where the top's M7 straps cross its M6 supply pins: VDD
# straps 1.852 + 9.088k um and VSS straps 6.396 + 9.088k um from the tile's
# west edge (flow/pxd_top/pdn.tcl), on the centre line of each M6 strap,
# the edge straps at 1.936 um (VSS) and 82.576 um (VDD) included.
sources.VDD = [
  ["M6", 1.852, 1.296], ["M6", 10.940, 1.296], ["M6", 20.028, 1.296], ["M6", 29.116, 1.296], ["M6", 38.204, 1.296], ["M6", 47.292, 1.296],
  ["M6", 1.852, 8.976], ["M6", 10.940, 8.976], ["M6", 20.028, 8.976], ["M6", 29.116, 8.976], ["M6", 38.204, 8.976], ["M6", 47.292, 8.976],
  ["M6", 1.852, 16.656], ["M6", 10.940, 16.656], ["M6", 20.028, 16.656], ["M6", 29.116, 16.656], ["M6", 38.204, 16.656], ["M6", 47.292, 16.656],
  ["M6", 1.852, 24.336], ["M6", 10.940, 24.336], ["M6", 20.028, 24.336], ["M6", 29.116, 24.336], ["M6", 38.204, 24.336], ["M6", 47.292, 24.336],
  ["M6", 1.852, 32.016], ["M6", 10.940, 32.016], ["M6", 20.028, 32.016], ["M6", 29.116, 32.016], ["M6", 38.204, 32.016], ["M6", 47.292, 32.016],
  ["M6", 1.852, 39.696], ["M6", 10.940, 39.696], ["M6", 20.028, 39.696], ["M6", 29.116, 39.696], ["M6", 38.204, 39.696], ["M6", 47.292, 39.696],
  ["M6", 1.852, 47.376], ["M6", 10.940, 47.376], ["M6", 20.028, 47.376], ["M6", 29.116, 47.376], ["M6", 38.204, 47.376], ["M6", 47.292, 47.376],
  ["M6", 1.852, 55.056], ["M6", 10.940, 55.056], ["M6", 20.028, 55.056], ["M6", 29.116, 55.056], ["M6", 38.204, 55.056], ["M6", 47.292, 55.056],
  ["M6", 1.852, 62.736], ["M6", 10.940, 62.736], ["M6", 20.028, 62.736], ["M6", 29.116, 62.736], ["M6", 38.204, 62.736], ["M6", 47.292, 62.736],
  ["M6", 1.852, 70.416], ["M6", 10.940, 70.416], ["M6", 20.028, 70.416], ["M6", 29.116, 70.416], ["M6", 38.204, 70.416], ["M6", 47.292, 70.416],
  ["M6", 1.852, 78.096], ["M6", 10.940, 78.096], ["M6", 20.028, 78.096], ["M6", 29.116, 78.096], ["M6", 38.204, 78.096], ["M6", 47.292, 78.096],
  ["M6", 1.852, 82.576], ["M6", 10.940, 82.576], ["M6", 20.028, 82.576], ["M6", 29.116, 82.576], ["M6", 38.204, 82.576], ["M6", 47.292, 82.576],
]
sources.VSS = [
  ["M6", 6.396, 1.936], ["M6", 15.484, 1.936], ["M6", 24.572, 1.936], ["M6", 33.660, 1.936], ["M6", 42.748, 1.936], ["M6", 51.836, 1.936],
  ["M6", 6.396, 6.416], ["M6", 15.484, 6.416], ["M6", 24.572, 6.416], ["M6", 33.660, 6.416], ["M6", 42.748, 6.416], ["M6", 51.836, 6.416],
  ["M6", 6.396, 14.096], ["M6", 15.484, 14.096], ["M6", 24.572, 14.096], ["M6", 33.660, 14.096], ["M6", 42.748, 14.096], ["M6", 51.836, 14.096],
  ["M6", 6.396, 21.776], ["M6", 15.484, 21.776], ["M6", 24.572, 21.776], ["M6", 33.660, 21.776], ["M6", 42.748, 21.776], ["M6", 51.836, 21.776],
  ["M6", 6.396, 29.456], ["M6", 15.484, 29.456], ["M6", 24.572, 29.456], ["M6", 33.660, 29.456], ["M6", 42.748, 29.456], ["M6", 51.836, 29.456],
  ["M6", 6.396, 37.136], ["M6", 15.484, 37.136], ["M6", 24.572, 37.136], ["M6", 33.660, 37.136], ["M6", 42.748, 37.136], ["M6", 51.836, 37.136],
  ["M6", 6.396, 44.816], ["M6", 15.484, 44.816], ["M6", 24.572, 44.816], ["M6", 33.660, 44.816], ["M6", 42.748, 44.816], ["M6", 51.836, 44.816],
  ["M6", 6.396, 52.496], ["M6", 15.484, 52.496], ["M6", 24.572, 52.496], ["M6", 33.660, 52.496], ["M6", 42.748, 52.496], ["M6", 51.836, 52.496],
  ["M6", 6.396, 60.176], ["M6", 15.484, 60.176], ["M6", 24.572, 60.176], ["M6", 33.660, 60.176], ["M6", 42.748, 60.176], ["M6", 51.836, 60.176],
  ["M6", 6.396, 67.856], ["M6", 15.484, 67.856], ["M6", 24.572, 67.856], ["M6", 33.660, 67.856], ["M6", 42.748, 67.856], ["M6", 51.836, 67.856],
  ["M6", 6.396, 75.536], ["M6", 15.484, 75.536], ["M6", 24.572, 75.536], ["M6", 33.660, 75.536], ["M6", 42.748, 75.536], ["M6", 51.836, 75.536],
  ["M6", 6.396, 83.216], ["M6", 15.484, 83.216], ["M6", 24.572, 83.216], ["M6", 33.660, 83.216], ["M6", 42.748, 83.216], ["M6", 51.836, 83.216],
]

# the tile alone, with the bench as the spine, so that every tile output is
# read in every cycle, including those the top's egress ignores
[[extra_bench]]
top = "pxd_tile_tb"
files = ["tb/pxd_model_pkg.sv", "tb/pxd_tile_tb.sv"]
plusargs = [
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=backpressure +seed=3",
  "+test=stream +seed=4",
  "+test=flush +seed=5",
  "+test=reset +seed=6",
  "+test=reset +seed=7",
]
