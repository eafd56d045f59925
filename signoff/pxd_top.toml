include = "signoff/pxd_top.limits.toml"
design = "designs/pxd_top.json"

[vars]
power_run = "virus"
patience = 4

[files]
synth = "build/pxd_top/results/1_2_yosys.v"
odb = "build/pxd_top/results/6_final.odb"
gds = "build/pxd_top/results/6_final.gds"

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer stages are scan cells that take their scan inputs, so rst_n is not sampled"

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
