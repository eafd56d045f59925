Clock tree trial on the placed tile
===================================

The placed tile of ``tile_place`` run 2 was taken through the ORFS clock tree step in a scratch folder, to try the hook that reads the SDC again and repairs after the tree.
The hook ran as intended: the SDC was read with ``clock_tree_built`` set, and setup was repaired from -38.6 ps, at the clock gates' enables, to +13.3 ps.
Hold repair then failed:

.. code-block:: text

   [INFO RSZ-0046] Found 3295 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -43.966 | -14794.003 | u_warp_queue.xbar_last$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3019 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Two groups of paths miss hold.
The scan paths miss because the chains are stitched by location only, so a flop often feeds the SI of a flop behind another clock gate (six warp queue entries of 289 flops, 16 tag buffer entries, 8 scatter slots, the output and hold registers), and the tree builder balances gated branches against each other only coarsely.
The depth-link input registers miss because their inputs have a minimum delay of 0 from the mean clock arrival while their own clock, behind the row register's gate, arrives later than the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After the hook's repair
   * - setup WNS at SS
     - -38.6 ps
     - +13.3 ps
   * - hold WNS at FF
     - -44.0 ps
     - -32.2 ps
   * - hold TNS at FF
     - -14.8 ns
     - -3.1 ns
   * - hold buffers
     - 0
     - 3,019

The clock tree is not a committed stage of the tile yet, so nothing changed in the flow.
The next attempt should keep the flops of each clock gate together in a chain before ordering them by location, so that consecutive flops share a branch, and look at the gated branches' insertion delay before repairing the inputs.
