# PXD: pixel compaction dispatcher

The PXD sits between the depth pass of one shader engine and its eight shader cores.
Eight identical tiles each take one depth unit's visible-pixel stream, a row of eight quads a cycle, and pack the occupied quads into dense 32-thread warps.
A spine along the north edge sends each warp, as two 140-bit beats, to the core that owns its screen tile, against per-core credits.
The block is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one hardened tile (`pxd_tile`) placed eight times and a top level (`pxd_top`).

**Status: not signed off. RTL frozen** at commit 949be41 (doc/plan.rst, RTL freeze). `make signoff` was run from a clean checkout (run `full_signoff`): the tile was rebuilt to GDS with exactly the figures of its recorded run, and its whole sign-off is open only on mutants (23 of 30 against 26, explained below). The top was rebuilt to a routed database, and its whole sign-off before the ECO (run `top_pre_eco`) is open on setup (-6.9 ps on one endpoint), on 392 slew violations and on `levels`, which waits for the tile's PASS; 26 checks pass. The top's ECO, which repairs both misses, could not finish its routing within the run, so `make signoff` has not yet passed from start to end (see Open items).

![Top level routed, before its ECO: eight tiles along the south edge, the beat buses on M4 in the spine and on the tiles' M6 bands, the egresses along the north edge](runs/layout_top_rebuild.png)

The picture is made by scripts/layout_picture.tcl from the routed top of run `full_signoff`, before its ECO.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, `func`, tile | 1.0 ns, WNS >= 0 | +12.4 ps, TNS 0, on sign-off's extraction | `full_signoff` (equal to `tile_record`) |
| Clock at SS, `func`, top | 1.0 ns, WNS >= 0 | -6.9 ps on 1 of 6,337 endpoints, TNS -6.9 ps, on the routed top before its ECO (a miss); the ECO reached +2.6 ps before its routing, which has not finished | `top_pre_eco` |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | tile +7.2 ps (SS), +8.0 ps (FF); top met in every mode and corner on sign-off's extraction | `full_signoff`, `top_pre_eco` |
| Flat timing across both levels | both levels' netlists and parasitics, `func` and `shift`, SS and FF | before the top's ECO: `func` at SS misses by 6.9 ps (the top's own path), -1.9 ps across the boundary, +29.1 ps inside the tiles; hold +5.4 ps worst (`func` at FF); `func` at FF and `shift` at SS and FF pass | `top_pre_eco` |
| Modes | `func` 1.0 ns, `shift` 10 ns, full scan, clock gating | both modes signed off at the tile; scan shift through all 36 chains of the routed top with its eight tiles (32,838 bits) | `full_signoff`, `top_pre_eco` |
| Port budgets | 450 ps in on `depth_*`, 500 ps on credits, 550 ps out on `warp_*` | in constraints/pxd_top.func.sdc; the top's `sdc` and `constrained` checks pass | `top_pre_eco` |
| SLVT share | at most 35% of cells | tile 11.1%, top 21.5%, both routed (scripts/check_vt_share.tcl) | `top_pre_eco` |
| Tile utilization | 52% | 51.4% after placement (scripts/check_floorplan.tcl) | `full_signoff` |
| Tile outline | portrait near 1:1.6 | core 51.678 x 82.62 um, 1.599 | `tile_place_2` |
| Channels between tiles | at most 12 um | 7.986 um (scripts/check_top_floorplan.tcl on the routed top) | `top_pre_eco` |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile's `routing` check passes, 440 of 1,320 M6 tracks kept free in 11 bands; top's `routing` check passes and no signal wire lies above M7 | `full_signoff`, `top_pre_eco` |
| Static IR at the virus current | 2.4% per rail (0.5% tile, 1.9% top) | tile instances 0.428% to 0.429% VDD, 0.373% VSS at the M7 landing points, 7.348 to 7.358 mW each; top 0.84% VDD and 0.78% VSS fed at the bumps | `full_signoff`, `top_pre_eco` |
| Virus power against the workload | at least equal | tile 7.348 against 7.337 mW (1.002); top 85.788 against 88.409 mW (0.970, a miss in the spine) | `full_signoff`, `top_pre_eco` |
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
| `make signoff` | both levels to GDS, the whole sign-off of each, the own checks and the hand-off views (scripts/full_signoff.sh); passes only on SIGNOFF PASS at both levels; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and the virus IR maps of both levels, and the per-instance virus power, in build/handoff |

`make test` is the test command that `.ci/run` calls.

## Open items

Every check that does not pass yet stands in `signoff/pending` with its figure.
The tile's mutants reach 23 of 30 against a bar of 26: the survivors sit in tag-buffer bookkeeping and the scatter's full-buffer term, which no port can show, because at most 14 of its 16 entries are ever live (review finding T1, runs/mutants.rst). The tile bench (tb/pxd_tile_tb.sv) now catches the `xbar_valid` mutant that the top's bench could not see.
Because the tile's whole run says OPEN, the top's `levels` check cannot pass.
The rebuilt top (runs/top_pre_eco.rst) misses setup by 6.9 ps on one endpoint and has 392 pins over the 320 ps slew limit at SS (71 at TT, 43 at FF) before its ECO. The scripted ECO (flow/pxd_top/eco.tcl) reached +2.6 ps setup and 66 slew violations before its routing in an earlier run, but detailed routing stopped twice on a pin without an access point (DRT-1231) and was cut off; its routed result and the top's whole sign-off after it are not measured.
The top's static IR now meets its share (0.836% VDD, 0.782% VSS, runs/top_ir_spine.rst).
At the tile the virus's total is above the workload's, although its clock and scatter power stay below (0.912 and 0.716). At the top the virus draws 3% less than the workload, all of it in the spine's logic (runs/top_pre_eco.rst), so the virus bench needs a run that keeps every link busy.
`make signoff` from a clean checkout takes longer than one working session on this machine (tile about 2 hours, top 3.5 hours to its routed database before the ECO), so the end-to-end run (runs/full_signoff.rst) was stopped at the top's ECO; the top's views and `make handoff` were not run this time.

Own checks that stand in for items `signoff` does not measure: scripts/check_floorplan.tcl and scripts/check_top_floorplan.tcl (floorplan, bands, pins, layers, chains), scripts/xcheck.sh (no unknown output after reset), scripts/check_vt_share.tcl (SLVT share), scripts/scan_shift.py (scan shift through every chain), scripts/compare_power.py (virus against workload) and scripts/flat_timing.tcl (flat timing across the levels).
