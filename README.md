# PXD: pixel compaction dispatcher

The PXD sits between the depth pass of one shader engine and its eight shader cores.
Eight identical tiles each take one depth unit's visible-pixel stream, a row of eight quads a cycle, and pack the occupied quads into dense 32-thread warps.
A spine along the north edge sends each warp, as two 140-bit beats, to the core that owns its screen tile, against per-core credits.
The block is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one hardened tile (`pxd_tile`) placed eight times and a top level (`pxd_top`).

**Status: not signed off.** Both levels are placed at their targets; routing, the whole sign-off run and IR analysis are still open (see Open items).

![Top level after placement: eight tiles along the south edge with the M6 bands kept for the beat buses, egress regions along the north edge and the arbitration region in the middle](runs/layout_top_place.png)

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, `func`, tile | 1.0 ns, WNS >= 0 | +83.4 ps after detailed placement, TNS 0 (estimate before the clock tree) | `tile_place_2` |
| Clock at SS, `func`, top | 1.0 ns, WNS >= 0 | +143.1 ps after detailed placement, TNS 0 (estimate before the clock tree) | `top_place_tile_views` |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | not yet measured after the clock tree at both levels | |
| Modes | `func` 1.0 ns, `shift` 10 ns, full scan, clock gating | both SDCs in use; tile chains 808, 809, 808, 809 flops; 40 clock gates a tile | `tile_place_2` |
| Port budgets | 450 ps in on `depth_*`, 500 ps on credits, 550 ps out on `warp_*` | in constraints/pxd_top.func.sdc, held by `signoff run --early` | landing checks |
| SLVT share | at most 35% of cells | tile 10.5%, top 29.2% after placement | `tile_place_2`, `top_place_tile_views` |
| Tile utilization | 52% | 50.8% after placement | `tile_place_2` |
| Tile outline | portrait near 1:1.6 | core 51.678 x 82.62 um, 1.599 | `tile_place_2` |
| Channels between tiles | at most 12 um | 7.986 um | `top_place_tile_views` |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | set in both flows; top global route on M2 to M7 with no overflow | `top_place_tile_views` |
| Static IR at 1.25 x virus current | within 3% per rail (0.5% tile, 1.9% top) | not yet run | |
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
The tile's mutants reach 20 of 30 against a bar of 26, because the tag buffer's release bookkeeping cannot be seen at any port (review finding T1).
Clock trees, routing, GDS, the whole sign-off run at both levels, IR analysis under the virus, flat timing across the hierarchy and the scan shift simulation on final netlists are the next work.
