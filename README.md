# PXD: pixel compaction dispatcher

The PXD sits between the depth pass of one shader engine and its eight shader cores.
Eight identical tiles each take one depth unit's visible-pixel stream, a row of eight quads a cycle, and pack the occupied quads into dense 32-thread warps.
A spine along the north edge sends each warp, as two 140-bit beats, to the core that owns its screen tile, against per-core credits.
The block is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one hardened tile (`pxd_tile`) placed eight times and a top level (`pxd_top`).

**Status: not signed off. RTL frozen** at commit 949be41 (doc/plan.rst, RTL freeze). The tile's whole sign-off run is open only on mutants (23 of 30 against 26, explained below). The top is routed on the tile's final views and has had one whole sign-off run before its ECO, which failed on setup by 5.2 ps, on the slew of the unbuffered `scan_enable` net and on static IR in the spine (see Open items). Its ECO (`make top-eco`), which buffers `scan_enable` and repairs setup, was still in detailed routing when this state was recorded, so its result is not measured.

![Top level after routing on the tile's final views: eight tiles along the south edge, the beat buses on M4 in the spine and on the tiles' M6 bands, egress regions along the north edge and the arbitration region in the middle](runs/layout_top_final.png)

The picture is made by scripts/layout_picture.tcl from the routed top of run `top_final`, before its ECO.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, `func`, tile | 1.0 ns, WNS >= 0 | +12.4 ps, TNS 0, on sign-off's extraction | `tile_record` |
| Clock at SS, `func`, top | 1.0 ns, WNS >= 0 | -5.2 ps, 8 of 6,337 endpoints, before the ECO (a miss) | `top_signoff` |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | tile +7.2 ps (SS), +8.0 ps (FF); top met in every mode and corner | `tile_record`, `top_signoff` |
| Flat timing across both levels | both levels' netlists and parasitics, `func` and `shift`, SS and FF | inside every tile +28.3 ps setup and +28.8 ps hold at SS; across the boundary -189.3 ps on the ring input of `u_tile_0` (a miss that sign-off on the tile's views does not show) | `top_flat_timing` |
| Modes | `func` 1.0 ns, `shift` 10 ns, full scan, clock gating | both modes signed off at the tile; scan shift through all 36 chains of the top with the eight tiles (32,838 bits) | `tile_record`, `top_scan_shift` |
| Port budgets | 450 ps in on `depth_*`, 500 ps on credits, 550 ps out on `warp_*` | in constraints/pxd_top.func.sdc; the top's `sdc` and `constrained` checks pass | `top_signoff` |
| SLVT share | at most 35% of cells | tile 10.5% routed (scripts/check_vt_share.tcl), top 29.2% after placement | `tile_route`, `top_place_tile_views` |
| Tile utilization | 52% | 51.4% after placement (55.5% routed) | scripts/check_floorplan.tcl on `tile_route` |
| Tile outline | portrait near 1:1.6 | core 51.678 x 82.62 um, 1.599 | `tile_place_2` |
| Channels between tiles | at most 12 um | 7.986 um | `top_place_tile_views` |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile 0 shapes above M6 (scripts/check_floorplan.tcl on the final tile); top's `routing` check passes | `tile_route`, `top_signoff` |
| Static IR at the virus current | 2.4% per rail (0.5% tile, 1.9% top) | tile instances 0.428% to 0.429% VDD, 0.373% VSS at the M7 landing points, 7.348 to 7.358 mW each; top 2.353% VDD and 2.159% VSS in the spine (a miss) | `tile_instance_ir`, `top_signoff` |
| Virus power against the workload | at least equal | tile 7.348 against 7.337 mW (1.002); top not yet compared | runs/virus_power.rst |
| Latency without contention | at most 10 cycles | 9 (7 for an isolated warp) | bench `test=latency`, top `goals` |
| Throughput | 32 quads a cycle | 32.0000 | bench `test=workload`, top `goals` |
| Tile size | 24,000 cells planned | 13,776 cells after synthesis at queue depth 6 | runs/trial_synthesis.rst |
| Top size | 15,000 cells of its own planned | 12,791 after synthesis | `top_place_tile_views` |

Run names refer to runs/README.rst. Timing before the clock tree rests on ideal clocks and placement parasitics and is an estimate.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | reference model, self-checking top testbench and its directed inputs |
| `model/` | Murphi models of the crossbar protocol (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks for both levels |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplans, scan shift, landing checks, layout picture) |
| `doc/` | specification (`plan.rst`, `interface.rst`, `constraints.rst`), review table, verification plan, protocol models |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, and Debian's `rumur` for `make model`.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks: lock, design and bench at both levels, mutants at both levels, the tile flow through placement with its floorplan and CI gates, early sign-off of both levels' constraints; ends with `N passed, N failed` |
| `make tile-place`, `make top-place` | a level through placement (the top needs `make tile-abstract` first) |
| `make model` | the protocol models (outside the landing checks) |
| `make signoff` | both levels to GDS, the whole sign-off of each, the own checks and the hand-off views (scripts/full_signoff.sh); passes only on SIGNOFF PASS at both levels |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and the virus IR maps of both levels, and the per-instance virus power, in build/handoff |

`make test` is the test command that `.ci/run` calls.

## Open items

Every check that does not pass yet stands in `signoff/pending` with its figure.
The tile's mutants reach 23 of 30 against a bar of 26: the survivors sit in tag-buffer bookkeeping that no port can show, because at most 14 of its 16 entries are ever live (review finding T1, runs/mutants.rst).
The top's first whole sign-off run (runs/top_signoff.rst) failed on setup (-5.2 ps), on the slew of `scan_enable` (the flow reads the functional SDC, whose case analysis kept every stage from buffering it), and on static IR in the spine (2.35% VDD against the top's 1.9%). The ECO stage buffers `scan_enable` and repairs setup (before routing it read +9.0 ps setup and 70 slew violations left of 2,031), but its routed result, the top's whole run after it and `make signoff` end to end were not run; the spine's grid needs more straps or feed points, which means a new floorplan of the top.
Flat timing finds a -189.3 ps path from the spine's west ring stage into tile 0 that sign-off on the tile's views does not show; its cause is not yet found.
The virus's clock and scatter power stay below the workload's (0.912 and 0.716) although its total is higher.

Own checks that stand in for items `signoff` does not measure: scripts/check_floorplan.tcl and scripts/check_top_floorplan.tcl (floorplan, bands, pins, layers, chains), scripts/xcheck.sh (no unknown output after reset), scripts/check_vt_share.tcl (SLVT share), scripts/scan_shift.py (scan shift through every chain), scripts/compare_power.py (virus against workload) and scripts/flat_timing.tcl (flat timing across the levels).
