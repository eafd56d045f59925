# PXD: pixel compaction dispatcher

The PXD sits between the depth pass of one shader engine and its eight shader cores.
Eight identical tiles each take one depth unit's visible-pixel stream, a row of eight quads a cycle, and pack the occupied quads into dense 32-thread warps.
A spine along the north edge sends each warp, as two 140-bit beats, to the core that owns its screen tile, against per-core credits.
The block is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one hardened tile (`pxd_tile`) placed eight times and a top level (`pxd_top`).

**Status: release 1.1 with the RTL repairs of commits 831c8da and 93b6273, not signed off.** Run `rtl_armed`, `make signoff SIGNOFF_ARGS=--record` on 28 December (runs/rtl_armed.rst), laid out both levels on the RTL of 93b6273, in which a first row that waits for the queue keeps one configuration for its case and its core, no row is accepted once a tile is in reset, and the RTL's own assertions are back, each armed once the registers that it reads have been through reset, and ran both whole sign-offs, every own check, the check of the timing views and the hand-off; every own check passed, the clock-tree slew check and the view check among them. The tile's whole sign-off says OPEN on one row, its mutants: 23 of 30 caught against a bar of 26, with six survivors unobservable at the ports because of three facts of the tag buffer that `make proofs` proves on the RTL, and the seventh the reset of a register that is low from the second edge of any reset (runs/open_items.rst). The top's says OPEN on one row, `levels`, which waits for the tile; its gate-level simulation passes from random starts. A repeat of `make signoff` on the flow files of commit a56bbe7, without `--record`, rebuilt the same layouts and passed both levels' `record` check against this run's figures. Every other target below is met. The RTL was frozen at commit 949be41 and has changed since only for these repairs (doc/plan.rst).

