Spine depth of the top
======================

After three ECO rounds the top stayed at 68 pins over the 320 ps slew limit at SS (runs/top_eco.rst), and every round that added buffers or larger drivers in the spine failed to route.
Its global routing had always needed many extra iterations to clear overflow.
This record compares three floorplans of the top at global routing, all on the rebuilt tile's views (run ``tile_grid_signoff``, written again with ``make tile-abstract`` in this build), with the same flow at 8 threads, started together.

Runs
----

``top_spine_38``
   The floorplan as it was: die 501.12 x 129.87 um, spine 38.09 um deep, arbitration region 14 um deep and 79.9 um wide.
``top_arbiter_flat``
   The same die, with the arbitration region 7 um deep and 159.8 um wide at the same 35% fill (``ARBITER_DEPTH = 7``), which widens the gap between it and the egresses over the middle of the row from 8.1 to 15.1 um.
``top_spine_48``
   Die 501.12 x 140.13 um, spine 48.35 um deep, the regions as before, so the band for the beat-bus repeaters and the clock trunk between the arbitration region and the egresses grows from 8.1 to 18.35 um. The spine gains 27% more horizontal tracks.

Global routing
--------------

The tool's own lines from ``top_spine_38``:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 17/30
   Took 1042 seconds: global_route -congestion_report_file ... -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

The congestion reports that global routing writes every fifth extra iteration were counted by position (overflowed gcells):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_spine_38``
     - ``top_arbiter_flat``
     - ``top_spine_48``
   * - setup after the tree, hook's figure
     - +37.0 ps
     - +64.6 ps
     - +19.9 ps
   * - extra iterations to clear overflow
     - 17
     - 16
     - 5
   * - ``global_route`` command
     - 1,042 s
     - 1,004 s
     - 96 s
   * - overflowed gcells at extra iteration 5
     - 346
     - 188
     - 2
   * - of them over the middle of the row (x 200 to 300 um)
     - 219
     - 45
     - 0
   * - of them toward the ends (x below 150 or above 350 um)
     - 120
     - 130
     - 2
   * - of them between y 80 and 110 um (tile tops and lower spine)
     - 268
     - 160
     - 0
   * - usage M2 / M4 / M6 after overflow was cleared
     - 48.9% / 44.8% / 40.4%
     - 48.5% / 44.5% / 39.9%
     - 41.2% / 40.4% / 31.5%
   * - wire after global routing
     - 863,702 um
     - 861,084 um
     - 879,785 um
   * - repair after global routing, slew and capacitance
     - 356 buffers in 258 nets
     - 310 buffers in 226 nets
     - 322 buffers in 238 nets
   * - setup and hold after the repair, hook's figures (``post_global_route.tcl``)
     - -46.7 ps, +19.4 ps, after 200 hold buffers in 25 minutes of hold repair
     - +3.9 ps, +20.0 ps
     - +0.6 ps, +19.8 ps

Diagnosis
---------

In the 38 um spine the overflow lay at the tiles' north edge and in the lower spine, where the beat buses leave the tiles' pins and turn along the row: 268 of the 346 overflowed gcells at the fifth extra iteration lay between y 80 and 110 um.
A flatter arbitration region cleared most of it over the middle of the row (219 down to 45), but not at the ends of the row, where the buses of the end tiles all rise and turn (130 against 120), and global routing still needed 16 extra iterations.
So the shortage is of horizontal tracks along the whole row, not only over the arbitration region.
The 48 um spine cleared its overflow in 5 extra iterations, with 2 gcells over at the fifth, and its global routing took 96 s instead of 17 minutes.
Its setup after the tree is 17 ps lower than the 38 um spine's, as the egresses sit 10.26 um further from the tiles, and its post-route repair brought it to +0.6 ps before detailed routing, within the hook's gate.

Decision
--------

The top's die is now 501.12 x 140.13 um (flow/pxd_top/config.mk).
The change was reviewed before the rebuild (doc/design_review.rst, F1 to F5).
``top_arbiter_flat`` was stopped at the start of detailed routing.
``top_spine_38`` stopped itself at the flow's gate before detailed routing, after 42 minutes of global routing and repair:

.. code-block:: text

   [INFO FLW-0421] after global routing: setup -46.7 ps, hold 19.4 ps on 0 endpoints
   [ERROR FLW-0422] timing is too far from closure to start detailed routing

So on the rebuilt tile the 38 um spine would not have reached detailed routing at all without a further repair.

Detailed routing of the 48 um spine
-----------------------------------

``top_spine_48`` went on through detailed routing at 8 threads and ended clean after 9 iterations, in 1 h 43 min and 11.7 CPU hours, with 821,772 um of wire and 382,705 vias.
The 38 um spine's last detailed routing, on the earlier tile, of the database that run ``top_eco`` started from, took 2 h 15 min and 16.7 CPU hours:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations, 48 um spine
     - 18,699
     - 5,971
     - 5,180
     - 385
     - 37
     - 14
     - 9
     - 9
     - 0
   * - violations, 38 um spine
     - 27,087
     - 9,148
     - 7,561
     - 787
     - 130
     - 14
     - 2
     - 2
     - 0

ECO on the 48 um spine
----------------------

