Runs
====

One row for each run that decided something, with its record beside this file.
Times are at SS for setup and at FF for hold, in ``func``, and area is the placed cell area, taps included.
Overflow and DRC counts come from routing and are blank before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``tile_place``, run 1
     - tile
     - detailed placement
     - +40.5
     - 0
     - -0.5
     -
     -
     - 2,170
   * - ``tile_place``, run 2
     - tile
     - detailed placement
     - +83.4
     - 0
     - -0.5
     -
     -
     - 2,171
   * - ``tile_cts_trial``
     - tile
     - clock tree, failed in hold repair
     - +13.3
     - 0
     - -32.2
     -
     -
     -
   * - ``tile_cts``
     - tile
     - clock tree, repaired
     - +4.4
     - 0
     - +8.0
     -
     -
     - 2,344
   * - ``tile_route``
     - tile
     - routed, final database and GDS
     - +6.3
     - 0
     - +6.6
     - 0
     - 0
     - 2,345
   * - ``tile_signoff``
     - tile
     - whole sign-off on run 1, failed in gatesim, mutants and record
     - +6.3
     - 0
     - +6.6
     - 0
     - 0
     - 2,345
   * - ``tile_scan_shift``
     - tile
     - scan shift on the final netlist, passed
     -
     -
     -
     -
     -
     -
   * - ``tile_eco``
     - tile
     - ECO on a scratch copy with 16 ps of hold uncertainty
     - +7.5
     - 0
     - -0.2
     -
     - 0
     - 2,349
   * - ``top_cts``
     - top
     - clock tree, repaired
     - +3.7
     - 0
     - +8.4
     -
     -
     - 2,681
   * - ``tile_route``, run 2
     - tile
     - rebuilt after the RTL change, ECO for slew, GDS
     - +12.4
     - 0
     - +8.0
     - 0
     - 0
     - 2,369
   * - ``tile_signoff``, run 3
     - tile
     - whole sign-off, open on mutants and record
     - +12.4
     - 0
     - +8.0
     - 0
     - 0
     - 2,369
   * - ``top_route``
     - top
     - detailed routing, clean
     - +1.5
     - 0
     - +16.4
     - 0
     - 0
     - 3,066
   * - ``tile_record``
     - tile
     - whole sign-off with ``--record``, open on mutants
     - +12.4
     - 0
     - +8.0
     - 0
     - 0
     - 2,369
   * - ``tile_instance_ir``
     - tile
     - power and IR of each of the eight instances, passed
     -
     -
     -
     -
     -
     -
   * - ``top_final``
     - top
     - rebuilt on the tile's final views, routed, GDS
     - -5.2
     - -30.9
     - +11.1
     - 0
     - 0
     - 3,110
   * - ``top_signoff``
     - top
     - whole sign-off before the ECO, failed
     - -5.2
     - -30.9
     - met
     - 0
     - see record
     - 3,110
   * - ``top_flat_timing``
     - both
     - flat timing before the ECO, failed at SS
     - -189.3
     - -776.3
     - +8.0
     -
     -
     -
   * - ``top_scan_shift``
     - both
     - scan shift through 36 chains, passed
     -
     -
     -
     -
     -
     -
   * - ``top_rebuild``
     - top
     - rebuilt with ``scan_enable`` free, new grid and tile views with input slew limits, routed
     - -6.9
     - -6.9
     - +6.5
     - 0
     - 0
     - 3,392
   * - ``tile_mutants_tilebench``
     - tile
     - mutant check with the tile bench added, control draw passed, all draw open
     -
     -
     -
     -
     -
     -
   * - ``full_signoff``
     - tile
     - make signoff from a clean checkout: routed, ECO, whole sign-off open only on mutants
     - +12.4
     - 0
     - +7.2
     - 0
     - 0
     - 2,342
   * - ``top_pre_eco``
     - top
     - whole sign-off and own checks of the routed top before its ECO, open on setup, slew and levels
     - -6.9
     - -6.9
     - +7.1
     - 0
     - 0
     - 3,168
   * - ``virus_rows``
     - both
     - virus with alternating bit parities and a row every second cycle; compare_power passes at both levels (tile 1.076, top 1.075 before the ECO)
     -
     -
     -
     -
     -
     -
   * - ``tile_virus_rows``
     - tile
     - whole sign-off on the new virus, recorded; open on mutants and on VSS IR (0.53%)
     - +12.4
     - 0
     - +7.2
     - 0
     - 0
     - 2,342
   * - ``top_eco``, first attempt
     - top
     - ECO routing only the changed nets: 3,341,007 violations after the router's first pass, then broken nets and a crash
     -
     -
     -
     - 0
     - 3,341,007
     -
   * - ``top_eco``
     - top
     - ECO repaired on extracted parasitics, every net routed again, 0 violations after 9 iterations; own checks pass
     - +18.5
     - 0
     - +11.5
     - 0
     - 0
     - 3,245
   * - ``top_eco_signoff``
     - top
     - whole sign-off after the ECO, recorded; open on slew (68 pins at SS) and levels
     - +18.5
     - 0
     - +11.5
     - 0
     - 0
     - 3,245
   * - ``tile_edge_straps``
     - tile
     - IR estimate with an edge strap of the missing net at the south and north edges, on the routed tile of ``tile_virus_rows`` with its grid made again: VSS 0.247%, VDD 0.290% (0.53% and 0.475% without)
     -
     -
     -
     -
     -
     -
   * - ``tile_route_layers``
     - tile
     - two detailed-routing iterations from the clock-tree database, platform layer adjustment against M2 60% and M3 45%: 15% less CPU time, 658 violations against 1,094
     -
     -
     -
     - 0
     - 658
     -
   * - ``top_eco_margin``
     - top
     - ECO repaired to 20% under the slew limit: 2,439 buffers, incremental global routing of the spine not finished after 65 min, stopped
     -
     -
     -
     -
     -
     -
   * - ``top_eco_sized``
     - top
     - ECO sizing drivers up, then repairing to 20% under the slew limit: 939 buffers, 910,282 um of wire, 825 slew pins; not kept
     - -945.6
     - -125,234.9
     -
     - 0
     - 0
     -
   * - ``tile_grid_signoff``
     - tile
     - rebuilt from 5f79f8c with the edge straps and the new routing layers (41 min of detailed routing, nothing for the ECO), whole sign-off recorded; open only on mutants; IR 0.314% VDD, 0.259% VSS
     - +33.1
     - 0
     - +5.7
     - 0
     - 0
     - 2,342
   * - ``top_spine_38``
     - top
     - rebuilt on the tile of ``tile_grid_signoff`` with the 38 um spine: 17 extra global-routing iterations, then stopped by the flow's gate before detailed routing
     - -46.7
     -
     - +19.4
     - 0
     -
     -
   * - ``top_arbiter_flat``
     - top
     - as ``top_spine_38`` with the arbitration region 7 x 160 um: 16 extra global-routing iterations; stopped at the start of detailed routing
     - +3.9
     - 0
     - +20.0
     - 0
     -
     -
   * - ``top_spine_48``, before the ECO
     - top
     - as ``top_spine_38`` with the 48 um spine: 5 extra global-routing iterations, detailed routing in 1 h 43 min, final database; setup +0.6 ps and hold +19.8 ps after global routing
     - -5.4
     -
     - +9.4
     - 0
     - 0
     -
   * - ``top_spine_48``
     - top
     - after the ECO (second attempt, every net routed again), views, whole sign-off recorded: SIGNOFF FAIL on one clock pin's slew at TT, open on slew (249 pins at SS) and levels; IR 1.05% VDD, 1.07% VSS; 99.077 mW
     - +19.47
     - 0
     - +9.7
     - 0
     - 0
     - 2,988
   * - ``top_margin_grt``
     - top
     - global routing only, from the tree database of ``top_spine_48``, with the repair 30% under the slew limit: 2,169 buffers, no overflow
     - +0.4
     - 0
     - +19.9
     - 0
     -
     -
   * - ``full_signoff_spine48``
     - both
     - ``make signoff`` from a clean checkout of commit 37a3c7a in one invocation (runs/full_signoff.rst): the tile to its whole sign-off and own checks with every recorded figure unchanged, the top to GDS after its ECO with final netlist and DEF byte for byte those of ``top_spine_48``; the top's whole sign-off SIGNOFF OPEN, 25 passed, with runs/signoff.csv unchanged; its last own checks were still running when the record was committed
     - +19.47
     - 0
     - +9.7
     - 0
     - 0
     - 2,988
   * - ``top_margin_route``
     - top
     - global routing, from the placed database of ``top_spine_48``, with the register branches split by side of the trunk and the routing stage's repair 30% under the slew limit (runs/top_margin_route.rst): 2,139 buffers, no overflow; detailed routing stopped for memory, not finished
     - +5.2
     - 0
     - +20.0
     - 0
     -
     -
   * - ``full_signoff_margin``
     - both
     - ``make signoff`` from a clean checkout of commit 1e5a5ab in one invocation (runs/full_signoff.rst): the tile with every recorded figure unchanged; the top with the changes of ``top_margin_route`` routed in 55 min at 12 threads, no ECO needed, no pin over the slew limit; SIGNOFF FAIL on routing, DRC and LVS from the ECO script's lost patches, open on one clock pin (68.7 ps at TT) and levels; every own check passed
     - +36.7
     - 0
     - +16.3
     - 0
     - 0
     - 3,291
   * - ``top_eco_copy``
     - top
     - the ECO of commit bd16697 on the routed database of ``full_signoff_margin``, which copies it when there is nothing to repair; whole sign-off recorded: routing, DRC and LVS pass, SIGNOFF FAIL only on the stale slew row, then removed (``--only electrical`` passes); open on clock slew and levels; IR 1.018% VDD, 0.965% VSS; 101.15 mW
     - +36.7
     - 0
     - +16.3
     - 0
     - 0
     - 3,291
   * - ``top_clock_layers``
     - top
     - from the tree database of ``full_signoff_margin``, clock nets on M4 to M7 alone: the leaf nets' guides unchanged (the router applies the range only to clock nets without registers); stopped 19 min into detailed routing
     - +5.2
     - 0
     - +20.0
     - 0
     -
     -
   * - ``top_clock_single``
     - top
     - from the placed database of ``full_signoff_margin``, single-register clock branches, clock nets without registers on M4 to M7 and a second slew repair after global routing's timing repair (runs/top_clock_single.rst): detailed routing in 39 min, one slew violation, ECO with full reroute; whole sign-off: no clock pin over 60 ps, 52 / 19 / 8 pins over 320 ps at SS / TT / FF; not taken into the flow
     - +45.6
     - 0
     - +4.0
     - 0
     - 0
     - 3,328
   * - ``tile_workload_ir``
     - tile
     - per-instance power and IR of the routed tile of ``full_signoff_margin`` under the sustained workload (runs/virus_ir_budget.rst): 7.312 to 7.340 mW, worst drop in the scatter in every instance, 0.300% VDD and 0.324% VSS against 0.203% and 0.219% there under the virus; with it the IR budget reads 1.665% VDD and 1.611% VSS at 1.25 times the virus current against 3%
     -
     -
     -
     -
     -
     -
   * - ``tile_mut``
     - tile
     - lock, design, bench, coverage and mutants with the formal checks written and the tile bench's idle bound held to its limit (runs/mutants.rst): all draw open at 23 of 30, control draw passed
     -
     -
     -
     -
     -
     -
   * - ``top_eco_incremental``
     - top
     - the rewritten ECO on the routed database of ``top_clock_single`` (runs/top_eco_incremental.rst): the repair changed 3 nets; with the non-default-rule nets held, routing changed 2 existing nets and added 2, against 19,182 with the full reroute; 20.3 min at 12 threads; routing, DRC, LVS, electrical and slack pass; port skew 53.4 ps, already in that database before the ECO
     - +41.5
     - 0
     - +12.2
     - 0
     - 0
     -
   * - ``top_clock_pins``
     - top
     - from the floorplan of ``full_signoff_margin``, warp ports beside the credit return, single-register branches and gate buffers beside their gates (runs/top_clock_pins.rst): detailed routing in 70 min at 8 threads, nothing for the ECO to repair; ``--only clocks,electrical,slack``: every clock item passes, worst clock pin 23.2 ps at TT, port skew 29.3 ps
     - +39.9
     - 0
     - +10.8
     - 0
     - 0
     -
   * - ``release_1_0``
     - tile
     - ``make signoff`` from a clean checkout of commit 5b3dd5b (runs/release_1_0.rst): SIGNOFF OPEN on mutants only (23 of 30); ``--release`` fails on mutants
     - +33.1
     - 0
     - +5.7
     - 0
     - 0
     - 2,342
   * - ``release_1_0``
     - top
     - the same run: SIGNOFF OPEN on ``levels`` only; no pin over the slew limits, worst clock pin 23.2 ps at TT; IR 1.012% VDD, 0.962% VSS, 1.657% and 1.607% with the tile at 1.25 times the virus current; every own check passes; 101.247 mW
     - +39.9
     - 0
     - +10.8
     - 0
     - 0
     - 3,306
   * - views written again from ``release_1_0``
     - both
     - the six views of each level written again from the final databases of ``release_1_0`` with flow/common/timing_view.tcl, and ``make view-check`` on them and on release 1.0's views (runs/view_check.rst): release 1.0's fail (the top's fast clock-tree path 259.8 above 175.0 ps), the new ones pass within 0.15 ps
     -
     -
     -
     -
     -
     -
   * - ``release_1_0_1``
     - tile
     - ``make signoff`` from a clean checkout of commit eb4fd5a (runs/release_1_0_1.rst): the same netlist and DEF as ``release_1_0``; SIGNOFF OPEN on mutants only (23 of 30); ``--release`` fails on mutants
     - +33.1
     - 0
     - +5.7
     - 0
     - 0
     - 2,342
   * - ``release_1_0_1``
     - top
     - the same run, laid out again against the corrected tile views: the ECO repaired 3 slew violations and the flow's ``scan_enable`` path and routed 42 nets again; SIGNOFF OPEN on ``levels`` only; worst register clock pin 35.5 ps at TT; IR 1.018% VDD, 0.955% VSS, 1.665% and 1.599% with the tile at 1.25 times the virus current; every own check and the view check pass; 101.097 mW
     - +43.9
     - 0
     - +13.9
     - 0
     - 0
     - 3,288
   * - clock slew check on ``release_1_0_1``
     - both
     - ``make clock-slew-check`` on the databases and extraction of run ``release_1_0_1`` (runs/clock_tree.rst): the tile passes (42.8 ps), the top fails on 22 pins at SS, worst ``clock_trunk_0_buffer/A`` at 158.6 ps against 79 ps
     -
     -
     -
     -
     -
     -
   * - ``top_tree_trial``
     - top
     - the top of commit 45a0f22 against the tile views of ``release_1_0_1``, to detailed routing without the ECO (runs/clock_tree.rst): repeated trunk and split leaf nets; every clock-network pin within 79 ps, worst 74.3 ps at SS at the root's load; setup +64.1 ps after the tree and +22.8 ps after global routing
     - +22.8
     -
     - +20.0
     - 0
     - 0
     -
   * - ``release_1_1``
     - tile
     - ``make signoff`` from a clean checkout of commit 45a0f22 (runs/release_1_1.rst): the ECO repaired the 31 signal pins over 288 ps; worst signal slew 268.4 ps at SS; SIGNOFF OPEN on mutants only; ``--release`` fails on mutants
     - +33.1
     - 0
     - +8.0
     - 0
     - 0
     - 2,343
   * - ``release_1_1``
     - top
     - the same run: SIGNOFF OPEN on ``levels`` only; worst signal slew 290.9 ps at SS; the clock slew check fails on one pin, ``clock_split_2518976/A`` at 80.0 ps against 79 ps at SS; not released
     - +25.4
     - 0
     - +1.4
     - 0
     - 0
     - 3,312
   * - ``top_wide_trial``
     - top
     - run ``release_1_1``'s top after the tree, global routing with every clock net that drives no register or tile pin on a rule of twice the width and spacing (commit 048bb80; runs/clock_tree.rst): no overflow after 4 extra iterations; worst clock pin 63.0 ps at SS on global-route parasitics (98.5 ps in ``release_1_1``); detailed routing stopped after 3 iterations when the release run's began
     - +1.5
     -
     - +20.0
     - 0
     -
     -
   * - ``top_wide_m6_trial``
     - top
     - the same with those nets kept on M6 and M7, to global routing only (runs/clock_tree.rst): no overflow after 20 extra iterations; worst clock pin 35.1 ps at SS on global-route parasitics; not taken further
     - +9.4
     -
     - +20.0
     - 0
     -
     -
   * - ``release_1_1_r2``
     - both
     - ``make signoff`` from a clean checkout of commit 048bb80 (the wide rule), stopped in the top's detailed routing (runs/clock_tree.rst): tile as in ``release_1_1`` (SIGNOFF OPEN on mutants only, ``--release`` fails on mutants only); top global routing as ``top_wide_trial``; detailed routing left 165 rectangle-only violations on M4 and M5 after 12 iterations, since 0.048 um is not in the kit's width tables
     - +1.5
     -
     - +20.0
     - 0
     - 165
     -
   * - ``top_m6_trial``
     - top
     - run ``release_1_1``'s top after the tree, with every clock net that drives no register routed on M6 and M7 (commit a027482; runs/clock_tree.rst), to detailed routing: no overflow after 29 extra iterations, 0 violations after 8; every clock-network pin within 52.5 ps at SS on sign-off's extraction rules (``clock_trunk_1_repeat_1_buffer/A``), before the ECO; the ECO left setup +32.6 ps, hold +16.9 ps and no signal pin over 288 ps (worst 286.6 ps) on the flow's constraints
     - +4.3
     -
     - +20.0
     - 0
     - 0
     -
   * - ``release_1_1_r3``
     - tile
     - release 1.1: ``make signoff`` from a clean checkout of commit e3d78a6 (runs/release_1_1.rst); the same views as ``release_1_1``; worst signal slew 268.4 ps at SS; clock slew check PASS (42.7 ps at SS); SIGNOFF OPEN on mutants only; ``--release`` fails on mutants only
     - +33.1
     - 0
     - +8.0
     - 0
     - 0
     - 2,343
   * - ``release_1_1_r3``
     - top
     - the same run, with every clock net that drives no register on M6 and M7: global routing and detailed routing as ``top_m6_trial``; SIGNOFF OPEN on ``levels`` only; worst signal slew 286.6 ps at SS; clock slew check PASS, every clock-network pin within 52.5 ps at SS; port skew 14.3 ps; view check PASS
     - +32.6
     - 0
     - +15.9
     - 0
     - 0
     - 3,272
   * - ``rtl_repair``
     - tile
     - the RTL repairs of commit 831c8da (runs/rtl_repair.rst): ``make signoff`` with the layouts built before it on the same files; 13,928 cells after synthesis; worst signal slew 247.7 ps at SS; clock slew check PASS (41.2 ps at SS); SIGNOFF OPEN on mutants only, also on commit 93b6273's RTL against the same netlists
     - +27.3
     - 0
     - +2.8
     - 0
     - 0
     - 2,342
   * - ``rtl_repair``
     - top
     - the same run: the ECO left 356 routing violations after a DRT-1231 restart, and the new repair stage routed 167 nets again to 0; SIGNOFF FAIL on ``gatesim`` (an assertion armed by a one-edge reset from a random start) and OPEN on ``levels``; gatesim passes on 93b6273's RTL against the same netlists; worst signal slew 289.6 ps at SS; clock slew check PASS (50.6 ps at SS); port skew 12.4 ps; view check PASS
     - +58.6
     - 0
     - +13.4
     - 0
     - 0
     - 3,338
   * - ``rtl_armed``
     - tile
     - the final RTL of commit 93b6273 (runs/rtl_armed.rst): ``make signoff`` at commit 0edad36 with the tile's layout built before it on the same files; 13,620 cells after synthesis; a first layout of this RTL failed the tile's sign-off at -11.4 ps on a path that the ECO had read as met, and 0edad36's ECO mends setup by four SLVT swaps timed on the extraction; worst signal slew 269.6 ps at SS; clock slew check PASS (42.9 ps at SS); SIGNOFF OPEN on mutants only
     - +11.4
     - 0
     - +8.0
     - 0
     - 0
     - 2,298
   * - ``rtl_armed``
     - top
     - the same run: the ECO routed clean and the repair stage found nothing to do; SIGNOFF OPEN on ``levels`` only, ``gatesim`` passed; worst signal slew 287.8 ps at SS; clock slew check PASS (47.6 ps at SS); port skew 14.1 ps; view check PASS
     - +37.8
     - 0
     - +18.6
     - 0
     - 0
     - 3,244
   * - ``rtl_armed_head``
     - both
     - ``make signoff`` without ``--record`` on the files of commit a56bbe7, from a copy of run ``rtl_armed``'s build (runs/rtl_armed.rst): the tile's ECO run again with its new message numbers gave the same database and views, and the top, rebuilt from its final stage, the same database; both levels passed ``record`` against ``rtl_armed``'s figures; SIGNOFF OPEN on mutants (tile, 27 passed) and ``levels`` (top, 29 passed)
     - +11.4 / +37.8
     - 0
     - +8.0 / +18.6
     - 0
     - 0
     - 2,298 / 3,244
