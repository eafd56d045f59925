include = "signoff/pxd_top.limits.toml"
design = "designs/pxd_top.json"
patience = 4

[files]
synth = "build/pxd_top/results/asap7/pxd_top/base/1_synth.v"
odb = "build/pxd_top/results/asap7/pxd_top/base/6_final.odb"
gds = "build/pxd_top/results/asap7/pxd_top/base/6_final.gds"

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
reason = "rst_n is asynchronous and enters the two-stage reset synchronizer"

[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
