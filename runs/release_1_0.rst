Release 1.0
===========

Run ``release_1_0`` is ``make signoff SIGNOFF_ARGS=--record RUN_NAME=release_1_0``, started at 12:45 in a fresh clone of commit 5b3dd5b with an empty build folder, followed by ``signoff run --release`` at both levels on its results.
It is also the closing run of runs/closure.rst.

Commits after 5b3dd5b change the tile's proofs (formal/), the landing checks and .ci/run, the Makefile's help text, documents and records, and the text of the tile's pending row.
No step of ``make signoff`` reads the proofs or the landing checks, and sign-off reads a pending row's key, which is unchanged, and prints its text, so the figures here stand for the landing commit as well.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - tile, synthesis to views
     - 12:45 to 13:27
     - detailed routing in 25 min at 8 threads, 0 violations after 5 iterations; the ECO read setup +33.1 ps, hold +5.7 ps and had nothing to repair
   * - tile, whole sign-off, ``--record``
     - 13:27 to 13:39
     - SIGNOFF OPEN, 25 passed, open only on mutants (23 of 30); the outline goal passes at 4,548.2 um2
   * - tile, floorplan check, scan shift, four-state check, virus against workload
     - 13:39 to 13:46
     - pass; 51.5% utilization; 4 chains of 808 and 809 flops, 3,498 bits; 7.841 against 7.312 mW (1.072)
   * - top, synthesis to global routing
     - 13:27 to 14:10
     - the same figures as ``top_clock_pins``: 2 single-register branches, 12 gate buffers beside their gates, setup +2.3 ps and hold +20.0 ps after global routing
   * - top, detailed routing
     - 48 min at 12 threads, 7.1 CPU hours, 26.8 GB peak
     - 0 violations after 9 iterations (19,178, 6,495, 5,491, 506, 54, 15, 5, 5, 0)
   * - top, final report, ECO, views
     - to 15:09
     - the ECO read setup +17.3 ps, hold +9.3 ps, no slew and no capacitance violation on its own extraction, and had nothing to repair (``FLW-0432``)
   * - per-instance tile IR under the virus, then under the workload
     - 15:09 to 15:45
     - pass on all eight; worst 0.314% VDD and 0.259% VSS under the virus, 0.300% VDD and 0.324% VSS in the scatter under the workload, which binds there in every instance
   * - top, whole sign-off, ``--record``
     - 15:09 to 15:39
     - SIGNOFF OPEN, 27 passed, open only on ``levels``
   * - top, floorplan check, IR sources, SLVT share, scan shift, flat timing, virus against workload
     - 15:39 to 16:02
     - all pass; SLVT 11.2% (tile) and 22.2% (top); 36 chains, 32,838 bits; flat ``func`` at SS +35.0 ps, hold +5.7 ps; 101.247 against 93.968 mW (1.077)
   * - IR budget, pictures, per-tile power, hand-off views
     - 16:02 to 16:05
     - pass; 1.657% VDD and 1.607% VSS at 1.25 times the virus current against 3%; the hand-off's MANIFEST lists every file with its SHA-256

``make signoff`` ended with 18 of its 20 steps passed.
The two others are the whole sign-offs, which the script passes only on SIGNOFF PASS:

.. code-block:: text

   SIGNOFF OPEN pxd_tile (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pxd_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 20 steps, 2 failed

LOCK is not applicable in the clone, which has no lock folder beside it; ``signoff run --only lock`` passes at both levels in the project.

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full_signoff_margin`` / ``top_eco_copy``
     - ``release_1_0``
   * - setup, hold
     - +36.7 ps, +16.3 ps
     - +39.9 ps, +10.8 ps (``func`` at FF)
   * - worst signal slew (limit 320 ps)
     - 307.2 ps at SS
     - 314.9 ps at SS, 302.2 ps at TT, 309.1 ps at FF
   * - worst clock pin (limit 60 ps at TT)
     - 68.7 ps at TT
     - 23.2 ps at TT, 34.0 ps at SS, 18.3 ps at FF, in both modes
   * - port skew (limit 50 ps)
     - passed
     - 29.3 ps
   * - IR, VDD and VSS (limit 1.9%)
     - 1.018%, 0.965%
     - 1.012%, 0.962%
   * - DRC, LVS
     - pass in ``top_eco_copy``
     - pass, 0 deck violations
   * - cell area, power
     - 3,290.8 um2, 101.150 mW
     - 3,306.5 um2, 101.247 mW

The worst clock pin figures are the largest slews of the register and tile clock pins in sign-off's timing report at each corner.

Release bars
------------

``signoff run --release`` ran at both levels on the run's results, each into a folder of its own (3 and 6 cores):

.. code-block:: text

   pxd_tile, --release, 15:25 to 15:44
   FAIL  mutants      1 of 2 items passed, 1170 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL pxd_tile (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   pxd_top, --release, 15:45 to 16:20
   FAIL  levels       0 of 1 items passed, 0 s
           fail pxd_tile: build/signoff/pxd_tile_release/report.json says FAIL
   SIGNOFF FAIL pxd_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels fail at release on the two pending rows and on nothing else, as a release admits no open row.
Release 1.0 is therefore not signed off; runs/open_items.rst gives both rows.

Not checked
-----------

The landing checks ran on commit 84aec77 (15 of 15 passed, with the proofs) and not on the landing commit, which adds records and documents only.
The hand-off was checked for presence and checksums by ``make handoff``, not read back by another tool, apart from the SDC files, which its own script writes from the final databases.
