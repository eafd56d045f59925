Flat timing of the top with its eight tiles
===========================================

``make top-flat-timing`` (scripts/flat_timing.tcl) read the top's final netlist and parasitics from before the ECO (``top_final``), the tile's final netlist, and the tile's parasitics once for each instance with ``read_spef -path``, in one sta session for each mode and corner.
It reports the worst path of the whole design, the worst that crosses a tile boundary, and the worst inside each tile in place.

.. code-block:: text

   flat func slow: mean clock arrival 490.5 ps
   setup, func at slow
     whole design                         -189.3 ps  u_ring_west/out_data[4]$_DFF_P_/QN -> u_tile_0/ring_data[4]$_DFF_P_/D
     across the tile boundary             -189.3 ps  u_ring_west/out_data[4]$_DFF_P_/QN -> u_tile_0/ring_data[4]$_DFF_P_/D
     inside u_tile_0                        29.1 ps  u_tile_0/u_row_input.skid_valid$_SDFF_PN0_/QN -> u_tile_0/u_warp_queue.entry[1666]$_DFF_P_/D
   hold, func at slow
     whole design                           28.8 ps  u_tile_3/u_warp_queue.entry[217]$_DFF_P_/QN -> u_tile_3/u_warp_queue.entry[199]$_DFF_P_/SI
     across the tile boundary               45.7 ps  scan_in[16] -> u_tile_4/u_scatter.slot_q[137]$_DFF_P_/SI
   tns max -776.33

   flat func fast: mean clock arrival 314.5 ps
     whole design (setup)                   73.9 ps  u_ring_west/out_data[4]$_DFF_P_/QN -> u_tile_0/ring_data[4]$_DFF_P_/D
     whole design (hold)                     8.0 ps  u_tile_0/u_warp_queue.entry[1563]$_DFF_P_/QN -> u_tile_0/u_warp_queue.entry[1558]$_DFF_P_/SI
     across the tile boundary (hold)        11.4 ps  depth_tag[8] -> u_tile_1/u_row_input.input_row[256]$_DFF_P_/D
   PASS: flat func at fast

Inside the tiles, setup in place is 28.3 to 29.1 ps at SS and hold 8.0 ps at FF, the same hold as the tile's own sign-off.

The boundary misses at SS sit on the ring input of ``u_tile_0``.
The worst path launches at the spine's west ring stage 80 ps after tile 0's capture flop is clocked, and its data takes 933.6 ps from the stage's ``INVx2`` output (76.8 fF of load, 123.7 ps slew) to the output of the tile's input hold buffer ``hold2464`` (``HB4xp67``):

.. code-block:: text

   540.8  540.8   clock network delay (propagated)
    73.0  613.7 ^ u_ring_west/out_data[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    30.5  644.3 v u_ring_west/_78_/Y (INVx2_ASAP7_75t_SL)
   933.6 1577.9 v u_tile_0/hold2464/Y (HB4xp67_ASAP7_75t_L)
    42.2 1620.1 v u_tile_0/input314/Y (BUFx2_ASAP7_75t_L)
   460.4 1460.4   clock network delay (propagated)
  -189.3          slack (VIOLATED)

Sign-off of the same database, which times the tile through its Liberty view, does not list this path among its misses, so the two analyses disagree by about 190 ps on it.
The cause was not found in this pass.
Candidates are the join of the top's and the tile's parasitics at the tile pin, and the tile view's setup arc for an input slew of 124 ps, well above the slews at which the tile was closed.
The ``shift`` sessions had not finished when this record was written.
Flat timing stands as a listed miss (``flat_timing`` in signoff/pending).
