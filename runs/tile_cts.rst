Clock tree of the tile
======================

The placed tile of ``tile_place`` run 2 was taken through the clock tree with ``make tile-cts``, after the failed trial in ``tile_cts_trial``.
The placement is unchanged, and the hook after the tree reads the SDC again with ``clock_tree_built`` set and repairs setup and hold at both corners.

Cause of the hold misses
------------------------

Trees were built from the same placement in ``build/tile_scratch``, and their hold paths before repair were sorted by endpoint pin, by the clock gate behind the launching and the capturing flop, and by port.
Two causes were found, and a third effect of the repair settings.

The stock tree was built for the platform's clock wire estimate of 51 ohm/um, from ``BUFx16f`` and ``BUFx24``.
It reached the 289 flops of one warp queue entry over up to 31 ps at SS and 32 ps at FF, and all flops over 41 ps at SS.
The tree is now built of ``BUFx12`` alone, with the clock wires estimated on M5 (``set_wire_rc -clock -layer M5``).
It reaches the flops of one entry within 13 ps at SS and 9 ps at FF, and all flops within 33 ps at SS and 23 ps at FF, with a mean insertion delay of 238 ps at SS and 139 ps at FF.

With the tree balanced, the chains stitched by location still had 2,593 shift paths under 15 ps of hold slack, 2,364 of them between flops of different gates.
Most ran from a flop behind one warp queue entry's gate to one behind another entry's gate, since the six entries of 289 flops lie interleaved across the tile.

.. code-block:: text

     107     1    -0.2  SI cross u_warp_queue.g_entry[2] -> u_warp_queue.g_entry[1]
     100    11    -1.9  SI cross u_warp_queue.g_entry[0] -> u_warp_queue.g_entry[3]
      25    23    -6.8  SI cross u_warp_queue.u_hold_gate -> u_warp_queue.g_entry[3]

The chains are now stitched again before the tree (``flow/common/scan_reorder.tcl``), on the placed flops, which do not move.
The flops of each clock gate follow each other, groups are taken west to east and cut into four equal chains, and each group's flops are walked in bands from the end nearer the previous flop.
The chains keep their lengths (808, 809, 808 and 809 flops) and change clock group only 40 times in all.

The remaining misses below zero are the input ports (274 paths, about -21 ps).
Their minimum input delay of 0 is counted from the register nearest the mean arrival, taken early, while the capturing flop is taken late, so the 5% derates on about 140 ps of insertion delay, the 8 ps uncertainty and the flop's hold time add up:

.. code-block:: text

   Startpoint: depth_primitive[5] (input port clocked by clk)
   Endpoint: u_row_input.input_row[69]$_DFF_P_
                    0.0  123.8 v input external delay
                   11.5  136.2 v input218/Y (BUFx2_ASAP7_75t_L)
                          144.6 ^ u_row_input.input_row[69]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    8.0  152.6   clock uncertainty
                    5.0  157.5   library hold time
                        -21.0   slack (VIOLATED)

These need delay on each input.
The hook frees the ``HB`` delay cells for its repair alone, so that one ``HB4xp67`` serves where three buffers were needed.

The hold margin was 15 ps, while hold inside the tile reads 4 to 6 ps worse in flat timing at the top.
Shift paths between neighbouring flops of one gate have 2 to 10 ps of hold slack, and the copies from the input register to the skid register 8 ps.
On the final tree, a margin of 15 ps sent 1,361 endpoints to repair and inserted 2,098 cells, against 363 endpoints and 361 cells at 8 ps.
The margin is now 8 ps.

Results
-------

The three columns use the same placement.
The trial's tree was built again in scratch to count its misses below zero, and gave 3,328 endpoints under 15 ps and a worst slack of -44 ps, against the trial's 3,295 and -44.0 ps.
Endpoints are counted at FF against the margin, as the repair counts them (``RSZ-0046``), and below zero.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - New tree, chains by location
     - New tree, chains by clock gate
   * - hold margin
     - 15 ps
     - 8 ps
     - 8 ps
   * - hold endpoints under the margin
     - 3,295
     - 2,317
     - 363
   * - hold endpoints below zero
     - 1,414 in a rebuild
     - 508
     - 279
   * - hold cells inserted
     - 3,019, then ``RSZ-0060``
     - 2,314
     - 361 ``HB4xp67``
   * - area added by the repair
     - not reached
     - 10.2%
     - 1.6%
   * - setup WNS at SS after repair
     - +13.3 ps
     - +3.4 ps
     - +4.4 ps
   * - hold WNS at FF after repair
     - -32.2 ps
     - +8.0 ps
     - +8.0 ps

The last column is the committed flow.
Its tree has 503 ``BUFx12`` with dummy loads, the cell area is 2,344 um2 with taps, and SLVT cells are 10.5% of the total.
The worst setup paths end at the warp queue entries' clock gate enables, which see the gate's early clock.
Timing was read with the flow SDC, which leaves ``scan_enable`` free and so holds the shift paths as well, and with ``func``, which gave the same figures (hold +11.0 ps at SS).
Hold in ``shift`` alone was not read in OpenSTA, which stops the clock at every gate with ``scan_enable`` held at 1.
