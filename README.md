# PXD: pixel compaction dispatcher

The PXD sits between the depth pass of one shader engine and its eight shader cores.
Eight identical tiles each take one depth unit's visible-pixel stream, a row of eight quads a cycle, and pack the occupied quads into dense 32-thread warps.
A spine along the north edge sends each warp, as two 140-bit beats, to the core that owns its screen tile, against per-core credits.
The block is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one hardened tile (`pxd_tile`) placed eight times and a top level (`pxd_top`).

**Status: not signed off.** The tile is routed and its whole sign-off run is open only on mutants (23 of 30 against 26, explained below) and the recorded figures. The top is routed with no violations on the tile's earlier views, but has no GDS or sign-off run yet (see Open items).

![Top level after detailed routing: eight tiles along the south edge, the beat buses on M4 in the spine and on the tiles' M6 bands, egress regions along the north edge and the arbitration region in the middle](runs/layout_top_route.png)

The picture is made by scripts/layout_picture.tcl from the routed top of run `top_route`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, `func`, tile | 1.0 ns, WNS >= 0 | +12.4 ps, TNS 0, on sign-off's extraction | `tile_signoff` run 3 |
| Clock at SS, `func`, top | 1.0 ns, WNS >= 0 | +1.5 ps at global route, TNS 0 (routed top not yet extracted) | `top_route` |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | tile +7.2 ps (SS), +8.0 ps (FF) on sign-off's extraction; top +16.4 ps at global route | `tile_signoff` run 3, `top_route` |
| Modes | `func` 1.0 ns, `shift` 10 ns, full scan, clock gating | both modes signed off at the tile; chains 808, 809, 808, 809 flops shifted through by scripts/scan_shift.py; 40 clock gates a tile | `tile_signoff`, `tile_scan_shift` |
| Port budgets | 450 ps in on `depth_*`, 500 ps on credits, 550 ps out on `warp_*` | in constraints/pxd_top.func.sdc, held by `signoff run --early` | landing checks |
| SLVT share | at most 35% of cells | tile 10.5% routed (scripts/check_vt_share.tcl), top 29.2% after placement | `tile_route`, `top_place_tile_views` |
| Tile utilization | 52% | 50.8% after placement | `tile_place_2` |
| Tile outline | portrait near 1:1.6 | core 51.678 x 82.62 um, 1.599 | `tile_place_2` |
| Channels between tiles | at most 12 um | 7.986 um | `top_place_tile_views` |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | set in both flows; top global route on M2 to M7 with no overflow | `top_place_tile_views` |
| Static IR at the virus current | 2.4% per rail (0.5% tile, 1.9% top) | tile 0.381% VDD, 0.290% VSS fed over its M6 pins; the run fed at the M7 landing points was 0.410% and 0.361%; top not yet run | `tile_signoff` |
| Virus power against the workload | at least equal | tile 7.225 against 7.254 mW (0.996), a miss | runs/virus_power.rst |
| Latency without contention | at most 10 cycles | 9 (7 for an isolated warp) | bench `test=latency` |
| Throughput | 32 quads a cycle | 32.0000 | bench `test=workload` |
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

`make test` is the test command that `.ci/run` calls.

## Open items

Every check that does not pass yet stands in `signoff/pending` with its figure.
The tile's mutants reach 23 of 30 against a bar of 26: the survivors sit in tag-buffer bookkeeping that no port can show, because at most 14 of its 16 entries are ever live (review finding T1, runs/mutants.rst).
The virus draws 0.4% less than the sustained workload in the tile, because fully covered rows are accepted every second cycle (review finding P1).
The top must be rebuilt on the tile's final views (`make top-final`, about two and a half hours), then filled, streamed and run through the whole sign-off, the flat timing script (scripts/flat_timing.tcl), its IR analysis under the virus and its scan shift check.
RTL freeze is not declared yet.

Own checks that stand in for items `signoff` does not measure: scripts/check_floorplan.tcl and scripts/check_top_floorplan.tcl (floorplan, bands, pins, layers, chains), scripts/xcheck.sh (no unknown output after reset), scripts/check_vt_share.tcl (SLVT share), scripts/scan_shift.py (scan shift through every chain), scripts/compare_power.py (virus against workload) and scripts/flat_timing.tcl (flat timing across the levels).
