make signoff from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` (scripts/full_signoff.sh) was started on an empty build folder, on a new machine, from commit 9ad50d8 with the tile bench added during the run (commit 1f9a1e6, before the tile's sign-off started).
The tile's flow runs on 8 threads and the top's on 8, with the tile's sign-off (6 cores) and own checks beside the top's layout.

Tile
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - synthesis to global routing
     - 20:40 to 20:54
     -
   * - detailed routing
     - 58 min
     - 0 violations after 7 iterations (5,964, 841, 669, 35, 1, 1, 0)
   * - ECO (flow/pxd_tile/eco.tcl)
     - 36 min
     - routed: setup +12.5 ps, hold +6.9 ps, 26 slew violations; repaired: hold +8.1 ps, 0 slew violations, 14 nets routed again, 0 violations
   * - views (LEF, slow, fast, typical, one session each)
     - 22:37 to 22:38
     -
   * - whole sign-off, ``--record``
     - 17 min
     - OPEN, 25 passed, open only on mutants (23 of 30); the 19 recorded figures equal runs/signoff.csv, so the file did not change
   * - floorplan check, scan shift, four-state check
     - 1 min
     - pass; 51.4% utilization, 440 of 1,320 M6 tracks in 11 bands; 4 chains of 808 and 809 flops, 3,498 bits
   * - virus against workload
     - 9 min
     - pass, 7.348 against 7.337 mW
   * - virus IR of each tile instance
     - 25 min
     - pass, worst 0.429% VDD (u_tile_1), 0.373% VSS

.. code-block:: text

   SIGNOFF OPEN pxd_tile (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared

A rebuild from committed files on another machine thus gave the tile's recorded setup (+12.374 ps), hold (+7.204 ps), power (7.3484 mW) and wire length (88,086 um) exactly.
Detailed routing takes an hour for 14,000 cells, most of it in the first iteration (19 minutes, 2 hours of CPU); the cause was not looked into.

Top
---

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - synthesis to clock tree
     - 22:38 to 22:59
     -
   * - global routing and repair
     - 57 min
     - no overflow; setup -12.7 ps, hold -28.8 ps on 5 endpoints (the same as ``top_rebuild``)
   * - detailed routing
     - 2 h 11 min, 26.6 GB peak
     - 0 violations after 9 iterations (27,087, 9,148, 7,561, 787, 130, 14, 2, 2, 0), the same counts as ``top_rebuild``, which took 66 minutes on the machine before
   * - final report and GDS
     - 02:11 to 02:18
     -
   * - ECO
     - stopped
     - stopped at 02:27 in its first step, because its routing could not end within the working session

The routed database was copied at 02:18, and its whole sign-off and own checks were run beside the ECO (run ``top_pre_eco``, below).
The end-to-end run therefore stops short of the top's ECO, views and sign-off, and ``make signoff`` has not yet passed from start to end.
The first step of the ECO stage also repeats the final report that the previous stage has just made (about 10 minutes); that was not changed.

Continued from the same build
-----------------------------

The next working session found the build folder intact and ran the remaining stages from it, with the committed files of that session (runs/top_eco.rst):
``make top-eco`` (1 h 50 min, now routing every net again at 12 threads and no longer repeating the final report), ``make top-abstract``, the tile's whole sign-off on the new virus (run ``tile_virus_rows``), the top's whole sign-off (run ``top_eco_signoff``), flat timing, scan shift, the floorplan and SLVT checks, the per-instance IR, the top's power comparison and ``make handoff``.
Every stage has thus run from committed files, but not as one ``make signoff``; on this machine the whole chain takes about 9 hours, more than one working session.