The routed and filled database (flow's final report: worst setup slack +4.85 ps, 260 pins over their slew limit) went into the scripted ECO (flow/pxd_top/eco.tcl).
On its own extraction the ECO read:

.. code-block:: text

   [INFO FLW-0431] routed: setup -5.4 ps, hold 9.4 ps, 0 hold endpoints below zero, 260 slew and 0 capacitance violations

against 392 slew violations and -6.9 ps on the 38 um spine.
Its slew repair inserted 309 buffers in 142 nets (508 in 237 before).
The first attempt then stopped inside ``repair_timing``:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 108 GRT-0703

The ECO had opened incremental global routing before the repair, so that each repair move updated the global routes of the nets that it changed, and one such update found no route segment at a pin.
Since the ECO routes every signal net again after the repair, those incremental routes were never used.
The ECO now repairs without incremental global routing and, once the wires are removed, routes the whole top globally with the routing stage's settings (``pin_access`` and ``global_route`` with ``GLOBAL_ROUTE_ARGS``), then in detail as before.
The second attempt repaired without error: 27 buffers inserted, 3 removed, 232 cells resized, 507 nets changed, and its global routing of the whole top cleared its overflow in 5 extra iterations.

The second attempt then routed every signal net again, globally in 5 extra iterations and in detail in 9 iterations to 0 violations (1 h 25 min at 12 threads, 13.9 CPU hours), with 826,596 um of wire and 385,401 vias.
The flow's final report on the result: worst setup slack +19.47 ps, TNS 0, no hold violation, and 249 pins over their slew limit.

Slew after the ECO
~~~~~~~~~~~~~~~~~~

The 249 pins over the limit after the ECO and the 260 before it have no pin in common: the ECO mended every net that was over the limit on its extraction, and the new routing put a different set of nets over it.
The 249 pins lie on 142 nets. Nearly all are beat-bus repeater nets that placement's repair made, each driven by a ``BUFx2``, ``BUFx3`` or ``BUFx5`` over 100 to 200 um to three to five loads, the egresses' select inputs (``AO22x1``, ``AO221x1``) and the next repeater:

.. code-block:: text

   net15041  place15042/Y  BUFx3_ASAP7_75t_L  loads 3  hpwl 176.6 um  cap 51.9 fF  513.15 ps at g_core[0].u_egress/_1837_/B1
   net15421  place15422/Y  BUFx5_ASAP7_75t_L  loads 3  hpwl 189.8 um  cap 52.0 fF  508.57 ps at place15421/A
   net16552  place16553/Y  BUFx3_ASAP7_75t_L  loads 3  hpwl 169.0 um  cap 51.0 fF  492.81 ps at g_core[0].u_egress/_1808_/B1

These nets carry about 0.29 fF per um of their bounding box after routing, while before the ECO's routing they were under their limit.
So each complete routing of the top moves a few hundred of these long repeater nets across the limit in one direction or the other, and an ECO that routes every net again cannot converge on slew: it mends the nets that it sees and the new routing makes others.
On the 38 um spine the same ECO ended at 68 pins (worst 364.5 ps); here the worst pin is at 513 ps.
Two ways remain, neither tried yet: repair the repeater nets with a margin before detailed routing, so that the routing's spread stays under the limit, or an ECO that keeps the wires of the nets it does not change, which the 38 um spine's congestion made fail (runs/top_eco.rst) and which the 48 um spine may allow.

Sign-off of the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pxd_top.toml -j 8 --record`` on the result took 42 minutes:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1042 s
           fail slew/func/TT: 72.145 ps (at most 60), u_ring_east/out_valid$_SDFF_PN0_/CLK; 1 of 1878 pins over
   OPEN  electrical   7 of 13 items passed, 179 s
           fail slew/func/SS: 249 pins over; worst g_core[0].u_egress/_1837_/B1 0.5132 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 1233 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL pxd_top (not signed off): 26 passed; failed: clocks; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +19.47 ps and hold +9.7 ps over every mode and corner, static IR 1.05% on VDD and 1.07% on VSS against 1.9%, the virus draws 99.077 mW, and the top's own cells take 2,988 um2 (3,245 um2 on the 38 um spine).
Slew at TT and FF is over on 77 and 45 pins.
The clock pin over its limit lies on a leaf net that a ``BUFx12`` drives to 13 loads with 17.4 fF of wire, egress 5's registers by the north edge and one register of the east ring stage on the spine's south side.

The project's checks on the same database all passed: the floorplan check on the final top, the IR source points (``make top-sources-check``), scan shift through all 36 chains (32,838 bits), the SLVT share (top 23.8%), flat timing in both modes at both corners (``func`` at SS +19.2 ps whole, +36.9 ps across the tile boundary, +35.8 ps inside the tiles; hold +5.7 ps), the power comparison (99.077 against 92.274 mW, 1.074) and ``make handoff``.

A first look at the margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

To see what a repair with a margin before detailed routing costs, the routing stage's global routing and repair were run once more from the 48 um spine's tree database, in a folder of their own at 4 threads, with ``SLEW_MARGIN = 30`` (run ``top_margin_grt``, not carried further):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_spine_48``
     - ``top_margin_grt``
   * - buffers from the repair after global routing
     - 322 in 238 nets
     - 2,169 in 1,367 nets
   * - repair time
     - 105 s
     - 873 s
   * - incremental global routing after the repair
     - converged
     - converged, 12 s
   * - setup and hold before detailed routing, hook's figures
     - +0.6 ps, +19.8 ps
     - +0.4 ps, +19.9 ps

The spine takes those buffers without overflow and the flow's gate passes, so this is the next run to route and take through the ECO.
