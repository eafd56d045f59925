Scan shift through the top and its tiles
========================================

``make top-scan-check`` ran scripts/scan_shift.py on the top's final netlist from ``top_final`` (before the ECO) together with the tile's final netlist for all eight instances, in Icarus Verilog with the kit's cells read from Liberty.
The spine's four chains come from the top's chain report, and each tile instance's four chains from the tile's, brought to ``scan_in[4*k+j]`` and ``scan_out[4*k+j]`` of the top for chain ``j`` of ``u_tile_k``.
The script first checks that every scan flop of each netlist is on exactly one chain.

.. code-block:: text

   SCAN PASS 36 chains, lengths 808 809 808 809 ... 808 809 469 470 469 470, 32838 bits checked

With a chain report in which one spine flop was moved from chain 32 to chain 33, the same run failed, as it should:

.. code-block:: text

   wrong bit: chain 33, cycle 475, scan_out 0, expected 1
   SCAN FAIL 1207 of 32838 bits wrong

The shift runs at 100 MHz without cell delays, so it shows the chains' order and connections, not their timing, which sign-off's ``shift`` mode covers.
The first attempt on an earlier top netlist did not compile, because clock buffers and their nets shared names (runs/top_final.rst).