The tile's ECO (flow/pxd_tile/eco.tcl) mends setup first by swapping cells on the worst path to their SLVT twins, timed on the extracted parasitics after each swap (flow/pxd_tile/vt_swap.tcl), because a first layout of this RTL failed the tile's sign-off by 11.4 ps on a path that the ECO had read as met, having timed the net that it changed with no wire (runs/rtl_armed.rst). Every pin of both clock trees is held to a clock-path slew limit of 79 ps at every corner (doc/constraints.rst, Transition limits) and checked by `make clock-slew-check`: the worst pin is 47.6 ps at SS at the top and 42.9 ps at the tile. Both ECOs repair signal slew to 288 ps (the top's worst signal pin is 287.8 ps at SS), and the top's flow repairs hold at the tiles' outputs against their earliest arrivals. The stage after the top's ECO that routes again the nets that it leaves with violations (flow/pxd_top/eco_route_repair.tcl) found none in this run. Release 1.1 (run `release_1_1_r3`, commit e3d78a6, runs/release_1_1.rst) is the last run on the frozen RTL.

Release 1.0.1 (run `release_1_0_1`, commit eb4fd5a, runs/release_1_0_1.rst) corrected the timing views of release 1.0 (run `release_1_0`, commit 5b3dd5b, runs/release_1_0.rst), whose top fast view gave a clock-tree path with its minimum above its maximum: the views carry the tiles' own clock trees, clock-to-output tables timed on the netlist, an earliest-arrival twin for each corner and load and slew limits on every pin, and `make view-check` compares them with each level's own timing (runs/view_check.rst).

![Top level of run rtl_armed: eight tiles along the south edge, the 48 um spine above them with the beat buses on M4, the egresses along the north edge](runs/layout_top_rtl_armed.png)

The picture is made by `make pictures` (scripts/layout_picture.tcl) from the top's final database of run `rtl_armed`; runs/layout_tile_rtl_armed.png shows the tile of the same run, with the scatter's cells marked.

## Targets and results

Every figure is from run `rtl_armed` and sign-off's extraction unless another run is named; run names refer to runs/README.rst.

| Target | Specification | Measured |
| --- | --- | --- |
| Clock at SS, `func` | 1.0 ns, WNS >= 0 | tile +11.4 ps, top +37.8 ps, TNS 0 |
| Hold at SS and FF | >= 0 with 8 ps uncertainty | tile +8.0 ps, top +18.6 ps, the worst over both modes and all corners |
| Flat timing across both levels | both netlists and parasitics, `func` and `shift`, SS and FF | all four pass; `func` at SS +13.1 ps whole, +92.2 ps across the tile boundary, +13.1 ps inside the tiles (`u_tile_2`); hold +8.0 ps worst (inside `u_tile_0`, `func` at FF), +15.5 ps across the boundary (scripts/flat_timing.tcl) |
| Modes | `func` 1.0 ns, `shift` 10 ns, full scan, clock gating | both modes timed at both levels; scan shift through all 36 chains of the final top with its eight tiles, 32,870 bits (scripts/scan_shift.py) |
| Signal slew | at most 320 ps, and no pin above 304 ps at SS for margin | top worst 287.8 ps at SS, 268.0 ps at TT, 258.5 ps at FF; tile worst 269.6 ps at SS (both ECOs repair to 288 ps, doc/constraints.rst) |
| Clock slew | at most 60 ps at TT at register clock pins; every clock-network pin at most 79 ps at every corner (the project's clock-path limit) | register clock pins 24.0 ps at TT at the top and 35.6 ps at the tile; every clock-network pin of both levels within 79 ps at SS, TT and FF in both modes by `make clock-slew-check`: worst 47.6 ps at SS at the top (`clock_trunk_1_0_0_buffer/A`), 42.9 ps at the tile (`clkbuf_leaf_20_u_warp_queue.g_entry[2].entry_clk/A`); release 1.0.1's top read 158.6 ps (runs/clock_tree.rst) |
| Port budgets | 450 ps in on `depth_*`, 500 ps on credits, 550 ps out on `warp_*` | constraints/pxd_top.func.sdc; `sdc`, `constrained` and port skew (14.1 ps) pass |
| SLVT share | at most 35% of cells | tile 9.5%, top 22.4% (scripts/check_vt_share.tcl) |
| Tile utilization and outline | 52%, portrait near 1:1.6, fixed at RTL freeze | 50.4% after placement (scripts/check_floorplan.tcl); core 51.678 x 82.62 um, 1.599; die 4,548.2 um2 within the frozen 4,548.3 |
| Top outline, channels | fixed at RTL freeze; channels at most 12 um | die 501.12 x 140.13 um, 70,222 um2 within the frozen 70,222.0; channels 7.986 um (scripts/check_top_floorplan.tcl) |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | both `routing` checks pass; 440 of the tile's 1,320 M6 tracks kept free in 11 bands |
| Static IR at 1.25 times the virus current | 3% per rail | 1.763% VDD and 1.587% VSS: the worst tile instance in place (0.358% VDD in `u_tile_0` and 0.301% VSS in `u_tile_1`, under the sustained workload, which binds at both rails) plus the top (1.053% VDD, 0.969% VSS), times 1.25 (scripts/ir_budget.py, runs/virus_ir_budget.rst) |
| Virus power against the workload | at least equal | tile 7.786 against 7.210 mW (1.080), top 99.920 against 92.892 mW (1.076) |
| Timing views | usable by chip integration | SS, TT and FF views of both levels, each with an earliest-arrival twin, within 0.15 ps of each level's own timing on every input constraint, clock-to-output delay and clock-tree path; `make view-check` passes at both levels (runs/view_check.rst) |
| Latency without contention | at most 10 cycles | 9 (7 for an isolated warp), bench `test=latency` |
| Throughput | 32 quads a cycle | 32.0000, bench `test=workload` |
| Size | 24,000 cells a tile and 15,000 for the top planned | 13,620 and 12,791 cells after synthesis |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | reference model, self-checking top testbench and its directed inputs |
| `model/` | Murphi models of the crossbar protocol (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks for both levels |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplans, scan shift, landing checks, IR budget, slew census, clock-tree slew) and the hand-off's tables, maps and pictures |
| `doc/` | specification (`plan.rst`, `interface.rst`, `constraints.rst`), review table, verification plan, protocol models, integration notes (`integration.rst`) |
| `runs/` | the runs table, a record of each run that decided something, the layout pictures and IR maps |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, SBY with Z3 for `make proofs`, Verilator, Icarus Verilog, and Debian's `rumur` for `make model`.

`signoff`'s electrical check does not apply the SDC's clock-path slew limit (`set_max_transition -clock_path`), so signoff/pending carries a 'tool:' row for it at each level, and `make clock-slew-check` holds every clock-network pin to that limit in its place (runs/open_items.rst). The row was tried again with signoff 1.6d on 28 December, on the tile of run `rtl_armed`: with its limit lowered to 15 ps in a scratch copy, `signoff run --only electrical` still passed every item.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks: lock, design and bench at both levels, mutants at both levels, the tile flow through placement with its floorplan and CI gates, early sign-off of both levels' constraints, the tile's proofs, the view check's and the clock slew check's own cases; ends with `N passed, N failed` |
| `make tile-place`, `make top-place` | a level through placement (the top needs `make tile-abstract` first) |
| `make model` | the protocol models (outside the landing checks) |
| `make proofs` | SBY proof of the tile's tag-buffer bounds on its RTL (`make -j2 proofs` for two at a time, as the landing checks run it); `make proofs-bad-bound` shows the live-entry bound failing at 13 |
| `make signoff` | both levels to GDS, the whole sign-off of each, the own checks and the hand-off views (scripts/full_signoff.sh); passes only on SIGNOFF PASS at both levels; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make clock-slew-check` | every clock-network pin of both levels against the SDC's clock-path limit at SS, TT and FF in `func` and `shift`, on the final netlists with sign-off's extraction, and the top's insertion delays and clock power (scripts/clock_slew_check.sh); `make clock-slew-tests` runs its own cases |
| `make view-check` | each level's timing views against its final netlist with sign-off's extraction at SS, TT and FF (scripts/view_figures.tcl, scripts/view_check.py); `make view-check-tests` runs its own cases |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC for each mode of both levels, the view check's reports, the virus IR maps, the IR budget and the per-tile virus power, in build/handoff with a MANIFEST (47 files in run `rtl_armed`); doc/integration.rst lists each file |

`make test` is the test command that `.ci/run` calls.

## Hand-off

`make handoff` collects the views of both levels in build/handoff, and doc/integration.rst describes them for chip integration. The top's outline is 501.12 x 140.13 um; it was 501.12 x 129.87 um before the spine was made 48 um deep (doc/plan.rst, RTL freeze). Its bumps form a 10 x 3 array at 50 um pitch with 16 um pads, centred on the die: columns at x = 25.56 + 50k um (k = 0 to 9), rows at y = 20.065, 70.065 and 120.065 um, VDD where column and row numbers add up to an even number and VSS elsewhere, on M9 (flow/pxd_top/bumps.tcl). The sign-off's IR sources lie under these bumps, and `make top-sources-check` holds them to the floorplan.

## Open items

signoff/pending lists what does not pass, each row with its figure: the tile's mutants and, through them, the top's `levels`, and the two 'tool:' rows for the clock-path slew limit named under Tools.
runs/open_items.rst gives the account behind each row and the known weaknesses that carry no row, runs/closure.rst the way each class of violation went from run `full_signoff_margin` to `release_1_0`, runs/release_1_0_1.rst what changed in release 1.0.1, runs/release_1_1.rst and runs/clock_tree.rst release 1.1, its earlier runs and the clock trees held to the clock-path limit, runs/rtl_repair.rst the first layout of the RTL repairs, and runs/rtl_armed.rst the layout of the final RTL.
