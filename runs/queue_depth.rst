Warp queue depth and throughput
===============================

The testbench was run with ``signoff run signoff/pxd_top.toml --only bench`` in copies of the checkout that differ only in ``WARP_QUEUE_DEPTH``.
The bench and RTL were those of the commit that set the depth to 6.

.. list-table::
   :header-rows: 1

   * - ``WARP_QUEUE_DEPTH``
     - Tile cells (runs/trial_synthesis.rst)
     - ``quads_per_cycle``
     - ``warp_latency_cycles``
     - Runs passed
   * - 2
     - 9,971
     - 32
     - 9
     - 11 of 12
   * - 4
     - 11,577
     - 32
     - 9
     - 12 of 12
   * - 6
     - 13,776
     - 32
     - 9
     - 12 of 12

At depth 2 the sustained workload still delivers 32 quads a cycle, because the beat-1 hold register frees an entry one edge after its grant arrives (review finding R2).
The run that fails at depth 2 is ``test=cases``, in its check of the rate around a row that flushes a partial warp and completes its own:

.. code-block:: text

   BENCH FAIL, after: ERROR edge 143: tile 0 needed 10 edges for 8 rows around a flush-and-complete row

Two entries cannot absorb the two warps that such a row issues together while the link still carries the warp before them, so ``depth_ready`` falls for two cycles.
Depths 4 and 6 hold the rate.
Depth 6 is kept, since it is the allowed depth nearest the planned tile size and the throughput is unchanged there.
