include = "signoff/pxd_tile.limits.toml"
design = "designs/pxd_tile.json"

[vars]
power_run = "virus"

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
