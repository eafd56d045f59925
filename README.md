# PXD: pixel compaction dispatcher

The PXD sits between the depth pass of one shader engine and its eight shader cores.
Eight identical tiles each take one depth unit's visible-pixel stream, a row of eight quads a cycle, and pack the occupied quads into dense 32-thread warps.
A spine along the north edge sends each warp, as two 140-bit beats, to the core that owns its screen tile, against per-core credits.
The block is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one hardened tile (`pxd_tile`) placed eight times and a top level (`pxd_top`).

**Status: not signed off. RTL frozen** at commit 949be41 (doc/plan.rst, RTL freeze). Every stage of both levels has run from committed files. `make signoff` from a clean checkout of commit 1e5a5ab (run `full_signoff_margin`, runs/full_signoff.rst) rebuilt both levels from RTL to GDS in one invocation and ran every sign-off and own check; the own checks all passed. The tile is open only on mutants (23 of 30 against 26, explained below), with static IR at 0.314% VDD and 0.259% VSS. The top has a 48 um spine (die 501.12 x 140.13 um, runs/top_spine_depth.rst), register clock branches on each side of the trunk, and a routing stage that repairs slew 30% under the limit (runs/top_margin_route.rst). Routed, it needed no ECO: setup +36.7 ps and hold +16.3 ps on sign-off's extraction, and no pin over the 320 ps slew limit at any corner, against 249 before the margin. With the ECO's database write corrected (run `top_eco_copy`), its whole sign-off passes routing, DRC and LVS and is open on two rows: one clock pin at 68.7 ps of slew at TT against 60 ps, and `levels`, which waits for the tile's PASS.

![Top level of run full_signoff_margin: eight tiles along the south edge, the 48 um spine above them with the beat buses on M4, the egresses along the north edge](runs/layout_top_full_signoff_margin.png)

The picture is made by scripts/layout_picture.tcl from the top's final database of run `full_signoff_margin`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, `func`, tile | 1.0 ns, WNS >= 0 | +33.1 ps, TNS 0, on sign-off's extraction (+12.4 ps on the earlier grid and routing layers) | `tile_grid_signoff` |
| Clock at SS, `func`, top | 1.0 ns, WNS >= 0 | +36.7 ps, TNS 0, on sign-off's extraction (+19.7 ps on the ECO's, which had nothing to repair) | `full_signoff_margin`, `top_eco_copy` |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | tile +5.7 ps; top +16.3 ps; each the worst over every mode and corner on sign-off's extraction | `full_signoff_margin` |
| Flat timing across both levels | both levels' netlists and parasitics, `func` and `shift`, SS and FF | all four pass: `func` at SS +35.0 ps whole, +60.6 ps across the boundary, +35.8 ps inside the tiles; hold +5.7 ps worst (inside u_tile_5, `func` at FF) | `full_signoff_margin` |
| Modes | `func` 1.0 ns, `shift` 10 ns, full scan, clock gating | both modes timed at both levels; scan shift through all 36 chains of the final top with its eight tiles (32,838 bits) | `full_signoff_margin` |
| Signal slew | at most 320 ps at every pin, corner and mode | no pin over; worst 307.2 ps at SS (place18819/A), 288.0 ps at TT, 285.6 ps at FF, `func` | `full_signoff_margin`, `top_eco_copy` |
| Clock slew | at most 60 ps at TT | tile passes; top has one pin over, 68.7 ps at g_core[6].u_egress/warp_valid, and 1,877 of 1,878 pins pass (pending) | `tile_grid_signoff`, `top_eco_copy` |
| Port budgets | 450 ps in on `depth_*`, 500 ps on credits, 550 ps out on `warp_*` | in constraints/pxd_top.func.sdc; the top's `sdc` and `constrained` checks pass | `top_eco_signoff` |
| SLVT share | at most 35% of cells | tile 11.2%, top 22.2%, both final (scripts/check_vt_share.tcl) | `full_signoff_margin` |
| Tile utilization | 52% | 51.4% after placement (scripts/check_floorplan.tcl) | `full_signoff` |
| Tile outline | portrait near 1:1.6 | core 51.678 x 82.62 um, 1.599 | `tile_place_2` |
| Channels between tiles | at most 12 um | 7.986 um (scripts/check_top_floorplan.tcl on the final top) | `full_signoff_margin` |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile's `routing` check passes, 440 of 1,320 M6 tracks kept free in 11 bands; top's `routing` check passes and no signal wire lies above M7 | `full_signoff_margin`, `top_eco_copy` |
| Static IR at the virus current | 2.4% per rail (0.5% tile, 1.9% top) | tile 0.314% VDD and 0.259% VSS at the M7 landing points, edge straps included, the same on every instance at 7.836 to 7.841 mW each (0.475% and 0.53% before them); top 1.018% VDD and 0.965% VSS fed at the bumps | `tile_grid_signoff`, `top_eco_copy` |
| Static IR at 1.25 times the virus current | 3% per rail | 1.665% VDD and 1.611% VSS: the worst tile instance in place plus the top, scaled by 1.25 (scripts/ir_budget.py); the tile's VSS figure is 0.324% under the sustained workload, whose drop in the scatter exceeds the virus's on both rails (runs/virus_ir_budget.rst) | `full_signoff_margin`, `top_eco_copy`, `tile_workload_ir` |
| Virus power against the workload | at least equal | tile 7.841 against 7.312 mW (1.072); top 101.150 against 93.851 mW (1.078), each tile counted at the tile's 7.841 mW in both | `full_signoff_margin` |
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
| `scripts/` | the project's own checks (floorplans, scan shift, landing checks, IR budget, slew census) and the hand-off's tables, maps and pictures |
| `doc/` | specification (`plan.rst`, `interface.rst`, `constraints.rst`), review table, verification plan, protocol models, integration notes (`integration.rst`) |
| `runs/` | the runs table, a record of each run that decided something, the layout pictures and IR maps |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, and Debian's `rumur` for `make model`.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks: lock, design and bench at both levels, mutants at both levels, the tile flow through placement with its floorplan and CI gates, early sign-off of both levels' constraints, the tile's proofs; ends with `N passed, N failed` |
| `make tile-place`, `make top-place` | a level through placement (the top needs `make tile-abstract` first) |
| `make model` | the protocol models (outside the landing checks) |
| `make proofs` | SBY proof of the tile's tag-buffer bounds on its RTL (`make -j2 proofs` for two at a time, as the landing checks run it); `make proofs-bad-bound` shows the live-entry bound failing at 13 |
| `make signoff` | both levels to GDS, the whole sign-off of each, the own checks and the hand-off views (scripts/full_signoff.sh); passes only on SIGNOFF PASS at both levels; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC for each mode of both levels, the virus IR maps, the IR budget and the per-tile virus power, in build/handoff with a MANIFEST; doc/integration.rst lists each file |

