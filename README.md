# PXD: pixel compaction dispatcher

The PXD sits between the depth pass of one shader engine and its eight shader cores.
Eight identical tiles each take one depth unit's visible-pixel stream, a row of eight quads a cycle, and pack the occupied quads into dense 32-thread warps.
A spine along the north edge sends each warp, as two 140-bit beats, to the core that owns its screen tile, against per-core credits.
The block is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one hardened tile (`pxd_tile`) placed eight times and a top level (`pxd_top`).

**Status: not signed off. RTL frozen** at commit 949be41 (doc/plan.rst, RTL freeze). Every stage of both levels has run from committed files. `make signoff` from a clean checkout of commit 37a3c7a (run `full_signoff_spine48`, runs/full_signoff.rst) rebuilt both levels from RTL to GDS in one invocation, with final netlists and DEF files byte for byte those of the recorded runs below; its sign-off of the top said SIGNOFF OPEN (25 passed; open on clocks, electrical and levels, each on its pending row) with every recorded figure unchanged, and the last own checks of that run were still running when this was committed. The tile was rebuilt with an edge strap of the missing net at its south and north edges and with less of M2 and M3 offered to its global routing; its whole sign-off is open only on mutants (23 of 30 against 26, explained below), with static IR at 0.314% VDD and 0.259% VSS (run `tile_grid_signoff`). The top was then rebuilt on that tile with its spine 48 um deep instead of 38 um (die 501.12 x 140.13 um), because on the rebuilt tile the 38 um spine needed 17 extra global-routing iterations and stopped at the flow's timing gate, while the 48 um spine needed 5 (runs/top_spine_depth.rst, run `top_spine_48`). After its ECO the top meets setup (+19.47 ps) and hold (+9.7 ps) on sign-off's extraction, and its whole sign-off (SIGNOFF FAIL, 26 passed) fails on one clock pin's slew at TT (72.1 ps against 60 ps) and is open on slew (249 pins over 320 ps at SS, against 68 on the 38 um spine and the earlier tile) and on `levels`, which waits for the tile's PASS.

![Top level after its ECO: eight tiles along the south edge, the 48 um spine above them with the beat buses on M4, the egresses along the north edge](runs/layout_top_spine_48.png)

