Release 1.1
===========

Run ``release_1_1_r3`` is ``make signoff SIGNOFF_ARGS=--record RUN_NAME=release_1_1_r3``, started at 14:02 on 27 December in a fresh clone of commit e3d78a6 with an empty build folder, followed by ``signoff run --release`` at both levels on its results.
It is the third release run of release 1.1 and the first on commit a027482's flow, which routes every clock net of the top that drives no register on M6 and M7.
The first, ``release_1_1`` on commit 45a0f22, failed the clock slew check on one pin, and the second, ``release_1_1_r2`` on commit 048bb80, was stopped in the top's detailed routing; both are recorded under Earlier runs below.
Commits after a027482 and up to e3d78a6 change records and scripts/clock_route_census.tcl, which no step of ``make signoff`` runs.

Changes from release 1.0.1
--------------------------

Commit 45a0f22 (first run) and commit a027482 (this run) hold the changes; the RTL is unchanged.

- Both SDCs set ``set_max_transition -clock_path 79 [get_clocks clk]`` (60 ps at TT times 1.323, the smallest SS/TT ratio of the trees' cells; doc/constraints.rst, Transition limits).
- ``make clock-slew-check`` (scripts/clock_slew_check.sh) reads every clock-network pin of both levels at SS, TT and FF in ``func`` and ``shift`` and writes the top's tree report; it is step 21 of ``make signoff`` (22 steps), and its cases are in the landing checks.
- The top's trunk is repeated so that no trunk net drives more than 45 um to a node, and leaf-tree nets driving more than eight buffers are split in fours (runs/clock_tree.rst).
- Every clock net of the top that drives no register is routed on M6 and M7 (flow/pxd_top/pre_global_route.tcl), where the global router had taken a gated root net 28 um out of its way on M4 and M5 in the first run (runs/clock_tree.rst, Upper clock nets).
- The top's flow reads each tile view's earliest-arrival twin for hold after the tree, after global routing and in the ECO.
- Both ECOs repair signal slew to 288 ps and run when a signal pin is over it; the tile's ECO holds non-default-rule nets during detailed routing.

The final layouts are runs/layout_top_release_1_1_r3.png and runs/layout_tile_release_1_1_r3.png (``make pictures``, scripts/layout_picture.tcl), and the IR maps under the virus runs/ir_top_VDD_release_1_1_r3.png, runs/ir_top_VSS_release_1_1_r3.png, runs/ir_tile_VDD_release_1_1_r3.png and runs/ir_tile_VSS_release_1_1_r3.png (scripts/ir_maps.py).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - tile, synthesis to views
     - 14:02 to 14:50
     - the same timing views, byte for byte, as run ``release_1_1``
   * - tile, whole sign-off, ``--record``
     - 14:50 to 14:59
     - SIGNOFF OPEN, 25 passed, open only on mutants (23 of 30)
   * - tile, floorplan check, scan shift, four-state check, virus against workload
     - 14:59 to 15:05
     - pass; 4 chains, 3,498 bits; 7.842 against 7.313 mW (1.072)
   * - top, synthesis to global routing
     - 14:50 to 15:23
     - after the tree: 8 leaf-tree nets split behind 32 buffers, 200 chain buffers in two passes (tiles' mean 459.1 ps at SS), 3,457 hold buffers, setup +33.1 ps, hold +20.0 ps (as in ``release_1_1``); after global routing, with the upper clock nets on M6 and M7, no overflow after all 29 extra iterations (the router took the tree builder's rule off one split net, GRT-0273), setup +4.3 ps, hold +20.0 ps, as in the trial ``top_m6_trial``
   * - top, detailed routing
     - 15:23 to 16:03, 40 min at 12 threads, 27.1 GB peak
     - 0 violations after 8 iterations (20,426, 6,932, 6,262, 588, 45, 12, 12, 0)
   * - top, final report, ECO, views
     - 16:03 to 16:35
     - the routed top read setup +9.2 ps on the flow's constraints, hold +16.9 ps with the tiles' earliest arrivals, and 21 signal pins over 288 ps (worst 333.0 ps); the ECO routed 49 nets again with the tree builder's 76 rule nets held and read setup +32.6 ps, hold +16.9 ps and no signal pin over 288 ps (worst 286.6 ps) on a new extraction, in 16.7 min; each view was written in a session of its own corner

   * - per-instance tile IR under the virus, then under the workload
     - 16:35 to 17:01
     - pass on all eight; worst 0.314% VDD and 0.259% VSS under the virus, 0.300% VDD and 0.324% VSS in the scatter under the workload
   * - top, whole sign-off, ``--record``
     - 16:35 to 16:58
     - SIGNOFF OPEN, 27 passed, open only on ``levels``
   * - top, floorplan check, IR sources, SLVT share
     - 16:58 to 17:01
     - pass; SLVT 11.2% (tile) and 22.5% (top)
   * - top, scan shift, flat timing, virus against workload
     - 17:01 to 17:15
     - all pass; 36 chains, 32,838 bits; flat ``func`` at SS +32.6 ps whole, +48.4 ps across the tile boundary, +35.8 ps inside the tiles; hold +8.0 ps whole (inside ``u_tile_0``, ``func`` at FF), +14.0 ps across the boundary (``depth_tag[45]`` into ``u_tile_5``, ``func`` at FF); 100.855 against 93.721 mW (1.076)
   * - IR budget, pictures, per-tile power
     - 17:15
     - pass; 1.691% VDD and 1.599% VSS at 1.25 times the virus current against 3% (top 1.039% and 0.956%)
   * - view check
     - 17:15 to 17:16
     - PASS at both levels (below)
   * - clock slew check
     - 17:16 to 17:17
     - PASS at both levels, every corner and mode (below)
   * - hand-off
     - 17:17 to 17:20
     - 47 files, each with its SHA-256 in MANIFEST

``make signoff`` ended at 17:20, 3 h 18 min after it started, with 20 of its 22 steps passed (``signoff: 22 steps, 2 failed``).
The two others are the whole sign-offs, which the script passes only on SIGNOFF PASS:

.. code-block:: text

   SIGNOFF OPEN pxd_tile (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pxd_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both whole sign-offs printed the note ``nothing fails under the pending row ...:electrical:clock_path in signoff 1.6d``: their electrical check still applies no clock-path slew limit (runs/open_items.rst), and the clock slew check below stands in for it.
LOCK is not applicable in the clone, which has no lock folder beside it.

Clock slew check
----------------

``make clock-slew-check`` read every clock-network pin of both final netlists with sign-off's extraction at SS, TT and FF in ``func`` and ``shift`` against the SDC's clock-path limit of 79 ps, and passed at both levels (build/clock_slew/pxd_top.rpt and pxd_tile.rpt; ``shift`` gave the same figures as ``func`` at every corner):

.. code-block:: text

   clock slew check pxd_top: PASS     worst clock-network pin: 52.5 ps at clock_trunk_1_repeat_1_buffer/A (func SS)
   clock slew check pxd_tile: PASS    worst clock-network pin: 42.7 ps at clkbuf_0_clk/A (func SS)

.. list-table:: Top, 3,245 pins, worst pin of each class (ps)
   :header-rows: 1

   * - Class (pins)
     - SS
     - TT
     - FF
   * - ``clk`` port (1)
     - 25.6
     - 17.6
     - 13.7
   * - buffer inputs (667)
     - 52.5 ``clock_trunk_1_repeat_1_buffer/A``
     - 45.7
     - 43.1
   * - buffer outputs (667)
     - 36.1 ``clock_trunk_buffer/Y``
     - 24.6
     - 18.0
   * - clock gate inputs (12)
     - 12.2 ``g_core[3].u_egress/u_data_gate/u_icg/CLK``
     - 8.6
     - 6.8
   * - clock gate outputs (12)
     - 21.3 ``u_ring_east/u_payload_gate/u_icg/GCLK``
     - 14.6
     - 11.3
   * - register clock pins (1,878)
     - 26.0 ``g_core[0].u_egress/send[7]$_SDFF_PP0_/CLK``
     - 21.1
     - 19.5
   * - tile clock pins (8)
     - 33.9 ``u_tile_3/clk``
     - 23.0
     - 17.4

.. list-table:: Tile, 4,845 pins, worst pin of each class (ps)
   :header-rows: 1

   * - Class (pins)
     - SS
     - TT
     - FF
   * - ``clk`` port (1)
     - 38.5
     - 26.4
     - 19.9
   * - buffer inputs (765)
     - 42.7 ``clkbuf_0_clk/A``
     - 36.7
     - 35.3
   * - buffer outputs (765)
     - 37.8 ``clkbuf_2_3__f_u_warp_queue.g_entry[2].entry_clk/Y``
     - 27.2
     - 22.0
   * - clock gate inputs (40)
     - 22.9 ``u_warp_queue.u_output_gate.u_icg/CLK``
     - 17.8
     - 15.3
   * - clock gate outputs (40)
     - 28.1 ``u_row_input.u_input_gate.u_icg/GCLK``
     - 19.1
     - 14.6
   * - register clock pins (3,234)
     - 28.2 ``tile_rst_n$_DFF_P_/CLK``
     - 22.8
     - 20.6

The tree has no mux at either level, so that class is empty.
The top's census before and after each change, each tile pin's and spine group's insertion delay, the spread of arrivals and the clock power at each corner are in runs/clock_tree.rst (Release 1.1).

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0_1``
     - ``release_1_1`` (first run)
     - ``release_1_1_r3`` (release 1.1)
   * - setup, hold (sign-off)
     - +43.9 ps, +13.9 ps
     - +25.4 ps, +1.4 ps
     - +32.6 ps (``func`` at SS), +15.9 ps (``func`` at FF, ``depth_tag[45]`` into ``u_tile_5``)
   * - worst signal slew (limit 320 ps, 304 ps wanted)
     - 316.8 ps at SS (``place18634/A``)
     - 290.9 ps at SS
     - 286.6 ps at SS (``place18667/A``), 269.9 ps at TT, 272.7 ps at FF
   * - worst clock-network pin (limit 79 ps)
     - 158.6 ps at SS (``clock_trunk_0_buffer/A``), not checked then
     - 80.0 ps at SS (``clock_split_2518976/A``): FAIL
     - 52.5 ps at SS (``clock_trunk_1_repeat_1_buffer/A``), 45.7 ps at TT, 43.1 ps at FF: PASS
   * - worst register clock pin (limit 60 ps at TT)
     - 35.5 ps at TT
     - 20.9 ps at TT
     - 21.1 ps at TT
   * - clock skew, port skew (limit 50 ps)
     - 26.2 ps port skew
     - 56.9 ps, 36.5 ps
     - 28.5 ps, 14.3 ps (SS)
   * - mean arrival at the top's registers, SS, TT and FF
     - 462.7 ps, 350.3 ps, 285.8 ps
     - 522.4 ps, 395.5 ps
     - 470.4 ps, 349.1 ps, 278.5 ps
   * - flat timing, ``func``: setup at SS whole and across the boundary; hold whole and across the boundary
     - +35.0, +69.7 ps; +5.7, +9.4 ps
     - +25.4, +59.6 ps; +6.1 ps whole (``shift``), +8.0 ps in ``func``
     - +32.6, +48.4 ps; +8.0, +14.0 ps
   * - IR, VDD and VSS (limit 1.9%); at 1.25 times with the tile (limit 3%)
     - 1.018%, 0.955%; 1.665%, 1.599%
     - 1.068% (worst rail); 1.727%, 1.601%
     - 1.039%, 0.956%; 1.691%, 1.599%
   * - cell area, wire, power (clock)
     - 3,287.8 um2, 809,790 um, 101.097 mW
     - 3,311.6 um2, 101.304 mW (3.32 mW)
     - 3,272.4 um2, 794,980 um, 100.855 mW (3.28 mW)
   * - DRC, LVS
     - pass
     - pass
     - pass

Worst hold in flat timing is inside a tile, ``u_tile_0/u_warp_queue.entry[218]`` to ``entry[198]``'s scan input, +8.0 ps, the tile's own sign-off figure; ``shift`` at FF reads +10.9 ps.

Tile figures
------------

The tile's flow gave the same timing views, byte for byte, as run ``release_1_1``, and its sign-off the same figures: setup +33.1 ps, hold +8.0 ps (+5.7 ps in release 1.0.1), worst signal slew 268.4 ps at SS (``u_scatter.g_slot[1].u_gate.u_icg/SE``; 296.0 ps before the ECO, which repaired the 31 signal pins over 288 ps), register clock pins 22.8 ps at TT, worst clock-network pin 42.7 ps at SS, port skew 12.8 ps, 7.842 mW, IR 0.314% VDD and 0.259% VSS.

View check
----------

.. code-block:: text

   pxd_tile: 10224 figures compared, 0 beyond the tolerance and explained, 2816 order pairs checked; PASS
   pxd_top:  66348 figures compared, 12 beyond the tolerance and explained, 16536 order pairs checked; PASS
   largest differences, top: hold 0.00 ps, clock-to-output +0.11 ps at FF (warp_data[72]) and -0.15 ps at SS
   (warp_data[614]), clock-tree path 0.00 ps; the 12 explained are rst_n's setup

The top views' clock-tree path, earliest to latest register, rising and falling (ps):

.. list-table::
   :header-rows: 1

   * - View
     - Rising
     - Falling
     - Rising in release 1.0.1
   * - slow
     - 424.4 to 487.6
     - 451.3 to 523.9
     - 411.4 to 484.8
   * - typical
     - 320.0 to 366.6
     - 333.9 to 385.8
     - 315.9 to 373.2
   * - fast
     - 258.2 to 298.0
     - 266.2 to 309.0
     - 262.4 to 309.8

The tile's views are those of run ``release_1_1`` (the same bytes).

Release bars
------------

``signoff run --release`` ran at both levels on the run's results, each into a folder of its own:

.. code-block:: text

   pxd_tile, --release, 3 cores, 14:59 to 15:15
   FAIL  mutants      1 of 2 items passed, 956 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL pxd_tile (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   pxd_top, --release, 3 cores, 16:35 to 17:30
   FAIL  levels       0 of 1 items passed, 0 s
           fail pxd_tile: build/signoff/pxd_tile_release/report.json says FAIL
   SIGNOFF FAIL pxd_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels fail at release on the two pending rows and on nothing else of sign-off's, as a release admits no open row; every own check of the project's passed.
Release 1.1 is therefore not signed off; runs/open_items.rst gives both rows.

Not checked
-----------

The landing checks ran from a fresh clone with an empty home folder on commit e3d78a6, the run's commit (17 of 17 passed, with the view check's and the clock slew check's cases).
The commits that land this release add records, documents, runs/signoff.csv (written by the run's ``--record``) and the run's pictures, and change no file that a step of ``make signoff`` reads.
The hand-off was checked for presence and checksums by ``make handoff`` and its views by the view check; nothing else read it back.
Sign-off's electrical check applies no clock-path slew limit (a 'tool:' row at each level, runs/open_items.rst); the clock slew check is the only check of that limit.
The top's sign-off reads only each tile view's latest arrival, so its hold figures at the tiles' outputs are optimistic by up to 9.3 ps at FF; flat timing, which times those paths on the tile's netlist, reads +14.0 ps across the boundary.
The views' transition tables and input capacitances are not compared (runs/view_check.rst).

Earlier runs
------------

First run, ``release_1_1``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``release_1_1`` is ``make signoff SIGNOFF_ARGS=--record RUN_NAME=release_1_1``, started at 02:26 in a fresh clone of commit 45a0f22 with an empty build folder, followed by ``signoff run --release`` at both levels on its results.
The run took longer than release 1.0.1 because the top trial of runs/clock_tree.rst and the landing checks shared the machine with it for its first two hours. It is the first run with every clock-network pin held to the 79 ps clock-path limit and checked by ``make clock-slew-check`` (doc/constraints.rst, Transition limits).
The check fails at the top on one pin, ``clock_split_2518976/A`` under the data gate of egress 1, at 80.0 ps against 79 ps at SS (runs/clock_tree.rst), so the run was not released, and release 1.0.1 stayed the hand-off until this release.

Changes from release 1.0.1
^^^^^^^^^^^^^^^^^^^^^^^^^^

- Both SDCs set ``set_max_transition -clock_path 79 [get_clocks clk]`` (60 ps at TT times 1.323, the smallest SS/TT ratio of the trees' cells).
- ``make clock-slew-check`` (scripts/clock_slew_check.sh) reads every clock-network pin of both levels at SS, TT and FF in ``func`` and ``shift`` and writes the top's tree report; it is step 21 of ``make signoff`` (22 steps), and its cases are in the landing checks.
- The top's trunk is repeated so that no trunk net drives more than 45 um to a node, and leaf-tree nets driving more than eight buffers are split in fours (runs/clock_tree.rst).
- The top's flow reads each tile view's earliest-arrival twin for hold after the tree, after global routing and in the ECO.
- Both ECOs repair signal slew to 288 ps and run when a signal pin is over it; the tile's ECO holds non-default-rule nets during detailed routing.
- The RTL is unchanged.

The top's final layout is runs/layout_top_release_1_1.png (``make pictures``, scripts/layout_picture.tcl).

Steps
^^^^^

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - tile, synthesis to views
     - 02:26 to 03:25
     - through the final report the same database as release 1.0.1; the ECO (below) repaired 31 signal pins over 288 ps and routed 28 nets again
   * - tile, whole sign-off, ``--record``
     - 03:25 to 03:40
     - SIGNOFF OPEN, 25 passed, open only on mutants (23 of 30)
   * - tile, floorplan check, scan shift, four-state check, virus against workload
     - 03:40 to 03:50
     - pass; 4 chains, 3,498 bits; 7.842 against 7.313 mW (1.072)
   * - top, synthesis to global routing
     - 03:25 to 04:23
     - after the tree: 8 leaf-tree nets split behind 32 buffers, 200 chain buffers in two passes (tiles' mean 459.1 ps at SS), 3,457 hold buffers (3,302 in release 1.0.1), setup +33.1 ps, hold +20.0 ps; after global routing setup -0.3 ps, hold +20.0 ps, no overflow after 5 extra iterations
   * - top, detailed routing
     - 04:23 to 05:36, 1 h 13 min at 12 threads, 28.0 GB peak (the landing checks ran beside it until 04:38)
     - 0 violations after 9 iterations (19,921, 6,320, 5,659, 442, 47, 9, 6, 6, 0)
   * - top, final report, ECO, views
     - to 06:21
     - the routed top read setup -11.2 ps on the flow's constraints, hold +1.0 ps with the tiles' earliest arrivals, and 29 signal pins over 288 ps (worst 315.8 ps); the ECO inserted 39 buffers in 21 nets for slew and 20 for timing, resized 128 cells and cloned 17, routed 121 nets again with 76 non-default-rule nets held, and read setup +25.4 ps, hold +1.0 ps and one signal pin over 288 ps (290.9 ps) on a new extraction, in 26.1 min
   * - per-instance tile IR under the virus, then under the workload
     - 06:21 to 07:07
     - pass on all eight; worst 0.314% VDD and 0.259% VSS under the virus, 0.300% VDD and 0.324% VSS in the scatter under the workload
   * - top, whole sign-off, ``--record``
     - 06:21 to 07:00
     - SIGNOFF OPEN, 27 passed, open only on ``levels``
   * - top, floorplan check, IR sources, SLVT share
     - 07:00 to 07:07
     - pass; SLVT 11.2% (tile) and 22.3% (top)
   * - top, scan shift, flat timing, virus against workload
     - 07:07 to 07:33
     - all pass; 36 chains, 32,838 bits; flat ``func`` at SS +25.4 ps whole, +59.6 ps across the tile boundary, +35.8 ps inside the tiles; hold +6.1 ps whole (``shift`` at FF, ``credit_return[6]``), +8.0 ps in ``func`` at FF; 101.304 against 94.061 mW (1.077)
   * - IR budget, pictures, per-tile power
     - 07:33
     - pass; 1.727% VDD and 1.601% VSS at 1.25 times the virus current against 3% (top 1.068% and 0.956%)
   * - view check
     - 07:33 to 07:35
     - PASS at both levels
   * - clock slew check
     - 07:35 to 07:36
     - FAIL at the top on one pin (``clock_split_2518976/A``, 80.0 ps against 79 ps at SS, in both modes); PASS at the tile
   * - hand-off
     - 07:36 to 07:41
     - 47 files, each with its SHA-256 in MANIFEST (written, not handed over)

``make signoff`` ended at 07:41, 5 h 15 min after it started, with 19 of its 22 steps passed (``signoff: 22 steps, 3 failed``): the two whole sign-offs and the clock slew check.
The whole sign-offs, which the script passes only on SIGNOFF PASS, said:

.. code-block:: text

   SIGNOFF OPEN pxd_tile (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pxd_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Top figures
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0_1``
     - ``release_1_1``
   * - setup, hold (sign-off)
     - +43.9 ps, +13.9 ps
     - +25.4 ps (``func`` at SS), +1.4 ps (``func`` at FF)
   * - worst signal slew (limit 320 ps, 304 ps wanted)
     - 316.8 ps at SS (``place18634/A``)
     - 290.9 ps at SS (``place17877/A``), 264.3 ps at TT, 258.2 ps at FF
   * - worst clock-network pin (limit 79 ps)
     - 158.6 ps at SS (``clock_trunk_0_buffer/A``), not checked then
     - 80.0 ps at SS (``clock_split_2518976/A``), 74.4 ps at TT, 72.7 ps at FF: FAIL
   * - worst register clock pin (limit 60 ps at TT)
     - 35.5 ps at TT
     - 20.9 ps at TT
   * - clock skew, port skew (limit 50 ps)
     - 26.2 ps port skew
     - 56.9 ps, 36.5 ps port skew
   * - mean arrival at the top's registers, SS and TT
     - 462.7 ps, 350.3 ps
     - 522.4 ps, 395.5 ps
   * - IR (top's own), cell area, power
     - 1.018% VDD, 3,287.8 um2, 101.097 mW
     - 1.068% (worst rail), 3,311.6 um2, 101.304 mW (clock 3.32 mW)

Tile figures
^^^^^^^^^^^^

The tile's flow through its final report gave the same database as release 1.0.1.
Its ECO then found 31 signal pins over 288 ps on the flow's constraints (worst ``_21898_/A``, 308.6 ps there and 296.0 ps in sign-off's ``func``), repaired them and the hold, routed 28 nets again with 86 non-default-rule nets held, and ended with 0 violations.
Sign-off: setup +33.1 ps, hold +8.0 ps (+5.7 ps in release 1.0.1), worst signal slew 268.4 ps at SS (``u_scatter.g_slot[1].u_gate.u_icg/SE``; 296.0 ps before), register clock pins 22.8 ps at TT, worst clock-network pin 42.7 ps at SS (``clkbuf_0_clk/A``), 7.842 mW.

Release bars
^^^^^^^^^^^^

``signoff run --release`` ran at both levels on the run's results, each into a folder of its own:

.. code-block:: text

   pxd_tile, --release, 3 cores, 03:44 to 04:07
   FAIL  mutants      1 of 2 items passed, 1367 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL pxd_tile (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   pxd_top, --release, 3 cores, 06:22 to 07:51
   FAIL  levels       0 of 1 items passed, 0 s
           fail pxd_tile: build/signoff/pxd_tile_release/report.json says FAIL
   SIGNOFF FAIL pxd_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels fail at release on the two pending rows and on nothing else of sign-off's.
Neither whole sign-off reads the clock slew check, which is the project's own; the candidate failed it, and that kept it from release, besides the two pending rows.

Not checked
^^^^^^^^^^^

The landing checks ran from a fresh clone with an empty home folder on commit 45a0f22, the run's commit (17 of 17 passed, with the clock slew check's cases); the later commits add records, documents and scripts/clock_tree_table.py (which makes the record's tables and which no check runs), and move the ECOs' slew-margin procedure, unchanged, into flow/common/signal_slew.tcl; the landing checks were not run again on them, and a build from them would run both ECOs again, since their inputs' content changed.
The candidate's hand-off (build/handoff) was written but not handed over.
``make clock-slew-check`` was also run by hand on the run's results as soon as the top's sign-off had written its extraction (the same figures, runs/clock_tree.rst).
Sign-off's own max_slew item did not report the clock pin because its timer applies no ``set_max_transition -clock_path`` limit; this was found afterwards and is a 'tool:' row in signoff/pending since commit 048bb80 (runs/open_items.rst).

Second run, ``release_1_1_r2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``release_1_1_r2``, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 048bb80 with an empty build folder, started at 08:39 on 27 December with a rule of twice the width and spacing on the top tree's upper nets.
Its tile was the same as in the run above (SIGNOFF OPEN, 25 passed, open on mutants; ``--release`` FAIL on mutants only, 26 passed, 09:48 to 10:08), and its timing views were the same byte for byte.
The top's detailed routing, started at 10:18, still had 165 rectangle-only violations on M4 and M5 after its twelfth iteration, because 0.048 um is not among the widths that the kit's width tables allow, and the run was stopped at 11:44 before its sign-offs (runs/clock_tree.rst).
Commit a027482 routes those nets on M6 and M7 instead; a trial of the top with it routed clean with every clock-network pin within 52.5 ps at SS, and run ``release_1_1_r3`` above was made on it.
