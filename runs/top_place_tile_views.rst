Top placement on the tile's own views
=====================================

The top was synthesized, floorplanned and placed at 1.0 GHz with the tile as a macro, from views that the tile flow's abstract script wrote.
The tile was not yet routed, so every figure here is an estimate on placement parasitics and ideal clocks.

Tile view written before the tree
---------------------------------

The first view came from the tile's placed database (3_place).
It gave the tile's clock pin a ``max_clock_tree_path`` of 685.5 ps, the delay of the unbuffered clock net into 171 fF of flip-flop clock pins, while its output arcs were measured with an ideal clock.
With ideal clocks at the top, the tile's outputs then arrived before the edge::

   -556.0 -556.0 ^ u_tile_0/xbar_data[13] (pxd_tile)

so every path out of a tile looked about 685 ps easier than it is.
A second trial used a copy of that view with the clock tree path set to zero, which made the outputs start at 131 ps.
The run below uses views written from the tile's database after its clock tree (4_cts), whose clock tree path (246 ps at SS, 128 ps at FF) and output arcs agree, so that with ideal clocks the tile's registers line up with the top's, as the top's tree will place them.
The tile flow's ``tile-abstract`` target writes its views from the newest of 3_place, 4_cts and 6_final, and the views it wrote from 3_place carry the same fault.

Placer divergence in the egress regions
---------------------------------------

Routability-driven global placement inflated the spine cells until the egress regions overflowed, and the placer stopped::

   [INFO GPL-1012] Total routability artificial inflation: 4449.56 (+198.82%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The spine's rows are about 11% used, and its congestion comes from the beat buses that pass over it, which inflating cells cannot relieve.
``GPL_ROUTABILITY_DRIVEN`` is now 0, and placement converges.
The arbitration region was also widened from a fixed 60 um to the width at which its cells fill 35% of it (80 um), which removed the placer's warning that the 0.45 target density was too low for that region.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - 3_place view, routability on
     - 4_cts view, routability off
   * - global placement
     - GPL-0305
     - converged
   * - worst setup slack, ``func`` at SS
     - not placed
     - +143.1 ps
   * - TNS, ``func`` at SS
     - not placed
     - 0
   * - beat path, tile 0 to egress 7, at SS
     - +885.8 ps (3_place view, placed with routability off)
     - +266.8 ps
   * - worst hold slack at FF, before hold repair
     - not placed
     - +1.3 ps
   * - global-route overflow
     - not routed
     - 0

The top has 12,791 cells of its own after synthesis and 19,296 after placement, with 7,690 tap cells aside.
Of the placed cells, 9,557 are buffers and inverters: the port buffers, the beat-bus repeaters and the repair.
29.2% of the placed cells are SLVT.
The spine's rows hold 2,158 um2 of cells in 19,079 um2, a utilization of 11.3%.

The worst setup path runs from the head of one request mirror through core arbiter 5, the OR of the eight arbiters' grants and back into mirror 5's shift mux, arriving at 798 ps against 941 ps.
The beat path from tile 0 to egress 7 crosses about 430 um through four ``BUFx2`` repeaters and arrives at 674 ps.
The worst hold paths run from a tile's output register into the egress data registers at FF, and are left to hold repair after the tree.

Global routing on M2 to M7 ended without overflow after 15 extra iterations, with 867 mm of wire, and took 8 minutes 36 seconds::

   M4              760164        342274           45.03%             0 /  0 /  0
   M6              548572        213660           38.95%             0 /  0 /  0
   Total          4433124       1381178           31.16%             0 /  0 /  0

The full flow from synthesis to placement took 6 minutes 45 seconds on four threads.
``signoff run --early`` on the placed database, with a trial configuration holding the port entries listed for signoff/pxd_top.toml, passed lock, placement, constrained, exceptions and sdc.

Not checked: the clock tree, hold repair, detailed routing, IR drop, the crossings check, and any timing with the tile's routed views.