The picture is made by scripts/layout_picture.tcl from the top's final database of run `top_spine_48`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, `func`, tile | 1.0 ns, WNS >= 0 | +33.1 ps, TNS 0, on sign-off's extraction (+12.4 ps on the earlier grid and routing layers) | `tile_grid_signoff` |
| Clock at SS, `func`, top | 1.0 ns, WNS >= 0 | +19.47 ps, TNS 0, after the ECO (-5.4 ps on the ECO's extraction before it) | `top_spine_48` |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | tile +5.7 ps; top +9.7 ps; each the worst over every mode and corner on sign-off's extraction | `tile_grid_signoff`, `top_spine_48` |
| Flat timing across both levels | both levels' netlists and parasitics, `func` and `shift`, SS and FF | all four pass after the top's ECO: `func` at SS +19.2 ps whole, +36.9 ps across the boundary, +35.8 ps inside the tiles; hold +5.7 ps worst (inside u_tile_0, `func` at FF) | `top_spine_48` |
| Modes | `func` 1.0 ns, `shift` 10 ns, full scan, clock gating | both modes timed at both levels; scan shift through all 36 chains of the final top with its eight tiles (32,838 bits) | `tile_grid_signoff`, `top_spine_48` |
| Port budgets | 450 ps in on `depth_*`, 500 ps on credits, 550 ps out on `warp_*` | in constraints/pxd_top.func.sdc; the top's `sdc` and `constrained` checks pass | `top_eco_signoff` |
| SLVT share | at most 35% of cells | tile 11.2%, top 23.8%, both final (scripts/check_vt_share.tcl) | `tile_grid_signoff`, `top_spine_48` |
| Tile utilization | 52% | 51.4% after placement (scripts/check_floorplan.tcl) | `full_signoff` |
| Tile outline | portrait near 1:1.6 | core 51.678 x 82.62 um, 1.599 | `tile_place_2` |
| Channels between tiles | at most 12 um | 7.986 um (scripts/check_top_floorplan.tcl on the final top) | `top_spine_48` |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile's `routing` check passes, 440 of 1,320 M6 tracks kept free in 11 bands; top's `routing` check passes and no signal wire lies above M7 | `tile_grid_signoff`, `top_spine_48` |
| Static IR at the virus current | 2.4% per rail (0.5% tile, 1.9% top) | tile 0.314% VDD and 0.259% VSS at the M7 landing points, edge straps included, the same on every instance at 7.836 to 7.841 mW each (0.475% and 0.53% before them); top 1.05% VDD and 1.07% VSS fed at the bumps | `tile_grid_signoff`, `top_spine_48` |
| Virus power against the workload | at least equal | tile 7.841 against 7.312 mW (1.072); top 99.077 against 92.274 mW (1.074), each tile counted at the tile's 7.841 mW in both | `tile_grid_signoff`, `top_spine_48` |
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
| `scripts/` | the project's own checks (floorplans, scan shift, landing checks, layout picture, slew census) |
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

## Hand-off

`make handoff` collects the views of both levels in build/handoff. The top's outline is 501.12 x 140.13 um; it was 501.12 x 129.87 um before the spine was made 48 um deep (doc/plan.rst, RTL freeze). Its bumps form a 10 x 3 array at 50 um pitch with 16 um pads, centred on the die: columns at x = 25.56 + 50k um (k = 0 to 9), rows at y = 20.065, 70.065 and 120.065 um, VDD where column and row numbers add up to an even number and VSS elsewhere, on M9 (flow/pxd_top/bumps.tcl). The sign-off's IR sources lie under these bumps, and `make top-sources-check` holds them to the floorplan.

## Open items

Every check that does not pass yet stands in `signoff/pending` with its figure.
The tile's mutants reach 23 of 30 against a bar of 26: the survivors sit in tag-buffer bookkeeping and the scatter's full-buffer term, which no port can show, because at most 14 of its 16 entries are ever live (review finding T1, runs/mutants.rst). The tile bench (tb/pxd_tile_tb.sv) now catches the `xbar_valid` mutant that the top's bench could not see.
Because the tile's whole run says OPEN, the top's `levels` check cannot pass.
The top's scripted ECO (flow/pxd_top/eco.tcl, runs/top_eco.rst) repairs the routed database on its extracted parasitics and then routes every signal net again, because the detailed router, given the routed 38 um spine with only the changed nets unrouted, reached 3.3 million violations and crashed. On the 38 um spine three rounds of it ended at 68 pins over the 320 ps slew limit at best. On the rebuilt tile that floorplan stopped at the flow's timing gate before detailed routing (setup -46.7 ps after 17 extra global-routing iterations), and the spine was made 48 um deep (runs/top_spine_depth.rst). There the ECO mended all 260 pins over the limit and met setup (+19.47 ps), but its new routing put 249 other pins over it (worst 513 ps, on 100 to 200 um beat-bus repeater nets of 35 to 54 fF), so an ECO that routes everything again cannot converge on slew. The routing stage's repair now works 30% under the limit (flow/pxd_top/pre_global_route.tcl): at global routing it leaves 44 input pins over 224 ps against 2,666 without it, with no overflow and setup +5.2 ps (run `top_margin_route`, runs/top_margin_route.rst). One clock pin, in the east ring stage, is at 72.1 ps against the 60 ps clock slew limit at TT, on a leaf net that the tree shared with egress 5's registers; the tree now gives the registers on each side of the trunk branches of their own, which takes that pin from 99.2 ps to at most 38.0 ps at SS at global routing. Neither change has yet been through detailed routing, the ECO and sign-off, so both pending rows stand; an ECO that keeps the unchanged nets' wires is the other way left for slew.
The power virus now alternates bit parities row to row and offers a row every second cycle (runs/virus_power.rst), so it draws more than the workload at both levels. At 7.891 mW the tile's VSS drop was 0.53% against its 0.5% share, by the south edge where the row input register now loads on every edge, 4 to 5 um from the nearest VSS strap. With a VSS strap added by the south edge and a VDD strap by the north edge, the rebuilt tile reads 0.259% and 0.314% (runs/tile_edge_straps.rst), and the pending row was removed. The per-instance IR passes on it for all eight instances, and the top, its flat timing and the hand-off views have been rebuilt on it (run `top_spine_48`).
`make signoff` from a clean checkout ran in one invocation as run `full_signoff_spine48` (commit 37a3c7a, runs/full_signoff.rst), started at the beginning of a working session: the tile in 56 min, reproducing run `tile_grid_signoff`; the top to detailed routing in 36 min, detailed routing in 1 h 58 min, its final stage, ECO and views by 02:22, 5 h 11 min after the start, with the same counts and figures as run `top_spine_48` at every step. The top's whole sign-off in that run said SIGNOFF OPEN with 25 passed, since the clock and slew misses now stand on their pending rows and `lock` is not applicable in a clone, and runs/signoff.csv did not change. Its last own checks (scan shift, SLVT share, flat timing, power comparison, hand-off) were still running when this was committed. Since that commit the top's stages run at 12 threads and its ECO at 14, and the per-instance tile IR runs beside the top's sign-off instead of beside its layout (flow/top.mk, scripts/full_signoff.sh), to shorten the chain; `make signoff` with these changes and with the new clock branches and slew margin has not yet run.

Own checks that stand in for items `signoff` does not measure: scripts/check_floorplan.tcl and scripts/check_top_floorplan.tcl (floorplan, bands, pins, layers, chains), scripts/xcheck.sh (no unknown output after reset), scripts/check_vt_share.tcl (SLVT share), scripts/scan_shift.py (scan shift through every chain), scripts/compare_power.py (virus against workload) and scripts/flat_timing.tcl (flat timing across the levels).
