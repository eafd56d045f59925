Routing of the top
==================

The top of ``top_cts`` was routed with ``make top-route`` on M2 to M7, on four threads, with the tiles' final abstract, whose M6 is open only in the eleven bands.

Global routing
--------------

Global routing ended without overflow after its extra iterations and took 6 minutes 55 seconds.
The beat buses took the tiles' M6 bands as planned, and M7 carries almost nothing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              784512        383081           48.83%             0 /  0 /  0
   M3              976950        304650           31.18%             0 /  0 /  0
   M4              760164        349125           45.93%             0 /  0 /  0
   M5              717929        166449           23.18%             0 /  0 /  0
   M6              548572        213983           39.01%             0 /  0 /  0
   M7              644829         14103            2.19%             0 /  0 /  0
   Total          4432956       1431391           32.29%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 907476 um

The stock repair after global routing fixed 240 slew misses with 289 buffers, mended 19 setup endpoints by sizing, and added 559 hold buffers to the 20 ps margin.
Setup then read +1.5 ps and hold +16.4 ps, with no negative TNS.
The timing gate in ``flow/pxd_top/post_global_route.tcl`` (setup within 20 ps, hold met) was written during this run and was not yet in the configuration, so it did not run here, although these figures pass it.

Detailed routing
----------------

Detailed routing took 98 minutes on four threads, against 25 minutes on eight for the tile, and needed up to 23 GB.
It ended clean, with 828 mm of signal wire and 469,916 vias:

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
     - 9
   * - violations
     - 23,006
     - 7,984
     - 7,151
     - 800
     - 72
     - 14
     - 10
     - 3
     - 3
     - 0

The first three iterations took 24, 30 and 18 minutes.
Most early markers were end-of-line keep-out, shorts and spacing on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Short                1    706     33    289      4    201      2     16      1      3      0
   eolKeepOut           0   2985      0    636      0    567      0     63      0     15      0

Where they lay was not examined, since the router cleared them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global routing
     - Routed
   * - setup WNS at SS, ``func``
     - +3.7 ps
     - +1.5 ps
     - not read
   * - hold WNS
     - +8.4 ps at FF
     - +16.4 ps
     - not read
   * - overflow
     -
     - 0
     -
   * - routing violations
     -
     -
     - 0
   * - cell area of the top's own cells, taps included
     - 2,681 um2
     - 3,066 um2
     - 3,066 um2

Area is the flow's design area less the eight tile instances (36,386 um2).
The tile's final database and views were written again while the top routed (6_final.gds at 07:57, views at 08:00), so ``make top-final`` started over from synthesis, as the flow's dependencies on the tile's LEF and Liberty require.
That rebuild was stopped in global placement, because it would not have finished in the time given, and the routed database above (5_route.odb) rests on the tile's earlier views.
Not done: fill, extraction, the GDS, timing with extracted parasitics, the ECO stage, flat timing and sign-off on the routed top.
