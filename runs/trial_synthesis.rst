Trial synthesis of the tile
===========================

The tile was synthesized at three warp queue depths with the tile flow's own synthesis step (``make tile-synth``), in copies of the checkout that differ only in ``WARP_QUEUE_DEPTH`` in rtl/pxd_pkg.sv.
Counts are Yosys's mapped cells before placement, with ASAP7 LVT and SLVT cells allowed and DFFHQx4 left out.

.. list-table::
   :header-rows: 1

   * - ``WARP_QUEUE_DEPTH``
     - Cells
     - Cell area (um2)
   * - 2
     - 9,971
     - 1,368
   * - 4
     - 11,577
     - 1,608
   * - 6
     - 13,776
     - 1,912

Each queue entry adds about 1,100 cells, most of them the entry's 280 flip-flops and its share of the read select.
The plan's 24,000 cells a tile is not reached at any allowed depth, so the depth is set to 6, the one nearest the plan, and the planned size in doc/plan.rst is corrected to the measured count.
No logic was added to approach the estimate.

The sustained throughput at depth 6 and the trial at depth 2 are recorded with the testbench's ``test=workload`` run in runs/queue_depth.rst.
