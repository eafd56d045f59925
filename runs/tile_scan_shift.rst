Scan shift on the tile netlist
==============================

``make tile-scan-check`` runs ``scripts/scan_shift.py`` on the final netlist of ``tile_route``.
Cell models are written by Yosys from the kit's TT Liberty into ``build/pxd_tile/scan_shift``, with a model of the ICG clock gate added, since Yosys leaves out its latch.
Flop outputs change 1 ps after the clock edge in the models, so that no flop behind a later branch of the tree samples its neighbour's new value.
With ``scan_enable`` high and every other input low, a random pattern of 1,682 bits is shifted into each of the four chains.
The lengths come from the flow's chain report, which must name every scan flop of the netlist once.
Each bit at ``scan_out`` is compared from the cycle at which the first input bit arrives, inverted once for each flop of the chain.

.. code-block:: text

   SCAN PASS 4 chains, lengths 808 809 808 809, 3498 bits checked

The check was shown to fail on a copy of the netlist from the clock tree stage in which two neighbouring flops of chain 0 (``u_scatter.slot_q[61]`` and ``u_scatter.slot_q[41]``) had their SI nets exchanged.
The first of them then feeds itself, and the chain is one flop short:

.. code-block:: text

   wrong bit: chain 0, cycle 810, scan_out 0, expected 1
   wrong bit: chain 0, cycle 815, scan_out 0, expected 1
   SCAN FAIL 432 of 3498 bits wrong

.. list-table::
   :header-rows: 1

   * - Netlist
     - Bits checked
     - Wrong bits
     - Result
   * - final
     - 3,498
     - 0
     - pass
   * - clock tree stage
     - 3,498
     - 0
     - pass
   * - clock tree stage, two SI nets exchanged
     - 3,498
     - 432
     - fail

The simulation has no delays, so it shows the chains' connections and inversions, not their timing, which sign-off reads in ``shift`` mode.
Capture with ``scan_enable`` low was not simulated.
