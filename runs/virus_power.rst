Virus power against the sustained workload
==========================================

``scripts/compare_power.py pxd_tile`` ran signoff's power check on the routed tile of ``tile_route`` twice, once with the virus (``test=virus``, 1,000 ns window) and once with the sustained workload (``test=workload``, 2,000 ns window), at the typical corner, with the activity of instance ``u_tile_0``.
Registers keep their hierarchical names after synthesis, so units are compared by their registers and their clock buffers; the combinational cells are anonymous.

.. code-block:: text

   item                                 virus mW  workload mW   ratio
   total                                  7.2249       7.2544   0.996
   sequential                             2.5243       2.4497   1.030
   combinational                          3.1140       3.0695   1.014
   clock                                  1.5866       1.7351   0.914
   u_row_input registers and clock        0.8274       0.6457   1.281
   u_scatter registers and clock          0.4012       0.5584   0.718
   u_tag_buffer registers and clock       0.1486       0.1085   1.369
   u_warp_queue registers and clock       1.1085       1.0960   1.011
   FAIL the virus draws less than the workload in: total, clock, u_scatter registers and clock

The virus draws 0.4% less than the sustained workload in the tile, and its scatter registers draw 28% less, although its combinational and sequential power are higher.
The cause is the row rate.
A fully covered row fills a warp of its own, and a tile issues one warp every two cycles, so the virus is accepted at one row every two cycles.
The sustained workload's rows carry four quads and are accepted every cycle.
The assembly register and its clock gates are therefore loaded half as often under the virus, and the clock tree below them toggles half as often, which outweighs the virus's fuller datapath.
Every tile moves 4 quads a cycle in both runs.

No change within the virus's definition (every row fully covered, complemented lanes, a new screen tile each row) raises its row rate, since the rate is set by the warp issue limit.
The miss stands in signoff/pending as ``virus_power``, and the IR analysis still uses the virus, as specified.
The top level's comparison waits for its routed database.
