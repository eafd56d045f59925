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

Sign-off of the same database, which times the tile through its Liberty view, does not list this path among its misses.

Cause
-----

The path was timed again in scratch sta sessions at SS, once flat and once on the tile's view, for the same net and endpoint.
The wire is timed alike in both, and the two parasitic files join correctly at the tile pin (76.05 fF of wire, the top's 74.62 fF plus the tile's own port net of 1.43 fF, each counted once).

.. list-table::
   :header-rows: 1

   * - Item
     - Flat
     - Tile view
   * - load of ``u_ring_west/_78_``
     - 76.8 fF
     - 76.8 fF
   * - wire delay to the tile pin
     - 544.0 ps
     - 543.5 ps
   * - transition at the tile pin
     - 1,647 ps
     - 1,646 ps
   * - after the pin
     - hold buffer 405.2 ps, port buffer 41.8 ps, setup 18.5 ps
     - one constant setup value, -90.7 ps
   * - slack
     - -189.3 ps
     - +144.3 ps

The wire is real. In the routed top, ``west_data[4]`` runs 72 um down the channel between tiles 3 and 4 on M3, 245 um west on M2 in the strip under the tiles, and 39 um up beside tile 0, 358 um in all (10.95 kOhm, 74.6 fF, most of it coupling to its neighbours).
About 28 of the 49 ``west_*`` nets take that route.

Two properties of the tile's view hid it.
``write_timing_model`` writes each setup arc as a constant taken with an ideal input edge, so the view cannot show that a 1.6 ns edge slows the tile's input hold buffer.
It also gives the input pins no ``max_transition``, so neither the top's repair nor the slew check of sign-off counted the 1.6 ns edge at the pin, five times the cells' 320 ps limit.
With the transition at ``hold2464/A`` held at 0, 80 and 320 ps, flat timing gave +136.1, +110.7 and +64.2 ps, which accounts for the whole gap.
The size of the miss rests on the hold buffer's delay table extrapolated to five times its last slew, but the slew fault stands either way.

Fix
---

The tile's timing views now carry ``max_transition : 320`` on every input pin (flow/pxd_tile/abstract.tcl), the cells' own limit, so the top repairs such wires and sign-off checks them.
The top's floorplan also places each ring stage halfway between the spine node and the end tile's ring pins.
Both take effect from the next build of the top.

Shift
-----

On the same netlists:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Result
     - Setup (ps)
     - Hold (ps)
   * - ``func`` at SS
     - FAIL
     - -189.3 (TNS -776.3)
     - 28.8
   * - ``func`` at FF
     - PASS
     - 73.9
     - 8.0
   * - ``shift`` at SS
     - PASS
     - 429.9
     - 31.5
   * - ``shift`` at FF
     - PASS
     - 462.9
     - 9.6
