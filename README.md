# PXD: pixel compaction dispatcher

The PXD sits between the depth pass of one shader engine and its eight shader cores.
Eight identical tiles each take one depth unit's visible-pixel stream, a row of eight quads a cycle, and pack the occupied quads into dense 32-thread warps.
A spine along the north edge sends each warp, as two 140-bit beats, to the core that owns its screen tile, against per-core credits.
The block is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one hardened tile (`pxd_tile`) placed eight times and a top level (`pxd_top`).

**Status: not signed off. RTL frozen** at commit 949be41 (doc/plan.rst, RTL freeze). `make signoff` was started from a clean checkout (run `full_signoff`) and rebuilt the tile to GDS and the top to its routed database; the top's ECO, its views and the sign-off of both levels were then run from that build (runs `top_eco`, `tile_virus_rows`, `top_eco_signoff`), so every stage has run from committed files, but not in one uninterrupted `make signoff` (see Open items). The tile was then rebuilt with an edge strap of the missing net at its south and north edges and with less of M2 and M3 offered to its global routing, and its whole sign-off is open only on mutants (23 of 30 against 26, explained below), with static IR at 0.314% VDD and 0.259% VSS (run `tile_grid_signoff`, 0.53% VSS before). That rebuild ran in a build folder of its own, and the top and the flat timing have not been rebuilt on it, so their figures below rest on the earlier tile of run `tile_virus_rows`. The top after its ECO meets setup (+18.45 ps) and hold (+11.5 ps) on sign-off's extraction, and its whole sign-off is open on slew (68 pins over 320 ps at SS, the best of three ECO rounds) and on `levels`, which waits for the tile's PASS. The top's spine has since been made 48 um deep instead of 38 um (die 501.12 x 140.13 um), because its global routing needed 17 extra iterations on the 38 um spine and 5 on the 48 um one (runs/top_spine_depth.rst); the top's figures below rest on the 38 um spine until it is rebuilt.

![Top level after its ECO: eight tiles along the south edge, the beat buses on M4 in the spine and on the tiles' M6 bands, the egresses along the north edge](runs/layout_top_eco.png)

The picture is made by scripts/layout_picture.tcl from the top's final database of run `top_eco`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, `func`, tile | 1.0 ns, WNS >= 0 | +33.1 ps, TNS 0, on sign-off's extraction (+12.4 ps on the earlier grid and routing layers) | `tile_grid_signoff` |
| Clock at SS, `func`, top | 1.0 ns, WNS >= 0 | +18.45 ps, TNS 0, after the ECO (-6.9 ps before it) | `top_eco_signoff` |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | tile +5.7 ps; top +11.5 ps; each the worst over every mode and corner on sign-off's extraction | `tile_grid_signoff`, `top_eco_signoff` |
| Flat timing across both levels | both levels' netlists and parasitics, `func` and `shift`, SS and FF | all four pass after the top's ECO: `func` at SS +14.2 ps whole, +23.5 ps across the boundary, +29.1 ps inside the tiles; hold +4.6 ps worst (`scan_in[6]` into u_tile_1, `func` at FF) | `top_eco` |
| Modes | `func` 1.0 ns, `shift` 10 ns, full scan, clock gating | both modes timed at both levels; scan shift through all 36 chains of the final top with its eight tiles (32,838 bits) | `tile_virus_rows`, `top_eco` |
| Port budgets | 450 ps in on `depth_*`, 500 ps on credits, 550 ps out on `warp_*` | in constraints/pxd_top.func.sdc; the top's `sdc` and `constrained` checks pass | `top_eco_signoff` |
| SLVT share | at most 35% of cells | tile 11.1%, top 21.1%, both final (scripts/check_vt_share.tcl) | `top_eco` |
| Tile utilization | 52% | 51.4% after placement (scripts/check_floorplan.tcl) | `full_signoff` |
| Tile outline | portrait near 1:1.6 | core 51.678 x 82.62 um, 1.599 | `tile_place_2` |
| Channels between tiles | at most 12 um | 7.986 um (scripts/check_top_floorplan.tcl on the final top) | `top_eco` |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile's `routing` check passes, 440 of 1,320 M6 tracks kept free in 11 bands; top's `routing` check passes and no signal wire lies above M7 | `tile_virus_rows`, `top_eco_signoff` |
| Static IR at the virus current | 2.4% per rail (0.5% tile, 1.9% top) | tile 0.314% VDD and 0.259% VSS at the M7 landing points, edge straps included, the same on every instance at 7.836 to 7.841 mW each (0.475% and 0.53% before them); top 1.12% VDD and 1.08% VSS fed at the bumps, on the earlier tile | `tile_grid_signoff`, `tile_virus_rows`, `top_eco` |
| Virus power against the workload | at least equal | tile 7.841 against 7.312 mW (1.072) on the rebuilt tile (7.891 against 7.337 before); top 100.519 against 93.476 mW (1.075), each tile counted at 7.891 mW in both | `tile_grid_signoff`, `top_eco` |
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
The top's scripted ECO (flow/pxd_top/eco.tcl, runs/top_eco.rst) repairs the routed database on its extracted parasitics and then routes every signal net again, because the detailed router, given the routed top with only the changed nets unrouted, reached 3.3 million violations and crashed. After it the top meets setup (+18.45 ps, was -6.9 ps) and hold, but the new routing leaves 68 pins over the 320 ps slew limit at SS (4 at TT, 2 at FF; 392, 71 and 43 before), each of them between 268 and 320 ps before the reroute. Two further rounds repaired to 20% under the limit: with buffers alone (2,439 of them) the spine's global routing did not finish in 65 minutes, and with drivers sized up first (939 buffers) the router took 13% more wire around the spine and the top ended at -945.6 ps and 825 slew pins, so that result was not kept. The spine has no routing room for more or larger cells; the slew row stays pending with its best figure until a top floorplan gives the spine more room.
The power virus now alternates bit parities row to row and offers a row every second cycle (runs/virus_power.rst), so it draws more than the workload at both levels. At 7.891 mW the tile's VSS drop was 0.53% against its 0.5% share, by the south edge where the row input register now loads on every edge, 4 to 5 um from the nearest VSS strap. With a VSS strap added by the south edge and a VDD strap by the north edge, the rebuilt tile reads 0.259% and 0.314% (runs/tile_edge_straps.rst), and the pending row was removed. The per-instance IR passes on it for all eight instances. The top, its flat timing and the hand-off views have not yet been rebuilt on that tile; the next `make signoff` does so.
`make signoff` from a clean checkout takes longer than one working session on this machine (the tile now about 1 hour 5 minutes, run `tile_grid_signoff`, against 2 hours before; the top 3.3 hours to its routed database, 1 h 50 min for its ECO, an hour for the sign-off), so the end-to-end run (runs/full_signoff.rst) stopped at the top's ECO, and the ECO, views, sign-off, own checks and `make handoff` were run from its build in the next session.

Own checks that stand in for items `signoff` does not measure: scripts/check_floorplan.tcl and scripts/check_top_floorplan.tcl (floorplan, bands, pins, layers, chains), scripts/xcheck.sh (no unknown output after reset), scripts/check_vt_share.tcl (SLVT share), scripts/scan_shift.py (scan shift through every chain), scripts/compare_power.py (virus against workload) and scripts/flat_timing.tcl (flat timing across the levels).
