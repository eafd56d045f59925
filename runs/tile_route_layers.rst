Tile routing layers (run ``tile_route_layers``)
==============================================

The tile's detailed routing took 61 minutes of its 2-hour build in run ``full_signoff``, 6 h 17 min of CPU time at 8 threads for 14,954 nets, and its first two iterations alone took 3 h 43 min of CPU time.
Global routing, with the platform's 25% adjustment on every layer, had left the wiring on the two lowest layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              103900         41549           39.99%
   M3              155175         76084           49.03%
   M4              118451         18396           15.53%
   M5              114014         15921           13.96%
   M6               48227           145            0.30%

M2 and M3 also carry the cells' pin access, and the router's violations after its first iteration were almost all there (1,944 end-of-line keep-out and 979 recheck markers on M2, 702 rechecks on M3).

Trial
-----

The clock-tree database of that build was routed twice on the same machine on the same day, at 3 threads, through the router's first two iterations: once with the platform's adjustment and once with M2 reduced by 60% and M3 by 45% (``drt_probe`` runs: ``global_route -congestion_iterations 30``, then ``detailed_route -droute_end_iter 1``).
The flow's repair after global routing was left out of both, and clock nets were allowed on M2 to M6 in both.

.. list-table::
   :header-rows: 1

   * - Global routing
     - Usage M2 / M3 / M4 / M5
     - Iteration 0: CPU, violations
     - Iteration 1: CPU, violations
     - Wire, vias after iteration 1
   * - platform, 25% on M2 to M6
     - 41.3 / 49.6 / 14.1 / 12.4%
     - 65.1 min, 5,948
     - 103.3 min, 1,094
     - 87,835 um, 166,044
   * - M2 60%, M3 45%, others 25%
     - 54.2 / 58.2 / 26.1 / 26.5% of the smaller capacities (27,483 and 61,680 on M2 and M3)
     - 56.5 min, 4,633
     - 86.9 min, 658
     - 87,345 um, 158,591

The two iterations took 15% less CPU time and left 40% fewer violations, with less wire and fewer vias.
``flow/pxd_tile/fastroute.tcl`` now sets these adjustments for the tile.

Rebuild
-------

The tile's rebuild from commit 5f79f8c (with the edge straps of runs/tile_edge_straps.rst, run ``tile_grid_signoff``), at the flow's 8 threads, while the top's sign-off and a landing-check run shared the machine:

.. list-table::
   :header-rows: 1

   * - Detailed routing
     - ``full_signoff``
     - ``tile_grid_signoff``
   * - violations after each iteration
     - 5,964, 841, 669, 35, 1, 1, 0
     - 4,889, 492, 422, 10, 0
   * - CPU time, elapsed
     - 6 h 17 min, 58 min
     - 4 h 04 min, 41 min
   * - wire, vias
     - 88,062 um, 165,943
     - 88,210 um, 158,672

The routed tile met timing with nothing for the ECO to repair (``FLW-0962 nothing to repair``), and the flow's report gives +33.15 ps of setup slack against +12.37 ps on the earlier build.
The whole tile, from synthesis to GDS, took 64 minutes.
