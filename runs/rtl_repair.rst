RTL repair
==========

Run ``rtl_repair`` is ``make signoff SIGNOFF_ARGS=--record RUN_NAME=rtl_repair``, started at 04:31 on 28 December in the working checkout at commit fbacf6e, with the files of commit cb63c93 (a comment in the new repair stage, committed before the top's stages read it), and ended at 05:57.
It is the first layout of both levels on the RTL of commit 831c8da.
The tile's layout and the top's up to its ECO had been built before it in the same build folder, by ``make tile-eco tile-abstract`` (01:30 to 02:04) and ``make top-eco top-abstract`` (02:04 to 04:10) on the RTL, flow and constraints of 831c8da; ``make signoff`` found those stages' inputs unchanged by their digests, kept them, ran the new routing repair stage and every other step.
Commits between 831c8da and cb63c93 change the testbench, the proof script, the documents and the top's flow after its ECO.

Commit 93b6273, after the run, changes how the RTL's assertions are armed (below).
Its RTL synthesizes to a different netlist, so the run's layouts are not those that ``make`` builds from it, although the whole sign-off of both levels on 93b6273 against the run's layouts passes every item that the run passed and the top's gate-level simulation as well (the top's ``record`` aside, below).

Changes to the RTL
------------------

Commit 831c8da is the only change to rtl/ since the freeze at 949be41.

- A waiting first row kept one configuration for its case and another for its core. The scatter decided rule 3 from the core hashed in every cycle, issued the partial warp as soon as the queue had room, and recorded a first row that then waited for an entry with the core of the cycle in which it joined. A ``core_map`` or ``hash_mask`` write in between split a screen tile under its old core and sent it to its new one. The row input now holds the core and ``merge_enable`` of the first cycle in which a row is offered to the scatter until the row is taken (``row_held``, ``held_core``, ``held_merge``, five registers), and the scatter and the tag buffer read those.
- A tile accepted a row at the edge at which its registers cleared. ``depth_ready``'s register was cleared by the tile's registered reset, one edge after the tile's ``rst_n`` input fell, so ``depth_ready`` was still high when sampled at edge 5 after ``rst_n`` fell, and the row taken then was lost. The tile's ``rst_n`` input now also clears that register, so ``depth_ready`` is low from edge 5 (6 when the synchronizer's first stage resolves late); its rise after reset is unchanged.
- The six assertions of the request mirror, the scatter and the warp queue, removed at 949be41 because the mirror's fired at 1 ns in gate-level simulation from a random start, are back. Each is armed once every register that it reads has been through reset, the mirror's two edges after the spine's reset is first seen low, since the tiles' registers follow one edge later. Synthesis removes them with their arming registers: the tile's synthesized netlist holds none of them.

Tests
-----

The testbench gained two steps, and its reset checks were tightened (commit 9d13bc9). On the RTL before 831c8da they fail:

.. code-block:: text

   ERROR edge 1446: waiting first row, register 003: tile 3 warps match neither the old nor the new value
   ERROR edge 1696: waiting first row, register 000: tile 3 warps match neither the old nor the new value
   ERROR edge 1358: tile 0 took a row at edge 5 after rst_n fell, in reset
   pxd_tile_tb +test=reset seed 6: ERROR edge 105: depth_ready high after the edge that captured rst_n low

``signoff run --only bench`` passed only 9 of 15 items at both levels there, and passes 15 of 15 at both levels on 831c8da, where both trials print ``T took the value before the write``.
With one assertion of each module inverted in a scratch copy, the tile's bench item failed on each (``pxd_request_mirror.sv:71``, ``pxd_scatter.sv:319``, ``pxd_warp_queue.sv:155``), so the restored checks run in the bench's simulations.
``make -j2 proofs`` passes all ten tasks on the new RTL once the proof script leaves the RTL's own assertions out of its model (commit 08d039a), since the warp queue's expect legal grants and the wrapper leaves them free.

Top ECO and its routing repair
------------------------------

The top's ECO started from the routed database as before (``5_route.odb``: 0 violations after 8 iterations of detailed routing, 43 min at 12 threads, 27.2 GB peak).
It read setup +14.9 ps, hold +13.5 ps and 21 signal pins over 288 ps, the worst 467.9 ps at ``place17778/A``, inserted 24 buffers in 12 nets and changed 36 nets.
Its first routing pass stopped at 70% of the first iteration on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin g_core\[6\].u_egress/warp_data\[119\]$_SDFF_PN0_/SE does not have access point
   [INFO FLW-0435] no access point at g_core\[6\].u_egress/warp_data\[119\]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L at 430704 130410 MX)
   [INFO FLW-0436]   neighbour g_core\[6\].u_egress/_1389_ (AO221x1_ASAP7_75t_SL at 430164 130410, unchanged)

