Closure from full_signoff_margin to release_1_0
===============================================

Run ``full_signoff_margin`` (commit 1e5a5ab, with the top's ECO rerun as ``top_eco_copy`` on commit bd16697) was the first ``make signoff`` from a clean checkout in which every own check passed.
Run ``release_1_0`` (commit 5b3dd5b) is the closing run, again ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder.
The tables give each class of violation at each level in both runs, and the cause and fix of every class that moved.
Figures are sign-off's unless a script is named.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Class
     - ``full_signoff_margin``
     - ``release_1_0``
     - Cause and fix
   * - Setup
     - +33.1 ps
     - +33.1 ps
     -
   * - Hold
     - +5.7 ps
     - +5.7 ps
     -
   * - Signal slew, capacitance, fanout
     - none over (fanout has no limit)
     - none over
     -
   * - Clock slew, port skew
     - pass
     - pass
     -
   * - DRC, antennas, LVS
     - pass, no antenna rules in the kit, pass
     - pass, no antenna rules in the kit, pass
     -
   * - Power grid, IR
     - pass; 0.314% VDD, 0.259% VSS
     - pass; 0.314% VDD, 0.259% VSS under the virus; 0.300% VDD and 0.324% VSS in the scatter under the workload
     - The tile's IR under the sustained workload was added (run ``tile_workload_ir``, runs/virus_ir_budget.rst): its drop in the scatter exceeds the virus's, 0.324% VSS.
   * - Bench, coverage
     - pass
     - pass (15 runs), coverage pass
     - The bench's lower idle bound is now held at its limit (tb/pxd_tile_tb.sv, runs/mutants.rst).
   * - Mutants
     - 23 of 30 (bar 26), pending
     - 23 of 30 (bar 26), pending
     - Third attempt (runs/mutants.rst): the facts behind the seven survivors are assertions on the RTL (``make proofs``); they are proved for every state reached from reset, and no port sequence that shows a survivor was found, so the row stays.
   * - Outline goal
     - not judged (no goal)
     - pass (4,548.2 um2, at most 4,548.3)
     - The locked limits gained the outline as a goal.
   * - Own checks
     - all pass
     - all pass
     -

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Class
     - ``full_signoff_margin`` / ``top_eco_copy``
     - ``release_1_0``
     - Cause and fix
   * - Setup
     - +36.7 ps
     - +39.9 ps
     -
   * - Hold
     - +16.3 ps
     - +10.8 ps (``func`` at FF)
     - The tree changed (single-register branches, gate buffers beside their gates), and the worst hold path moved with it; the figure already includes the 8 ps uncertainty.
   * - Signal slew
     - none over 320 ps (worst 307.2 ps at SS)
     - none over 320 ps (worst 314.9 ps at SS)
     -
   * - Clock slew
     - one pin over 60 ps at TT: 68.7 ps at ``g_core[6].u_egress/warp_valid``
     - none over; worst clock pin 23.2 ps at TT (``u_tile_6/clk``), port skew 29.3 ps
     - The pin placer put ``warp_valid`` and ``warp_last`` anywhere above their egress, and four ``warp_valid`` registers sat 30 to 35 um from the rest of their group; they are now placed beside ``credit_return``, over the group, a register still apart gets a branch of its own, and each gate's branch buffer is put back beside its gate after the tree (runs/top_clock_pins.rst).
   * - Capacitance, fanout
     - none over (fanout has no limit)
     - none over
     -
   * - DRC, antennas, LVS
     - fail in ``full_signoff_margin`` on the ECO's database write, pass in ``top_eco_copy``; no antenna rules
     - pass (0 deck violations), no antenna rules, pass
     - The ECO copies the routed database when it has nothing to repair (bd16697), and no longer extracts in the session that routes (runs/top_eco_incremental.rst).
   * - Power grid, IR
     - pass; 1.018% VDD, 0.965% VSS
     - pass; 1.012% VDD, 0.962% VSS
     -
   * - Bench, coverage, mutants
     - pass
     - pass
     -
   * - Levels
     - open: the tile is OPEN
     - open: the tile is OPEN
     - Follows the tile's mutants.
   * - Outline goal
     - pass (no goal on the area)
     - pass (70,222 um2, at most 70,222.0)
     - The locked limits gained the outline as a goal.
   * - Own checks
     - all pass
     - all pass
     -

Flat timing
-----------

Every fix was also read in flat timing across both levels (scripts/flat_timing.tcl in ``make signoff``), whose worst hold was +5.7 ps inside ``u_tile_5``, ``func`` at FF, in ``full_signoff_margin``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full_signoff_margin``
     - ``release_1_0``
   * - setup, ``func`` at SS, whole
     - +35.0 ps
     - +35.0 ps
   * - setup, ``func`` at SS, across the tile boundary
     - +60.6 ps
     - +69.3 ps
   * - setup, ``func`` at SS, inside the tiles
     - +35.8 ps
     - +35.8 ps
   * - hold, worst over both modes and corners
     - +5.7 ps, inside ``u_tile_5``, ``func`` at FF
     - +5.7 ps, inside ``u_tile_4``, ``func`` at FF
   * - hold across the tile boundary, ``func`` at FF
     - not read
     - +9.6 ps (``depth_valid[3]`` to ``u_tile_3``)

The worst hold did not fall; it is the same tile path, which the top's changes cannot reach, reported on another of the eight identical instances.

What is still open
------------------

Two rows stand in signoff/pending after ``release_1_0``: the tile's mutants (23 of 30 caught against 26), whose survivors rest on facts that ``make proofs`` now proves on the RTL, and the top's ``levels``, which follows the tile's OPEN verdict.
The account of each, and of the known weaknesses without a row, is in runs/open_items.rst.
