Top rebuilt: scan_enable free, spine fences lifted, new grid, tile views with input slew limits
==============================================================================================

The top was built again from synthesis (``make top-route``, then ``make top-eco``, eight threads) after four changes, each from a finding of the first whole sign-off run (runs/top_signoff.rst) or of flat timing (runs/top_flat_timing.rst):

- The flow reads constraints/pxd_top.sdc with ``scan_enable`` free, so that its tree is built and the scan inputs are timed.
- The spine's regions are removed after global placement, and the two ring stages get regions halfway along their runs (runs/top_ir_spine.rst).
- The grid has M5 straps every 2.7 um, and M8 and M9 straps of 1.5 um every 5 um a net.
- The tile's timing views carry a 320 ps ``max_transition`` on every input pin.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 5 min
     - worst placed row under the egresses 74% (90% before)
   * - clock tree and repair
     - 3 min
     - setup +70.2 ps, hold +19.9 ps, 3,703 hold buffers (420 before)
   * - global routing and repair
     - 36 min
     - no overflow (M2 49.0%, M4 44.8%, M5 21.9%, M6 40.8%, M7 1.8%); setup -12.7 ps, hold -28.8 ps on 5 endpoints
   * - detailed routing
     - 66 min, 26.6 GB
     - 0 violations after 9 iterations (27,087, 9,148, 7,561, 787, 130, 14, 2, 2, 0), 489,288 vias
   * - flow's final report
     -
     - setup -6.9 ps (1 endpoint), hold met, 392 slew violations, design area 39,778 um2

The hold buffers grew eightfold because the scan inputs are now timed with the flow's 20 ps hold margin, where before the case analysis on ``scan_enable`` left them untimed.

Global routing and hold
-----------------------

After global routing, repair_timing stopped with five scan inputs below zero (RSZ-0064), four of them on the spine node's ``link_enable`` flops behind its link gate:

.. code-block:: text

   u_spine_node/link_enable[3]$_SDFF_PN1_/SI   474.39  445.60  -28.79 (VIOLATED)
   u_spine_node/link_enable[5]$_SDFF_PN1_/SI   473.73  459.64  -14.09 (VIOLATED)
   g_core[3].u_egress/warp_data[14]$_SDFF_PN0_/SI  471.76  459.38  -12.37 (VIOLATED)

The capture clock reaches the link gate through the west half of the trunk, whose first buffer read 178.3 ps at FF on global-route parasitics (80.7 ps at the tree), while the launching mirror flop is clocked through the east half at 118.9 ps (69.8 ps at the tree).
The trunk's first level is about 125 um of wire each way from the clock pin, and its two halves came out 60 ps apart once routed.
The gate before detailed routing was changed to let a few hold misses through to the ECO, which places a delay cell in front of any endpoint that its repair leaves.
After detailed routing hold was met in the flow's report, so no such cell was needed.
A wider rule on the trunk's nets, or balancing the branches again after global routing, is the lasting fix and was not tried.

Flat timing
-----------

scripts/flat_timing.tcl on the routed top before its ECO and the tile's final netlist and parasitics (``make top-flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Result
     - Setup (ps)
     - Hold (ps)
   * - ``func`` at SS
     - FAIL
     - -6.9 whole design (TNS -10.29), -1.9 across the tile boundary (u_tile_2 ``xbar_data[44]`` to the ``g_core[7]`` egress), +29.1 inside the tiles
     - +8.7 whole design, +41.4 across the boundary
   * - ``func`` at FF
     - PASS
     -
     -
   * - ``shift`` at SS
     - PASS
     -
     -
   * - ``shift`` at FF
     - not seen
     -
     -

The whole-design miss is the top's own setup miss above, which sign-off on the tile's views also lists.
The ring-input miss of 189.3 ps (runs/top_flat_timing.rst) is gone with the views' input slew limit and the ring stages placed halfway.
The run of ``shift`` at FF was cut off when the machine stopped, so its result was not seen.