The cell and its neighbour were both unchanged, so the ECO's retry padded nothing, took the wires off the flop's nets and routed again.
The second pass started from 19,404 violations, was down to 356 after 8 iterations and stayed there for the other 56, and the ECO wrote that database (setup +15.4 ps, hold +12.5 ps, 2 signal pins over 288 ps, worst 289.8 ps, 40.1 min) with no check on its violations.
Of the 356, 241 were shorts and 83 end-of-line keep-outs, on 169 nets, most of them the repair's new buffer nets and the nets beside them on M4 and M6 in the spine.

The routed database was not changed by hand.
A new stage after the ECO, ``flow/pxd_top/eco_route_repair.tcl`` (stamp ``eco_repair.done``, commit fbacf6e), reads the ECO's routing report, takes the wires off the 167 signal nets that it names, routes them globally again around the rest and runs the detailed router with the tree's non-default rules held, as the ECO does, so three clock nets named in the report (``clknet_3_7_0_clock_gate_9_gated``, ``clknet_4_6_0_clock_gate_6_gated`` and ``clock_split_net_2718986``) were routed again without their rule.
It writes the database only with no violation left, and the final report and the GDS are made again from it.
The cause of the missing access point was not found; the DRT-1231 restart of the ECO is the path that left the violations, and the repair stage now stands behind it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - tile, synthesis to views
     - 01:30 to 02:04, before the run
     - 13,928 cells after synthesis; setup +0.3 ps and hold +8.0 ps after global routing; the ECO's final report +27.3 ps
   * - top, synthesis to the ECO
     - 02:04 to 04:10, before the run
     - after the tree: 8 leaf-tree nets split behind 32 buffers, 195 chain buffers in two passes (tiles' mean 455.8 ps at SS), 3,656 hold buffers, setup +71.1 ps, hold +20.0 ps; after global routing no overflow, setup +4.3 ps, hold +20.0 ps; detailed routing 0 violations after 8 iterations (19,275, 6,184, 5,300, 476, 35, 17, 14, 14, 0), 43 min at 12 threads, 27.2 GB peak; the ECO as above, 40.1 min
   * - tile and top layout steps of ``make signoff``
     - 04:31 to 05:07
     - tile kept; top: routing repair 167 nets, 1,813 to 0 violations in 21.9 min, final report setup +14.9 ps, views
   * - tile, whole sign-off, ``--record``
     - 04:33 to 04:47
     - SIGNOFF OPEN, 26 passed, open only on mutants (23 of 30)
   * - tile, floorplan check, scan shift, four-state check, virus against workload
     - 04:47 to 04:53
     - pass; 4 chains, 3,501 bits; 7.902 against 7.334 mW (1.077)
   * - per-instance tile IR under the virus, then under the workload
     - 05:07 to 05:37
     - pass on all eight; worst 0.327% VDD and 0.246% VSS under the virus, 0.340% VDD and 0.419% VSS under the workload (``u_tile_6``), the scatter 0.285% VDD and 0.334% VSS
   * - top, whole sign-off, ``--record``
     - 05:07 to 05:33
     - SIGNOFF FAIL, 27 passed, failed on ``gatesim``, open on ``levels``
   * - top, floorplan check, IR sources, SLVT share
     - 05:33 to 05:37
     - pass; SLVT 11.1% (tile) and 22.0% (top)
   * - top, scan shift, flat timing, virus against workload
     - 05:37 to 05:51
     - all pass; 36 chains, 32,870 bits; flat ``func`` at SS +29.1 ps whole, +65.9 ps across the tile boundary, +36.7 ps inside the tiles; hold +5.6 ps whole (inside ``u_tile_0``, ``func`` at FF), +13.7 ps across the boundary (``depth_primitive[738]`` into ``u_tile_4``); 102.036 against 94.748 mW (1.077)
   * - IR budget, pictures, per-tile power
     - 05:51
     - pass; 1.652% VDD and 1.751% VSS at 1.25 times the virus current against 3% (top 0.981% and 0.982%)
   * - view check, clock slew check
     - 05:51 to 05:54
     - PASS at both levels; worst clock-network pin 50.6 ps at SS at the top (``clock_trunk_1_repeat_1_buffer/A``), 41.2 ps at the tile
   * - hand-off
     - 05:54 to 05:57
     - 47 files, each with its SHA-256 in MANIFEST

``make signoff`` ended with 20 of its 22 steps passed (``signoff: 22 steps, 2 failed``), the two whole sign-offs:

.. code-block:: text

   SIGNOFF OPEN pxd_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pxd_top (not signed off): 27 passed; failed: gatesim; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Gate-level simulation of the top and the arming of the assertions
-----------------------------------------------------------------

The top's gate-level simulation (the spine's netlist with the tiles in RTL) failed all 24 items from random starts (seeds 1 and 3) at 2 ns:

