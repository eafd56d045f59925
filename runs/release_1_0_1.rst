Release 1.0.1
=============

Run ``release_1_0_1`` is ``make signoff SIGNOFF_ARGS=--record RUN_NAME=release_1_0_1``, started at 20:35 in a fresh clone of commit eb4fd5a with an empty build folder, followed by ``signoff run --release`` at both levels on its results.
It ended at 00:36, 4 h 0 min, slower than release 1.0 because the landing checks and the tile's release run shared the machine with it for part of the time.

Commits after eb4fd5a change documents and records, and the wording of the one reason in runs/view_check_explained.csv, which the view check matches by pin and prints.
No step of ``make signoff`` reads anything else that they change, so the figures here stand for the landing commit as well.

Changes from release 1.0
------------------------

- Timing views (runs/view_check.rst): the clock-tree path includes a tile's own tree, each clock-to-output table is timed on the netlist with the pin's own wire, each corner has an earliest-arrival twin (``NAME_min.lib``), every input has a 320 ps ``max_transition`` at both levels, and every output a ``max_capacitance``. The top reads the tile's twins for its own views.
- ``make view-check`` compares every view with its level's own timing. It is a step of ``make signoff`` (21 steps) and runs before the hand-off, and its own cases are in the landing checks (``make view-check-tests``).
- The hand-off adds the six ``_min.lib`` views and the check's report and table for each level (47 files and MANIFEST).
- The RTL and every flow script are unchanged. The tile was built again to the same netlist and the same DEF (equal MD5 to release 1.0). The top reads the tile's slow and fast views in its flow, whose clock-to-output tables and load limits changed, so its placement, tree and repairs differ from release 1.0 (below).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - tile, synthesis to views
     - 20:35 to 21:18
     - the same netlist and DEF as release 1.0; setup +33.1 ps, hold +5.7 ps
   * - tile, whole sign-off, ``--record``
     - 21:18 to 21:30
     - SIGNOFF OPEN, 25 passed, open only on mutants (23 of 30)
   * - tile, floorplan check, scan shift, four-state check, virus against workload
     - 21:30 to 21:37
     - pass; 4 chains, 3,498 bits; 7.841 against 7.312 mW (1.072)
   * - top, synthesis to global routing
     - 21:18 to 21:57
     - after the tree setup +75.0 ps and hold +20.0 ps with 3,302 hold buffers (release 1.0: +13.6 ps, 3,406); after global routing setup +7.9 ps, hold +20.0 ps, no overflow
   * - top, detailed routing
     - 21:57 to 22:48, 51 min at 12 threads, 26.2 GB peak
     - 0 violations after 8 iterations (19,506, 6,472, 5,543, 548, 46, 9, 9, 0)
   * - top, final report, ECO, views
     - to 23:30
     - the routed top read setup -17.9 ps on the flow's constraints (``scan_enable`` to the data clock gate of egress 0, a path that sign-off holds by case analysis) and 3 slew violations (worst 327.7 ps); the ECO inserted 22 buffers, resized 69 cells and cloned 6, routed 42 nets again with the 44 tree nets held, and read setup +43.9 ps, hold +9.3 ps, no slew and no capacitance violation on a new extraction, in 19.6 min
   * - per-instance tile IR under the virus, then under the workload
     - 23:30 to 00:08
     - pass on all eight; worst 0.314% VDD and 0.259% VSS under the virus, 0.300% VDD and 0.324% VSS in the scatter under the workload
   * - top, whole sign-off, ``--record``
     - 23:30 to 23:59
     - SIGNOFF OPEN, 27 passed, open only on ``levels``
   * - top, floorplan check, IR sources, SLVT share, scan shift, flat timing, virus against workload
     - 23:59 to 00:29
     - all pass; SLVT 11.2% (tile) and 22.4% (top); 36 chains, 32,838 bits; flat ``func`` at SS +35.0 ps whole and +69.7 ps across the tile boundary, hold +5.7 ps whole and +9.4 ps across the boundary; 101.097 against 93.880 mW (1.077)
   * - IR budget, pictures, per-tile power
     - 00:29
     - pass; 1.665% VDD and 1.599% VSS at 1.25 times the virus current against 3%
   * - view check
     - 00:29 to 00:32
     - PASS at both levels (below)
   * - hand-off
     - 00:32 to 00:36
     - 47 files, each with its SHA-256 in MANIFEST

