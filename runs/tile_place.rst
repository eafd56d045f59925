First placement of the tile
===========================

The full tile RTL (``WARP_QUEUE_DEPTH`` of 6) was taken through synthesis, floorplan and placement at 1.0 GHz with ``make tile-place``, on the outline sized from the first synthesis.

The first run placed cleanly, but ``make tile-check`` failed on the outline:

.. code-block:: text

   FAIL core_area   setting {1.08 0.93 52.758 83.55}, database {1.08 1.08 52.758 83.43}
   ok   utilization 50.8% of the core (2170 um2 of cells; target 52% +- 3)

The floorplan starts rows on a multiple of the row height, so a core set from 0.93 um began at 1.08 um and held 305 rows instead of the 306 of the derivation.
``CORE_AREA`` now runs from 1.08 to 83.70 um, which gives exactly 306 rows in the same die, and the second run passed every check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - core rows
     - 305
     - 306
   * - placed cells (taps excluded)
     - 13,585
     - 13,595
   * - SLVT share
     - 10.5%
     - 10.5%
   * - utilization of the set core
     - 50.8%
     - 50.8%
   * - setup WNS at SS
     - +40.5 ps
     - +83.4 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS and TNS at FF, before the tree
     - -0.5, -5.4 ps
     - -0.5, -6.1 ps

A rebuild of run 2 gave the same figures.
The chains hold 808, 809, 808 and 809 flops, 3,234 in all.

The worst paths all start at the skid register's valid bit and end at warp queue entries, which the scatter writes directly:

.. code-block:: text

   Startpoint: u_row_input.skid_valid$_SDFF_PN0_
   Endpoint: u_warp_queue.entry[1570]$_DFF_P_
       20   27.8  101.5   86.4   86.4 ^ u_row_input.skid_valid$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
       11    8.1   54.9   58.3  144.7 ^ place1860/Y (BUFx2_ASAP7_75t_L)
   ...
                                842.5   data arrival time
                                 83.4   slack (MET)

Worst slack by destination in run 2:

.. list-table::
   :header-rows: 1

   * - Destination
     - Slack (ps)
     - Start
   * - warp queue entries
     - 83.4
     - ``u_row_input.skid_valid``
   * - scatter slots
     - 121.3
     - ``u_row_input.skid_valid``
   * - tag buffer
     - 114.1
     - ``u_scatter.a_entry[1]``
   * - row input (``depth_ready``)
     - 127.9
     - ``u_scatter.a_entry[1]``
   * - ring node
     - 218.6
     - ``tile_number[1]``
   * - output ports (``depth_ready``)
     - 244.6
     - ``u_row_input.depth_ready``
   * - from input ports
     - 343.1
     - ``scan_in[1]``

The select between the input row and the skid row drives about 30 loads from ``skid_valid`` before the prefix sum, and costs about 145 ps of the path.
It meets with margin at placement, so the RTL is left as it is.
If the path fails once the clock gates' insertion delay is known, copies of ``skid_valid`` for each group of lanes would shorten it without a new stage.

Hold is repaired only after the clock tree, so the small hold misses at the depth-link input registers stand here.
Clock tree, routing, IR drop and the decks were not run.
Utilization came out 1.2 points under the target because placement removes most of the buffers that synthesis leaves, which the sizing estimate did not subtract, and the outline was kept as sized.
