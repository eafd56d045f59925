Tile edge straps (run ``tile_edge_straps``)
==========================================

The tile's whole sign-off on the row-alternating virus (run ``tile_virus_rows``, runs/virus_power.rst) found the VSS drop over the tile's 0.5% share:

.. code-block:: text

   fail drop/VSS: 0.53% (3.71 mV at clkbuf_leaf_10_u_row_input, 34.452 2.16)
   pass drop/VDD: 0.475%

Cause
-----

The drop maps of that run, taken row by row, put the worst rows of each net on opposite edges:

.. list-table::
   :header-rows: 1

   * - Rows
     - Worst VSS drop (mV)
     - Worst VDD drop (mV)
   * - y = 1.08 to 3.24 um (south edge)
     - 2.69 to 3.71
     - 1.00 to 2.03
   * - y = 6.48 to 7.02 um
     - 1.27 to 1.29
     - 1.51 to 2.02
   * - y = 80.73 to 83.43 um (north edge)
     - 0.89 to 1.60
     - 2.44 to 3.32

The M6 straps repeat every 7.68 um, VDD on track 20 and VSS on track 100 of each period.
So the first VSS strap lies at 6.416 um and the rows below it reach VSS only through the M5 straps, 4 to 5 um of them, while VDD has a strap at 1.296 um.
The north edge is the mirror image: the last VDD strap lies at 78.096 um and the last VSS strap at 83.216 um.
The row input register and its clock leaves sit along the south edge, where the ``depth_*`` pins enter, and since the virus loads that register on every edge they draw the most current there.

Fix
---

flow/pxd_tile/pdn.tcl adds one strap of the missing net at each edge, 10 tracks from the last strap of the other net and outside the bands: VSS on track 30 (1.936 um) and VDD on track 1290 (82.576 um).
They are M6 supply pins like the others, so the top's M7 straps, which connect to every M6 pin of the tile, land on them at the same six points a net as on the others.
signoff/pxd_tile.toml feeds the tile's IR run at those 12 new points as well.

Estimate before the rebuild
---------------------------

The grid of the routed tile of run ``tile_virus_rows`` was generated again with ``pdngen`` from the changed script, and ``analyze_power_grid`` was run on it with the instance powers, layer resistances and feed points that that run's ``ir`` item used.
The same run on the unchanged grid gives exactly the sign-off's figures, 3.71 mV on VSS and 3.32 mV on VDD.
Signal wires were left in place, so the new straps overlap some of them; the drop does not depend on them.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS worst drop
     - VDD worst drop
   * - periodic straps only (sign-off of ``tile_virus_rows``)
     - 3.71 mV (0.53%)
     - 3.32 mV (0.475%)
   * - with the two edge straps (estimate)
     - 1.73 mV (0.247%), at ``clkbuf_leaf_9_u_row_input.input_clk`` (37.85, 4.32)
     - 2.03 mV (0.290%), at (30.02, 3.51)

This is an estimate on the old placement and routing.
The tile flow through placement with the new grid passes the tile's floorplan check (``make tile-place tile-check``).

Rebuild and sign-off (run ``tile_grid_signoff``)
-------------------------------------------------

The tile was then rebuilt from commit 5f79f8c, which also changes its global routing (runs/tile_route_layers.rst), in a clean build folder of its own (``make tile-final tile-eco`` at the flow's 8 threads), and its whole sign-off was run there with ``--record`` and without the pending row for the VSS drop:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 660 s
         note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 72 points of power.sources
   OPEN  mutants      1 of 2 items passed, 827 s
   SIGNOFF OPEN pxd_tile (not signed off): 24 passed; open: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_virus_rows``
     - ``tile_grid_signoff``
   * - VSS worst drop
     - 3.71 mV (0.53%)
     - 1.81 mV (0.259%), at ``clkbuf_leaf_9_u_row_input.input_clk`` (37.85, 4.86)
   * - VDD worst drop
     - 3.32 mV (0.475%)
     - 2.20 mV (0.314%), at ``_14644_`` (36.15, 5.13)
   * - virus power
     - 7.891 mW
     - 7.841 mW
   * - setup, hold (worst over modes and corners)
     - +12.4 ps, +7.2 ps
     - +33.1 ps, +5.7 ps
   * - wire
     - 88,086 um
     - 88,210 um

The pending row for the tile's VSS drop was removed, and the new figures are in runs/signoff.csv.
``lock`` reads not applicable here because the build folder lay outside the checkout's usual place; the limits files are those of the checkout.
``scripts/compare_power.py pxd_tile --cores 6`` on the rebuilt tile passes: 7.841 mW under the virus against 7.312 mW under the workload (1.072); as before, the clock (0.901) and the scatter's registers (0.589) draw less under the virus, and only the totals are judged.
``make tile-instance-ir`` on the rebuilt tile passes on all eight instances, each with its own virus activity: 7.836 to 7.841 mW, worst drop 0.314% VDD and 0.259% VSS, the same cells on every instance.
``make tile-scan-check`` passes: 4 chains of 808 and 809 flops, 3,498 bits.
The tile's abstract (``make tile-abstract``) was not written from the rebuilt tile.
The top and the flat timing were not rebuilt on it, so their recorded figures rest on the tile of ``tile_virus_rows``.
