include = "signoff/pxd_tile.limits.toml"
design = "designs/pxd_tile.json"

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

[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
