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

Detailed routing is far slower than the tile's and converges slowly.
Each of the first three iterations took 24 to 30 minutes and needed about 22 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - violations
     - 23,006
     - 7,984
     - 7,151
     - 3,972 at 60%
   * - elapsed
     - 24 min
     - 30 min
     - 17 min
     -

Most markers are end-of-line keep-out, shorts and spacing on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Short                1    706     33    289      4    201      2     16      1      3      0
   eolKeepOut           0   2985      0    636      0    567      0     63      0     15      0

The cause was not located in this run.
A likely place is the port strip below the tiles, 15 rows that hold the depth-link port buffers and the 2,488 hold buffers of the tree stage, most of them on the tiles' depth inputs and scan inputs.