``make signoff`` ended with 19 of its 21 steps passed.
The two others are the whole sign-offs, which the script passes only on SIGNOFF PASS:

.. code-block:: text

   SIGNOFF OPEN pxd_tile (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pxd_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 21 steps, 2 failed

The top's ``levels`` item read the tile's ``--release`` report (``build/signoff/pxd_tile_release/report.json says FAIL``), which was written before the top's sign-off ran, where release 1.0's read the tile's whole run (OPEN); the row and the verdict are the same.
LOCK is not applicable in the clone, which has no lock folder beside it.

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``release_1_0_1``
   * - setup, hold
     - +39.9 ps, +10.8 ps
     - +43.9 ps (``func`` at SS), +13.9 ps (``func`` at FF)
   * - worst signal slew (limit 320 ps)
     - 314.9 ps at SS
     - 316.8 ps at SS, 300.9 ps at TT, 293.1 ps at FF (``place18634/A``)
   * - worst register clock pin (limit 60 ps at TT)
     - 20.8 ps at TT
     - 35.5 ps at TT (``g_core[4].u_egress/send_late[0]``)
   * - port skew (limit 50 ps)
     - 29.3 ps
     - 26.2 ps
   * - IR, VDD and VSS (limit 1.9%)
     - 1.012%, 0.962%
     - 1.018%, 0.955%
   * - DRC, LVS
     - pass
     - pass
   * - cell area, power
     - 3,306.5 um2, 101.247 mW
     - 3,287.8 um2, 101.097 mW

View check
----------

.. code-block:: text

   pxd_tile: 10224 figures compared, 0 beyond the tolerance and explained, 2816 order pairs checked; PASS
   pxd_top:  66348 figures compared, 12 beyond the tolerance and explained, 16536 order pairs checked; PASS
   largest differences, top: setup and hold 0.00 ps (rst_n explained), clock-to-output +0.10 ps at FF
   (scan_out[14]) and -0.15 ps at SS (warp_data[905]), clock-tree path 0.00 ps

The top views' clock-tree path, earliest to latest register, rising and falling (ps):

.. list-table::
   :header-rows: 1

   * - View
     - Rising
     - Falling
   * - slow
     - 411.4 to 484.8
     - 438.0 to 515.8
   * - typical
     - 315.9 to 373.2
     - 334.8 to 397.4
   * - fast
     - 262.4 to 309.8
     - 276.7 to 330.7

The tile's views are those of runs/view_check.rst, from the same databases.

Release bars
------------

``signoff run --release`` ran at both levels on the run's results, each into a folder of its own:

.. code-block:: text

   pxd_tile, --release, 3 cores, 21:23 to 21:42
   FAIL  mutants      1 of 2 items passed, 1138 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL pxd_tile (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   pxd_top, --release, 4 cores, 00:05 to 01:04
   FAIL  levels       0 of 1 items passed, 0 s
           fail pxd_tile: build/signoff/pxd_tile_release/report.json says FAIL
   SIGNOFF FAIL pxd_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels fail at release on the two pending rows and on nothing else, as a release admits no open row.
Release 1.0.1 is therefore not signed off; runs/open_items.rst gives both rows.

Not checked
-----------

The landing checks ran from a fresh clone with an empty home folder on commit eb4fd5a, the release commit (16 of 16 passed, with the view check's cases), and on af23bf0, which adds the records and documents (16 of 16 passed); the landing commit adds only this record to af23bf0.
The hand-off was checked for presence and checksums by ``make handoff`` and its views by the view check; nothing else read it back.
The views' transition tables and input capacitances are not compared, and the top's flow and sign-off read only the tile's latest-arrival views (runs/view_check.rst).
