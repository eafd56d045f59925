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
     - TILE_SETUP
     -
   * - Hold
     - +5.7 ps
     - TILE_HOLD
     -
   * - Signal slew, capacitance, fanout
     - none over (fanout has no limit)
     - TILE_ELEC
     -
   * - Clock slew, port skew
     - pass
     - TILE_CLOCKS
     -
   * - DRC, antennas, LVS
     - pass, no antenna rules in the kit, pass
     - TILE_DRC
     -
   * - Power grid, IR
     - pass; 0.314% VDD, 0.259% VSS
     - TILE_IR
     - The tile's IR under the sustained workload was added (run ``tile_workload_ir``, runs/virus_ir_budget.rst): its drop in the scatter exceeds the virus's, 0.324% VSS.
   * - Bench, coverage
     - pass
     - TILE_BENCH
     - The bench's lower idle bound is now held at its limit (tb/pxd_tile_tb.sv, runs/mutants.rst).
   * - Mutants
     - 23 of 30 (bar 26), pending
     - TILE_MUTANTS
     - Third attempt (runs/mutants.rst): the facts behind the seven survivors are assertions on the RTL (``make proofs``); TILE_PROOF
   * - Outline goal
     - not judged (no goal)
     - TILE_GOAL
     - The locked limits gained the outline as a goal.
   * - Own checks
     - all pass
     - TILE_OWN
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
     - TOP_SETUP
     -
   * - Hold
     - +16.3 ps
     - TOP_HOLD
     - TOP_HOLD_NOTE
   * - Signal slew
     - none over 320 ps (worst 307.2 ps at SS)
     - TOP_SLEW
     -
   * - Clock slew
     - one pin over 60 ps at TT: 68.7 ps at ``g_core[6].u_egress/warp_valid``
     - TOP_CLOCK
     - The pin placer put ``warp_valid`` and ``warp_last`` anywhere above their egress, and four ``warp_valid`` registers sat 30 to 35 um from the rest of their group; they are now placed beside ``credit_return``, over the group, a register still apart gets a branch of its own, and each gate's branch buffer is put back beside its gate after the tree (runs/top_clock_pins.rst).
   * - Capacitance, fanout
     - none over (fanout has no limit)
     - TOP_CAP
     -
   * - DRC, antennas, LVS
     - fail in ``full_signoff_margin`` on the ECO's database write, pass in ``top_eco_copy``; no antenna rules
     - TOP_DRC
     - The ECO copies the routed database when it has nothing to repair (bd16697), and no longer extracts in the session that routes (runs/top_eco_incremental.rst).
   * - Power grid, IR
     - pass; 1.018% VDD, 0.965% VSS
     - TOP_IR
     -
   * - Bench, coverage, mutants
     - pass
     - TOP_BENCH
     -
   * - Levels
     - open: the tile is OPEN
     - TOP_LEVELS
     - Follows the tile's mutants.
   * - Outline goal
     - pass (no goal on the area)
     - TOP_GOAL
     - The locked limits gained the outline as a goal.
   * - Own checks
     - all pass
     - TOP_OWN
     -

Flat timing
-----------

Every fix was also read in flat timing across both levels (scripts/flat_timing.tcl in ``make signoff``), whose worst hold was +5.7 ps inside ``u_tile_5``, ``func`` at FF, in ``full_signoff_margin``.

FLAT_TIMING

What is still open
------------------

OPEN_ROWS
