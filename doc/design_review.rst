Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working from the requirements and the plan alone.
Findings R1 to R10 come from that review.
Findings S1 to S5 come from a second reading of the plan, T1 was found while the specification was written, and P1 in the first power comparison.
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
     - ``test=tagbuffer`` reports the largest number of screen tiles in flight
   * - P1
     - Found in the power comparison of the routed tile: a fully covered row fills its own warp, so the virus is accepted at one row every two cycles while the sustained workload's four-quad rows stream every cycle. The assembly register and its clock tree are loaded half as often, and the tile draws 0.996 of the workload's power (0.718 in the scatter's registers).
     - medium
     - The virus makes up the total elsewhere within its definition: tags over all eight bits under hash masks with an even bit count, tags complemented six rows apart so that every queue write changes the entry, rows offered every second cycle with the inverse of the link's last cycle in between, which the input register loads, and bit parities alternated row to row so that the beat buses across the spine switch more than under the workload. The routed tile draws 7.891 against 7.337 mW (1.076) and the top 95.184 against 88.409 mW (1.077) (run ``virus_rows``). The tile's clock and the scatter's registers still draw less than under the workload (0.900 and 0.591), so the scatter's drop is analysed below the workload's local current.
     - scripts/compare_power.py, runs/virus_power.rst
