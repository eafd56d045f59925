Layout of the final RTL
=======================

Run ``rtl_armed`` is ``make signoff SIGNOFF_ARGS=--record RUN_NAME=rtl_armed``, started at 09:02 on 28 December in a clone at commit 0edad36 and ended at 12:14.
It is the first layout of both levels on the RTL of commit 93b6273, which is the RTL of every later commit.
The tile's layout up to detailed routing had been built in the same build folder before it (06:51 to 07:42) from the files of commit a2a78aa, whose RTL, constraints and flow are those of 0edad36 but for the tile's ECO, and the tile's ECO and views by ``make tile-eco tile-abstract`` (08:46 to 09:01) in a copy of that build with the files of 0edad36; ``make signoff`` found those stages' inputs unchanged by their digests and kept them.
It built the top from synthesis on, ran both whole sign-offs, every own check and the hand-off.

Commit 846e077, after the run, changes only the numbers of three messages of the tile's ECO (FLW 973 to 975, which the timing-view script already used); the repeat below rebuilt that ECO and gave the same layouts and figures.

Changes to the RTL
------------------

Commits 831c8da and 93b6273 are the only changes to rtl/ since the freeze at 949be41.
Run ``rtl_repair`` (runs/rtl_repair.rst) laid out 831c8da, whose mends of the waiting first row and of ``depth_ready`` in reset and whose six restored assertions are described there.
93b6273 arms each of the six assertions once the module's ``rst_n`` has been sampled low at two edges in a row, because from a random start the reset registers can hold a one-edge reset before the real one, and the warp queue's check, armed by the tile's single reset sample, then saw a grant of an uncleared request in the top's gate-level simulation of run ``rtl_repair``.
The arming registers reach synthesis: the tile synthesizes to 13,620 cells against 13,928 on 831c8da, and no assertion and no arming register is left in either netlist.

First layout of this RTL and the tile's ECO
-------------------------------------------

The first layout of 93b6273's RTL (06:51, files of a2a78aa) was stopped at 09:02, after the tile's whole sign-off failed on ``slack``: setup -11.4 ps at ``func`` SS on 40 endpoints, all behind ``u_row_input.skid_valid``, whose select fans out through an ``INVx13`` and a three-level buffer tree (``place1805``, ``place1804``, ``place1803``) to the warp queue's entries.
The ECO of that commit had read -13.5 ps after routing on its own extraction, swapped one buffer to SLVT, and judged the result +1.6 ps on a net that its repair had timed with no wire (EST-0027); with the nets that the repair changes estimated from placement instead, the same swap read +10.6 ps.
Both readings were wrong by over 10 ps on a net of many pins.

Commit 0edad36 makes the ECO mend setup first by swapping cells on the worst path to their SLVT twins (flow/pxd_tile/vt_swap.tcl).
A twin has the same footprint and pins, so the wires and the extraction stay exact, and the ECO reads the SPEF again after each swap.
Only then does it repair slew and hold on placement estimates, with a 10 ps setup margin, and after routing it extracts again (``6_eco_final.spef``) and reports the timing that it left.
On the same routed database it swapped four cells, from -13.5 ps to +11.3 ps:

.. code-block:: text

   [INFO FLW-0966] swap place1803 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (87.0 ps on a path at -13.5 ps), worst setup now 0.7 ps
   [INFO FLW-0966] swap place1805 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL (82.3 ps on a path at 0.7 ps), worst setup now 6.5 ps
   [INFO FLW-0966] swap place1883 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL (64.6 ps on a path at 6.5 ps), worst setup now 9.2 ps
   [INFO FLW-0966] swap _14279_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL (66.3 ps on a path at 9.2 ps), worst setup now 11.3 ps
   [INFO FLW-0961] after routing: setup 11.4 ps, hold 8.0 ps, 0 hold endpoints failing, 0 slew and 0 capacitance violations, 0 signal pins over 288 ps (worst 269.6 ps at u_scatter.g_slot[6].u_gate.u_icg/SE)