`make test` is the test command that `.ci/run` calls.

## Hand-off

`make handoff` collects the views of both levels in build/handoff, and doc/integration.rst describes them for chip integration. The top's outline is 501.12 x 140.13 um; it was 501.12 x 129.87 um before the spine was made 48 um deep (doc/plan.rst, RTL freeze). Its bumps form a 10 x 3 array at 50 um pitch with 16 um pads, centred on the die: columns at x = 25.56 + 50k um (k = 0 to 9), rows at y = 20.065, 70.065 and 120.065 um, VDD where column and row numbers add up to an even number and VSS elsewhere, on M9 (flow/pxd_top/bumps.tcl). The sign-off's IR sources lie under these bumps, and `make top-sources-check` holds them to the floorplan.

## Open items

Every check that does not pass yet stands in `signoff/pending` with its figure.
The tile's mutants reach 23 of 30 against a bar of 26: the survivors sit in tag-buffer bookkeeping and the scatter's full-buffer term, which no port can show, because at most 14 of its 16 entries are ever live (review finding T1, runs/mutants.rst). The tile bench (tb/pxd_tile_tb.sv) now catches the `xbar_valid` mutant that the top's bench could not see. The facts behind the argument are proved on the tile's RTL for every state reached from reset (`make proofs`, ten SBY tasks on `smtbmc z3`, 5 min on two cores).
Because the tile's whole run says OPEN, the top's `levels` check cannot pass.
The top's slew misses came from its ECO (flow/pxd_top/eco.tcl, runs/top_eco.rst), which repairs the routed database on its extracted parasitics and then routes every signal net again: on the 48 um spine it mended all 260 pins over the 320 ps limit and its new routing put 249 others over it (runs/top_spine_depth.rst). The routing stage's repair now works 30% under the limit (flow/pxd_top/pre_global_route.tcl, runs/top_margin_route.rst), and in run `full_signoff_margin` the routed top had no pin over the limit at any corner, met setup and hold on the ECO's extraction and needed no ECO at all. That path showed a fault in the ECO script, which wrote the database back after its own extraction and so lost the wires' patches; it now copies the routed database (run `top_eco_copy`).
One clock pin is at 68.7 ps against the 60 ps clock slew limit at TT: the register of egress 6's `warp_valid` sits by its output port, away from the rest of the egress, and its leaf wire was routed 88 um on M2 and M3 for a 40 um span. The pin that failed before, in the east ring stage, passes since the register branches were split by side of the trunk. Routing clock nets on M4 to M7 alone did not move that wire, because the global router applies a clock layer range only to clock nets without registers on them; a tree in which each register more than 15 um from all others on its side has a branch of its own, with the trunk-side wires on M4 to M7, passed every clock pin in the trial `top_clock_single`, but one slew violation left by its detailed routing sent the ECO down its full reroute, which put 52 pins over the slew limit at SS, so the flow keeps the tree of `full_signoff_margin` (runs/top_clock_single.rst). An ECO that routes only the nets it changes is the step that both results point to.
The power virus now alternates bit parities row to row and offers a row every second cycle (runs/virus_power.rst), so it draws more than the workload at both levels. At 7.891 mW the tile's VSS drop was 0.53% against its 0.5% share, by the south edge where the row input register now loads on every edge, 4 to 5 um from the nearest VSS strap. With a VSS strap added by the south edge and a VDD strap by the north edge, the rebuilt tile reads 0.259% and 0.314% (runs/tile_edge_straps.rst), and the pending row was removed. The per-instance IR passes on it for all eight instances, and the top, its flat timing and the hand-off views have been rebuilt on it (run `top_spine_48`).
`make signoff` from a clean checkout ran in one invocation as run `full_signoff_margin` (commit 1e5a5ab, runs/full_signoff.rst): the tile in 37 min and its sign-off and checks by 04:35, the top to detailed routing in 36 min, detailed routing in 55 min at 12 threads, its final stage and views by 06:01, its sign-off by 06:32 and every own check and the hand-off views by 06:40, 3 h 1 min after the start. The tile's figures left runs/signoff.csv unchanged, and the top's are those of this run.

Own checks that stand in for items `signoff` does not measure: scripts/check_floorplan.tcl and scripts/check_top_floorplan.tcl (floorplan, bands, pins, layers, chains), scripts/xcheck.sh (no unknown output after reset), scripts/check_vt_share.tcl (SLVT share), scripts/scan_shift.py (scan shift through every chain), scripts/compare_power.py (virus against workload) and scripts/flat_timing.tcl (flat timing across the levels).
