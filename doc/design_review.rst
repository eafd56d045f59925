Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working from the requirements and the plan alone.
Findings R1 to R10 come from that review.
Findings S1 to S5 come from a second reading of the plan, T1 was found while the specification was written, and P1 in the first power comparison.
Findings F1 to F5 come from a review of the change to a 48 um spine, made from the requirements, the plan and the run records alone, before the top was rebuilt on it.
Each row gives the failing case, its severity, the fix taken into the specification (doc/interface.rst and doc/plan.rst), and the test or run that covers it.
A bench run is named by its plusargs in designs/pxd_top.json.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A beat transport register and fixed two-cycle grant slots put the flush-and-complete row at edge 10 or 11, over the 10-cycle bound.
     - high
     - One-cycle beat path through the 8:1 select. Grants on any edge once the tile and the core have had their two cycles. 7 edges isolated, 9 for the flush case.
     - ``test=latency`` (prints ``warp_latency_cycles``, checks 7 and 9 exactly)
   * - R2
     - An entry held until beat 1 left could not carry one warp every two cycles at depths 2 and 3.
     - high
     - Beat 1 goes to a hold register at the grant, so the entry frees one edge after the grant arrives. Skid register behind the row register.
     - ``test=workload`` (``quads_per_cycle`` at least 32), and the depth 2 trial recorded in runs/
   * - R3
     - A screen tile whose end row adds no quad had no warp to carry its end mark.
     - high
     - End-only warp: every slot empty, tag A and end A set, with a queue entry and a credit.
     - ``test=cases`` (end row at carry 0, empty screen tile)
   * - R4
     - A row that flushes and completes needs two cycles, and the registered ready had already admitted the next row.
     - high
     - One-row skid register. ``depth_ready`` falls only while the skid register is in use.
     - ``test=cases`` (back-to-back rows after a flush-and-complete row), ``test=random``
   * - R5
     - Credits returned in the first cycles after reset were lost, leaving a core's count short for good.
     - medium
     - Credits count from edge 5 after ``rst_n`` rises, covering a late synchronizer first stage and the reset stage.
     - ``test=reset`` (a credit at edge 5 counts, one in reset is ignored)
   * - R6
     - Clearing ``link_enable`` while a queue head waited for that core blocked the tile for good.
     - high
     - A grant for a disabled link needs no credit, and its beats are dropped at the egress.
     - ``test=links``
   * - R7
     - With fully covered rows the scatter selects never change, so the virus could draw less than the workload.
     - medium
     - A new screen tile every row; in each half of a row the even and then the odd bits of primitive IDs and positions inverted row to row, lanes 0 to 3 one row ahead of lanes 4 to 7, so that every quad changes on every row and every beat-bus wire on three beats of four; slots s and s+4 complemented; a row every second cycle and the inverse of the link's last cycle in between.
     - ``test=virus``, with the power comparison against ``test=workload``
   * - R8
     - Reserving every third M6 track left only minimum-width M6 supply straps, with a drop in neither level's IR share.
     - medium
     - The top keeps a third of the tile's M6 tracks as horizontal bands, with full-width supply straps between them. M7 straps at most about 10 um apart. The tile's IR run is fed at the M7 landing points.
     - Tile IR run with sources at the landing points; the floorplan check holds the bands' share of M6 tracks
   * - R9
     - A registered ``scan_enable`` would sit in the chains that it controls.
     - medium
     - ``scan_enable`` goes straight to the scan flops and clock-gate test enables.
     - Scan shift simulation through every chain of both levels
   * - R10
     - The idle flush fired during tile 0's configuration round trip and behind a full queue.
     - low
     - Idle cycles count only while ``depth_ready`` is high and no row is offered.
     - ``test=config``, ``test=flush``
   * - S1
     - A screen tile of 32 rows of 4 quads ends exactly on a warp boundary, and an extra end-only warp cut eight tiles to 30.1 quads a cycle. Two readings of end A could give two end marks.
     - high
     - The warp that the end row fills exactly carries the end mark. An end-only warp is issued only when the end row adds no quad and the assembly register holds none. Every screen tile's end travels in exactly one warp.
     - ``test=cases`` (exact boundary), ``test=workload`` (32-row screen tiles of 4 quads)
   * - S2
     - ``link_enable`` changing between the grant and the egress sent a warp into a full core buffer, or dropped beat 1 after beat 0 had gone.
     - high
     - ``link_enable`` is sampled once, at the grant. The send-or-drop decision travels with the egress select for both beats.
     - ``test=links``, and the pipeline protocol model
   * - S3
     - In the virus the carry stayed 0, the assembly register never loaded, and end-only warps halved the row rate, so the scatter's IR hot spot was signed off below its real current.
     - medium
     - The virus sends one four-quad row first and keeps every following screen tile of a tile on its core, so every full row spans two warps. The power comparison covers the scatter as well as the totals.
     - ``test=virus``, and the power comparison script
   * - S4
     - The row accepted behind a configuration row, before ``depth_ready`` could fall, took the old hash.
     - medium
     - One row may be accepted behind a configuration row. It is held and processed only after the packet returns, so it takes the new configuration.
     - ``test=config``
   * - S5
     - With a uniform M7 pitch across tiles, the landing points shift by 7 um from tile to tile, so one instance can exceed the tile's IR share while tile 0 passes.
     - medium
     - M7 straps stand at the same offsets in every tile. The tile's IR analysis runs with each instance's own virus activity.
     - Not built yet: the top's grid script places straps per tile, and the per-instance IR runs belong to the first full pass
   * - T1
     - A warp holds at most two screen tiles, so at most 2 x (queue depth + 1) screen tiles can be live in a tile (10 at depth 4, 14 at depth 6). The 16-entry tag buffer can never fill, and its full condition is never reached.
     - low
     - None in function: the 16 entries are the specification's. The full condition stays as a guard and is recorded as unreachable.
     - ``test=tagbuffer`` reports the largest number of screen tiles in flight, and ``make proofs`` proves the bound of 14 and the never-full buffer at depth 6 on the tile's RTL
   * - P1
     - Found in the power comparison of the routed tile: a fully covered row fills its own warp, so the virus is accepted at one row every two cycles while the sustained workload's four-quad rows stream every cycle. The assembly register and its clock tree are loaded half as often, and the tile draws 0.996 of the workload's power (0.718 in the scatter's registers).
     - medium
     - The virus makes up the total elsewhere within its definition: tags over all eight bits under hash masks with an even bit count, tags complemented six rows apart so that every queue write changes the entry, rows offered every second cycle with the inverse of the link's last cycle in between, which the input register loads, and bit parities alternated row to row so that the beat buses across the spine switch more than under the workload. The routed tile draws 7.891 against 7.337 mW (1.076) and the top 95.184 against 88.409 mW (1.077) (run ``virus_rows``). The tile's clock and the scatter's registers still draw less than under the workload (0.900 and 0.591), so each tile instance's IR is also analysed under the workload. There the scatter's drop is the larger on both rails (0.324% against 0.219% on VSS, run ``tile_workload_ir``), and the IR budget holds the larger of the two runs' figures.
     - scripts/compare_power.py, runs/virus_power.rst, scripts/scatter_ir.py, scripts/ir_budget.py, runs/virus_ir_budget.rst
   * - F1
     - The bump array is centred on the die, so at 140.13 um its rows move 5.13 um north, while signoff/pxd_top.toml still listed the IR source points of the 129.87 um die. They lie on the same full-height M9 straps, so the IR run would accept them and judge a bump map that the layout does not have.
     - high
     - The points were written again from the new floorplan, and ``make top-sources-check`` (scripts/check_power_sources.py), a step of ``make signoff``, fails when the copy differs from the floorplan's points.
     - ``make top-sources-check`` (failed on the old copy, 135 of 135 points of each net off their bumps), and the ``ir`` item of the top's sign-off
   * - F2
     - The top's floorplan check held the spine to 36 to 40 um, so a correct build at 49.35 um would fail it, and the documents and the freeze table still gave the old outline.
     - medium
     - The check holds the spine to 46 to 50 um. doc/plan.rst and doc/constraints.rst give the new die, and the freeze table records the change and its reason.
     - ``make top-check`` on the rebuilt top
   * - F3
     - The change was argued from die-wide layer usage, which does not locate the overflow, and a change that keeps the die was not compared: the arbitration region at 7 x 160 um instead of 14 x 80 um widens the gap to the egresses over the middle of the row without growing the die.
     - medium
     - Both were built to global routing on the same tile views, beside the 38 um spine: 17 extra iterations on the 38 um spine, 16 with the flatter arbitration region, 5 with the 48 um spine. At the fifth extra iteration the flatter region cut the overflowed gcells over the middle of the row (x 200 to 300 um) from 219 to 45, but those toward the ends of the row (x below 150 um or above 350 um) stayed, 130 against 120, and global routing still needed 16 extra iterations, so the taller spine was kept.
     - runs/top_spine_depth.rst (runs ``top_spine_38``, ``top_arbiter_flat``, ``top_spine_48``)
   * - F4
     - The block's outline grows by 10.26 um and every bump row moves 5.13 um against the tile row, which changes what the chip's floorplan and the package's bump plan receive.
     - medium
     - The hand-off views are written again from the rebuilt top, and the README gives the outline and the bump rows.
     - ``make top-abstract`` and ``make handoff`` on the rebuilt top
   * - F5
     - The farthest beat route grows from about 530 to 540 um, and the plan's sum for it becomes 351 + 50 + 60 = 461 ps, 1 ps over the 460 ps frozen in the tile's constraints.
     - low
     - The derivation is restated in doc/constraints.rst. The tile keeps 510 ps for about 110 ps needed, and the built layout's timing decides the path.
     - The setup items of the top's sign-off, and ``make top-flat-timing`` (paths across the tile boundary)