(The message numbers are those of 0edad36; 846e077 gives the same messages FLW 973 to 975.)
The tile's whole sign-off then read +11.4 ps, equal to the ECO's own figure.
Its views changed by about 0.005 ps from those of the first layout, and the top, whose synthesis digest includes them, was built again from synthesis.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - tile, synthesis to detailed routing
     - 06:51 to 07:28, before the run
     - 13,620 cells after synthesis; setup +4.6 ps and hold +8.0 ps after global routing; detailed routing 0 violations after 7 iterations (4,758, 619, 388, 29, 4, 4, 0), 27.1 min
   * - tile, ECO and views (0edad36's ECO)
     - 08:46 to 09:01, before the run
     - four SLVT swaps, 24 nets routed again; +11.4 ps setup and +8.0 ps hold after routing
   * - tile layout step of ``make signoff``
     - 09:02 to 09:05
     - kept by the digests, views written again
   * - tile, whole sign-off, ``--record``
     - 09:05 to 09:15
     - SIGNOFF OPEN, 25 passed, open only on mutants (23 of 30); ``lock`` not applicable (below)
   * - tile, floorplan check, scan shift, four-state check, virus against workload
     - 09:15 to 09:21
     - pass; 4 chains, 3,501 bits; 7.786 against 7.210 mW (1.080)
   * - top, synthesis to placement
     - 09:05 to 09:16
     - 12,791 cells after synthesis
   * - top, clock tree
     - 09:16 to 09:19
     - 10 leaf-tree nets split behind 40 buffers, 12 gate branch buffers, 181 and 13 chain buffers in two passes (target 456.7 ps at SS), 3,541 hold buffers; setup +0.1 ps, hold +20.0 ps
   * - top, global routing
     - 09:19 to 09:41
     - no overflow, setup +10.1 ps, hold +20.0 ps
   * - top, detailed routing
     - 09:41 to 10:33
     - 0 violations after 9 iterations (20,502, 7,097, 6,201, 512, 20, 7, 5, 5, 0), 50.9 min at 12 threads, 26.9 GB peak
   * - top, ECO
     - 10:39 to 11:01
     - routed: setup +36.5 ps, hold +18.6 ps, 11 slew violations, 42 signal pins over 288 ps (worst 377.8 ps at ``g_core[7].u_egress/_1712_/A2``); 86 nets routed again, 1,319 to 0 violations in 17.1 min; after routing setup +37.8 ps, hold +18.6 ps, worst signal pin 287.8 ps; 20.9 min, 31.7 GB peak
   * - top, routing repair, report, GDS, views
     - 11:01 to 11:17
     - the repair stage found no violation and left the database as it was
   * - per-instance tile IR under the virus, then under the workload
     - 11:17 to 11:49
     - pass on all eight; worst 0.316% VDD and 0.289% VSS under the virus, 0.358% VDD (``u_tile_0``) and 0.301% VSS (``u_tile_1``) under the workload, the scatter 0.358% VDD and 0.301% VSS
   * - top, whole sign-off, ``--record``
     - 11:17 to 11:43
     - SIGNOFF OPEN, 28 passed, open only on ``levels``; ``gatesim`` passed
   * - top, floorplan check, IR sources, SLVT share
     - 11:43 to 11:49
     - pass; SLVT 9.5% (tile) and 22.4% (top)
   * - top, scan shift, flat timing, virus against workload
     - 11:49 to 12:06
     - all pass; 36 chains, 32,870 bits; flat ``func`` at SS +13.1 ps whole and inside the tiles (``u_tile_2``), +92.2 ps across the tile boundary; hold +8.0 ps whole (inside ``u_tile_0``, ``func`` at FF), +15.5 ps across the boundary (``u_tile_3/u_ring_node.out_data[19]`` into ``u_tile_4``); 99.920 against 92.892 mW (1.076)
   * - IR budget, pictures, per-tile power
     - 12:06
     - pass; 1.763% VDD and 1.587% VSS at 1.25 times the virus current against 3% (top 1.053% and 0.969%)
   * - view check, clock slew check
     - 12:06 to 12:10
     - PASS at both levels; worst clock-network pin 47.6 ps at SS at the top (``clock_trunk_1_0_0_buffer/A``), 42.9 ps at the tile
   * - hand-off
     - 12:10 to 12:14
     - 47 files, each with its SHA-256 in MANIFEST

``make signoff`` ended with 20 of its 22 steps passed (``signoff: 22 steps, 2 failed``), the two whole sign-offs:

.. code-block:: text

   SIGNOFF OPEN pxd_tile (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pxd_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The tile's whole run found no specification lock beside the clone and marked ``lock`` not applicable; the lock was in place from 09:25, before the top's run, whose ``lock`` passed, and ``signoff run --only lock`` on the tile's configuration passed both its items at 09:43.
In run ``rtl_repair`` the tile's ``lock`` passed, so its count of 26 there and 25 here differ by that item alone.

Repeat on the files of commit a56bbe7
-------------------------------------

``make signoff RUN_NAME=rtl_armed_head``, without ``--record``, ran from 14:58 to 17:02 on 28 December in a new clone at commit a56bbe7 (the flow files of 846e077 and this run's runs/signoff.csv), on a copy of this run's build folder.
The digest of the tile's ECO had changed with its message numbers, so the tile's ECO was run again (14:58 to 15:10): its final database, netlist, LEF and timing views came out byte for byte the same as this run's, and its GDS differed in 816 bytes, which are taken to be the writer's date stamps (this was not confirmed).
The top's final stage digests the tile's GDS, so the top was rebuilt from its final stage on: its ECO printed the same figures as above, and its final database came out byte for byte the same.
Both whole sign-offs compared every figure with this run's record and passed ``record``, and the tile passed ``lock`` as well:

.. code-block:: text

   SIGNOFF OPEN pxd_tile (not signed off): 27 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pxd_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

The other 20 steps passed, with the same figures as this run.

Other checks on this RTL
------------------------

The bounded proof task ``sby -f formal/pxd_tile.sby bounded`` (depth 40, ``abc bmc3``) passed on 93b6273's RTL in 1 h 26 min of process time (06:57 to 08:23), outside the landing checks, which run the ten ``make proofs`` tasks.
In run ``rtl_repair`` it had been stopped by its time-out at step 23.

The 'tool:' rows for the clock-path slew limit were tried again on this run's tile: with ``set_max_transition -clock_path 15`` in a scratch copy of the constraints, ``signoff run --only electrical`` passed all 13 items, while the tile's register clock pins read up to 41.4 ps at SS, so the rows stay (runs/open_items.rst).

Figures
-------

Every figure is from this run and sign-off's extraction, beside run ``rtl_repair`` (RTL of 831c8da).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtl_armed``
     - ``rtl_repair``
   * - tile setup, hold (whole sign-off)
     - +11.4 ps (``func`` at SS, ``u_row_input.skid_valid`` into ``u_scatter.slot_q[174]``), +8.0 ps (``func`` at FF, ``u_scatter.slot_q[47]`` into ``u_warp_queue.entry[731]``)
     - +27.3 ps, +2.8 ps
   * - top setup, hold (whole sign-off)
     - +37.8 ps (``func`` at SS, ``rst_n`` into the synchronizer under its ``set_max_delay``), +18.6 ps (``func`` at FF, inside ``g_core[0].u_egress``)
     - +58.6 ps, +13.4 ps
   * - flat timing, ``func`` at SS whole / across the boundary / inside the tiles
     - +13.1 / +92.2 / +13.1 ps
     - +29.1 / +65.9 / +36.7 ps
   * - flat hold, whole / across the boundary
     - +8.0 / +15.5 ps
     - +5.6 / +13.7 ps
   * - worst signal pin at SS, top / tile
     - 287.8 ps (``g_core[0].u_egress/_1808_/B1``) / 269.6 ps
     - 289.6 / 247.7 ps
   * - worst clock-network pin at SS, top / tile (clock slew check)
     - 47.6 / 42.9 ps
     - 50.6 / 41.2 ps
   * - top register clock pins, worst at SS / TT
     - 30.2 / 24.0 ps (``g_core[0].u_egress/send[0]``)
     - 42.6 / 34.7 ps
   * - tile register clock pins, worst at SS / TT
     - 41.4 / 35.6 ps (``u_warp_queue.xbar_request``)
     - 24.7 ps at TT
   * - top port skew, clock skew; tile port skew
     - 14.1 ps, 24.4 ps; 17.3 ps
     - 12.4 ps, 23.8 ps; 9.3 ps
   * - cells after synthesis, tile / top
     - 13,620 / 12,791
     - 13,928 / 12,791
   * - cell area, wire length, tile / top
     - 2,297.9 / 3,244.1 um2, 87,701 / 788,547 um
     - 2,342.1 / 3,338.2 um2, 87,200 / 812,909 um
   * - top power (clock), virus against workload
     - 99.920 mW (3.24 mW), 1.076
     - 102.036 mW (3.32 mW), 1.077
   * - tile power (clock), virus against workload
     - 7.786 mW (1.58 mW), 1.080
     - 7.902 mW, 1.077
   * - IR at 1.25 times the virus current, VDD / VSS
     - 1.763% / 1.587%
     - 1.652% / 1.751%
   * - SLVT share, tile / top
     - 9.5% / 22.4%
     - 11.1% / 22.0%
   * - tile clock pins' arrival at SS / TT / FF (earliest to latest)
     - 222.4 to 272.4 / 165.7 to 204.3 / 133.2 to 165.0 ps
     - 250.0 to 306.9 / 189.1 to 232.8 / 154.8 to 190.9 ps
   * - view check, largest difference, tile / top
     - 0.02 / 0.15 ps
     - within 0.15 ps

The tile's setup is 16 ps less than in run ``rtl_repair`` and is held by the four SLVT swaps above; its hold is back at +8.0 ps, the repair's own margin.
The tile's register clock pins rose to 35.6 ps at TT (limit 60) at ``u_warp_queue.xbar_request``, from 24.7 ps: that register sits at the north edge by the ``xbar_*`` pins, and its leaf net, ``clknet_4_6__leaf_clk_regs`` with 13 registers, spans y 32.9 to 82.4 um of the final database (33 um in run ``rtl_repair``).
Every clock-network pin stays within the clock-path limit of 79 ps.

The final layouts are runs/layout_top_rtl_armed.png and runs/layout_tile_rtl_armed.png, and the IR maps under the virus runs/ir_top_VDD_rtl_armed.png, runs/ir_top_VSS_rtl_armed.png, runs/ir_tile_VDD_rtl_armed.png and runs/ir_tile_VSS_rtl_armed.png.

Not checked
-----------

- ``signoff run --release`` was not run at either level.
- The late resolution of the synchronizer's first stage (edge 6) is not produced by the testbench, which changes ``rst_n`` at the falling edge of ``clk``.
- The cause of the top ECO's missing access point in run ``rtl_repair`` (DRT-1231) was not found; it did not recur here.
- The ECO's placement estimate was found wrong on one net of many pins; how far it errs on others was not measured, and the ECO now times its result again after routing on a new extraction.