.. code-block:: text

   [2000] %Error: pxd_warp_queue.sv:151: Assertion failed in pxd_tb.dut.u_u_tile_2.u_warp_queue: 'assert' failed.

From a random start the reset registers themselves (the synchronizer's stages, the spine's reset register and the tiles') can hold a one-edge reset before the real one arrives at edge 3.
The spine leaves it while the tile's request register has not yet been cleared, grants on that request, and the warp queue's check, armed by the tile's single reset sample, sees a grant of an empty queue.
The block's minimum reset is 4 edges, and no such grant follows the real reset.
Commit 93b6273 arms every one of the six checks once the module's ``rst_n`` has been sampled low at two edges in a row: the spine's registers then clear at both edges and the tiles' at the second, so every request that the spine can take comes from a cleared tile.

The arming is simulation code, but it reaches synthesis: the tile's RTL of 93b6273 synthesizes to 13,620 cells against this run's 13,928, and the top's netlist differs in its wiring order.
A change of rtl/ also changes both levels' stage digests, so ``make`` builds new layouts from 93b6273, and none was built in this session.
The whole sign-off of both levels was therefore run again on a clone of 93b6273 against this run's build (``signoff run`` at 4 and 6 threads, without ``--record``); its RTL checks (``bench``, ``coverage``, ``gatesim``, ``rtl``, ``equiv``, ``mutants``) read 93b6273's RTL and the run's netlists, and every other check the run's layouts:

.. code-block:: text

   SIGNOFF OPEN pxd_tile (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pxd_top (not signed off): 27 passed; failed: record; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The top's ``gatesim`` passed 24 of 24 there.
Its ``record`` failed only because the clone was made before this run's ``--record`` figures were committed, so it compared with release 1.1's (cell area 3,338.2 against 3,272.4 um2, setup slack 58.6 against 32.6 ps, wire length 812,910 against 794,980 um), and its ``levels`` noted that the tile's run predates 93b6273's RTL.

On the run's netlists ``signoff --only gatesim`` with 93b6273's RTL passed 24 of 24 at both levels, the bench 15 of 15 at both levels, and with the warp queue's occupancy check inverted in a copy the top's bench failed on it.

Figures
-------

Every figure is from this run and sign-off's extraction, beside release 1.1 (``release_1_1_r3``), whose RTL was that of 949be41.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtl_repair``
     - ``release_1_1_r3``
   * - tile setup, hold (whole sign-off)
     - +27.3 ps, +2.8 ps (``func`` at SS, ``xbar_grant`` into ``u_warp_queue.grant``)
     - +33.1 ps, +8.0 ps
   * - top setup, hold (whole sign-off)
     - +58.6 ps, +13.4 ps (``func`` at FF)
     - +32.6 ps, +15.9 ps
   * - flat timing, ``func`` at SS whole / across the boundary / inside the tiles
     - +29.1 / +65.9 / +36.7 ps
     - +32.6 / +48.4 / +35.8 ps
   * - flat hold, whole / across the boundary
     - +5.6 / +13.7 ps
     - +8.0 / +14.0 ps
   * - worst signal pin at SS, top / tile
     - 289.6 ps (``place15669/A``) / 247.7 ps
     - 286.6 / 268.4 ps
   * - worst clock-network pin at SS, top / tile (clock slew check)
     - 50.6 / 41.2 ps
     - 52.5 / 42.7 ps
   * - top register clock pins, worst at SS / TT
     - 42.6 / 34.7 ps (``g_core[4].u_egress/send[0]``)
     - 26.0 / 21.1 ps
   * - top port skew, clock skew
     - 12.4 ps, 23.8 ps
     - 14.3 ps, 28.5 ps
   * - cells after synthesis, tile / top
     - 13,928 / 12,791
     - 14,027 / 12,791
   * - top power (clock), virus against workload
     - 102.036 mW (3.32 mW), 1.077
     - 100.855 mW (3.28 mW), 1.076
   * - IR at 1.25 times the virus current, VDD / VSS
     - 1.652% / 1.751%
     - 1.691% / 1.599%
   * - SLVT share, tile / top
     - 11.1% / 22.0%
     - 11.2% / 22.5%
   * - tile clock pins' arrival at SS / TT / FF (earliest to latest)
     - 250.0 to 306.9 / 189.1 to 232.8 / 154.8 to 190.9 ps
     - 231.3 to 280.0 / 173.8 to 209.8 / 140.6 to 169.7 ps

The top's register clock pins at SS rose from 26.0 to 42.6 ps, at ``g_core[4].u_egress/send[0]``; the three clock nets that the routing repair routed again without their rule do not drive that register, and the cause was not looked into.
Every clock-network pin stays within the clock-path limit of 79 ps and every register clock pin within 60 ps at TT.
The tile's hold of +2.8 ps at SS, at the ``xbar_grant`` input register, is positive with the 8 ps uncertainty, but 5.2 ps less than in release 1.1.

The final layouts are runs/layout_top_rtl_repair.png and runs/layout_tile_rtl_repair.png, and the IR maps under the virus runs/ir_top_VDD_rtl_repair.png, runs/ir_top_VSS_rtl_repair.png, runs/ir_tile_VDD_rtl_repair.png and runs/ir_tile_VSS_rtl_repair.png.

Not checked
-----------

- No layout was built from commit 93b6273's RTL, whose netlists differ from this run's.
- ``signoff run --release`` was not run at either level.
- The bounded proof task ``sby -f pxd_tile.sby bounded`` ran 30 min on the new RTL without a failing assertion and was stopped by its time-out at step 23, short of depth 40.
- The late resolution of the synchronizer's first stage (edge 6) is not produced by the testbench, which changes ``rst_n`` at the falling edge of ``clk``.
- The tile bench offers no row at an edge at which the tile samples ``rst_n`` low, so the top bench's ``test=reset`` alone checks that no row is accepted in reset.
- The cause of the ECO's missing access point (DRT-1231) was not found.
