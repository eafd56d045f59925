Routing of the tile
===================

The tile of ``tile_cts`` was routed with ``make tile-route``, on M2 to M6 for signals, with the eleven M6 bands held as routing blockages.
Filler cells, the final report with OpenRCX extraction and the GDS followed with ``make tile-final``, and the ECO stage with ``make tile-eco``.
This is run 1.
Run 2 is the rebuild after the RTL change described at the end.

Global routing
--------------

Global routing finished without overflow, and with almost nothing on M6, whose free tracks between the bands carry the supply straps:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              103933         40692           39.15%             0 /  0 /  0
   M3              155175         74885           48.26%             0 /  0 /  0
   M4              118451         18375           15.51%             0 /  0 /  0
   M5              114014         16248           14.25%             0 /  0 /  0
   M6               48227           498            1.03%             0 /  0 /  0

With global-route parasitics, setup first read -46.8 ps at 32 endpoints, the worst at the clock gates' enables, whose CLK pins lie near the root of their branches.
The stock repair mended them by sizing and four buffers, and added nine hold cells:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -46.839 |     -163.0 |     -417.8 |     32 | u_warp_queue.g_entry\[1\].u_gate.u_icg/ENA
       final |       0 |       8 |        4 |      0 |     1 |    +0.0% |    0.594 |        0.0 |        0.0 |      0 | u_warp_queue.g_entry\[1\].u_gate.u_icg/ENA
   [INFO FLW-0951] after global routing: setup 0.6 ps, hold 8.0 ps

The hook after global routing stops the flow before detailed routing unless setup is within 20 ps and hold is met, and it let this run through.

Detailed routing
----------------

Detailed routing took 25 minutes on 8 threads and ended clean:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 6,218
     - 958
     - 811
     - 84
     - 3
     - 0

The signal wiring is 87.4 mm long with 165,096 vias, of which 0.3 mm lie on M6.
The clock nets took 2.5 mm of M2, 3.7 mm of M3, 2.2 mm of M4 and 1.7 mm of M5, so the tree's M5 estimate was optimistic per unit of wire, but sign-off's mean arrival at SS came out at 225 ps against the 238 ps estimated at the tree.
``check_antennas`` found nothing, since the kit has no antenna rules.

Results
-------

Timing was read on the final database with its extracted parasitics at each corner, with the flow SDC and with ``func``, which gave the same figures.
The SPEF is read before the SDC, whose port budgets count from the tree's mean arrival, and again after it.
Read the other way round, the mean was taken without wires, another register became the reference, and hold read 0.4 ps worse at FF and 9 ps worse at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global routing
     - Final, extracted
   * - setup WNS at SS
     - +4.4 ps
     - +0.6 ps
     - +6.3 ps
   * - setup TNS at SS
     - 0
     - 0
     - 0
   * - hold WNS at FF
     - +8.0 ps
     - +8.0 ps
     - +6.6 ps
   * - hold WNS at SS
     - +11.0 ps
     - not read
     - +10.9 ps
   * - overflow
     -
     - 0
     -
   * - routing violations
     -
     -
     - 0
   * - cell area, taps included
     - 2,344 um2
     - 2,345 um2
     - 2,345 um2

The ECO stage read the final database with its SPEF at both corners and the SDC between two reads of it, found no negative slack and changed nothing:

.. code-block:: text

   [INFO FLW-0961] routed: setup 6.3 ps, hold 6.6 ps, 0 hold endpoints failing
   [INFO FLW-0962] nothing to repair

Its repair and incremental routing were therefore not exercised on this database.

Run 2, after the RTL change
---------------------------

The assertions in ``pxd_scatter`` and ``pxd_warp_queue`` were then removed from the RTL.
Synthesis gave 14,027 cells instead of 13,776, so the whole tile was built again with ``make tile-abstract tile-scan-check`` from an empty work folder, which also tried every stage's target in order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - hold cells after the tree
     - 361
     - 333
   * - setup WNS at SS after the tree
     - +4.4 ps
     - +1.5 ps
   * - setup and hold after global routing
     - +0.6 ps, +8.0 ps
     - +0.3 ps, +8.0 ps
   * - overflow
     - 0
     - 0
   * - detailed routing violations by iteration
     - 6,218, 958, 811, 84, 3, 0
     - 5,964, 841, 669, 35, 1, 1, 0
   * - detailed routing time
     - 25 min
     - 21 min
   * - signal wire length
     - 87.4 mm
     - 88.1 mm

Sign-off then found 26 pins over the Liberty's 320 ps slew limit in run 2, which the flow's timing report did not count then, and the ECO stage mended them (``tile_eco``).
