Timing views against the block's own timing
===========================================

Release 1.0 handed over one Liberty view of each level at SS, TT and FF.
The top's fast view gave ``clk`` a minimum clock-tree path of 259.8 ps and a maximum of 175.0 ps, and nothing compared a view with the timing of the block it stands for.

Cause
-----

The views are written by ``write_timing_model`` one corner a session, from the final database, its SPEF and the ``func`` SDC with the port drivers left out.
Its clock-tree path comes from OpenSTA's clock latency search, which picks the earliest and the latest register clock pin by their latency with a macro's internal clock latency added.
The model is then given each pin's latency without that internal part.
At the top, the latest pin is always a tile's clock pin, whose own tree (143 to 266 ps) was dropped from the maximum.
At SS and TT the earliest pin is also a tile pin (tile 7), so the minimum lost its tree too, and at FF it is a top register (``g_core[5].u_egress/warp_data[3]``) with nothing to drop, which put the minimum above the maximum.
The tile's views have no macro inside and were right.
``report_clock_latency -include_internal_latency`` on the same session showed the split: 246.9 ps of network latency at the top register and 183.8 ps at ``u_tile_2/clk`` plus 143.2 ps of the tile's own tree, at FF with the 0.95 and 1.05 derates.
No input of the writer was at fault (each corner's libraries, the tile's view of the same corner, one extraction, the derates and the source latency set aside by the writer itself, ``scan_enable`` at 0).

The view check below found two more faults of the writer.
Each clock-to-output table is the unloaded path plus the driver's Liberty table, which leaves out the block's wire between driver and pin, so the views were early by up to 11.0 ps at the tile and 27.4 ps at the top (``warp_data``, whose drivers stand in the egress units).
And a Liberty table carries one value, the latest arrival, while the earliest at the same output lies up to 18.9 ps (tile, ``xbar_data[7]``) and 27.6 ps (top, ``warp_data[68]``) before it at SS, and 9.3 and 13.2 ps at FF, which a hold check at the integrating level would not see.
The top's views also had no ``max_transition`` on their inputs.

Fix
---

flow/common/timing_view.tcl completes the writer's model, for both levels:

- the clock-tree path is read again from ``report_clock_latency -include_internal_latency`` without derates, as the rest of the view,
- every value of every clock-to-output table is timed again on the netlist, the load set on the pin and the SPEF read again after each change of load (OpenSTA keeps an earlier reduced total as a floor when a port's load falls),
- two views are written for each corner, ``NAME.lib`` with the latest and ``NAME_min.lib`` with the earliest clock-to-output, and the top reads the tile's twin with ``read_liberty -min``,
- every input gets ``max_transition`` 320 ps and every output a ``max_capacitance``, its driver's limit less the net's own wire and pins.

The SDC is read without its port delays, which the writer sets aside in any case, so that none is left behind for the figures taken afterwards.

Check
-----

``make view-check`` times each level's final netlist (``6_final.v``) with sign-off's extraction of each corner, under the same SDC with the same items set aside (scripts/view_figures.tcl).
Input constraints are taken from the worst slack through each input with a zero delay against ``clk`` and no uncertainty, clock-to-output from the worst slack at each output, and the clock-tree path from each register clock pin's arrival plus, for a tile, the tile view's own tree.
scripts/view_check.py reads the views with a Liberty parser of its own and compares.
It fails on a difference above 5 ps that runs/view_check_explained.csv does not explain, on a minimum above its maximum in a view, between the two views or in the netlist, on a fast delay above the typical or a typical above the slow one, and on a missing view, pin, arc or figure.
Its one explanation is ``rst_n`` at the top (setup arcs of -405.7 ps in the view against 545.8 ps from the netlist at SS), an asynchronous input bounded by ``set_max_delay 500 -ignore_clock_latency``, which no setup arc represents.

Clock-tree path, release 1.0 against the views written again from the same databases (run ``release_1_0``), min rise, min fall, max rise, max fall (ps):

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.0
     - Written again
   * - tile slow
     - 195.0, 214.1, 236.1, 265.5
     - the same
   * - tile typical
     - 146.5, 154.6, 176.8, 189.3
     - the same
   * - tile fast
     - 118.9, 121.9, 143.2, 147.7
     - the same
   * - top slow
     - 213.6, 220.9, 258.4, 267.4
     - 408.7, 435.0, 494.5, 532.8
   * - top typical
     - 167.3, 177.7, 205.0, 219.6
     - 313.8, 332.3, 381.8, 408.9
   * - top fast
     - 259.8, 273.6, 175.0, 191.2
     - 259.8, 273.6, 318.2, 339.0

The check on both sets, over the three corners:

.. list-table::
   :header-rows: 1

   * - Largest difference, view less netlist (ps)
     - Release 1.0, tile
     - Release 1.0, top
     - Written again, tile
     - Written again, top
   * - setup, hold
     - 0.00
     - 0.00 (``rst_n`` explained)
     - 0.00
     - 0.00 (``rst_n`` explained)
   * - clock-to-output, latest
     - -10.98
     - -27.35
     - -0.02
     - -0.15
   * - clock-to-output, earliest
     - +18.40 (no earliest view)
     - +26.61 (no earliest view)
     - -0.02
     - -0.15
   * - clock-tree path
     - 0.00
     - -265.48
     - 0.00
     - 0.00
   * - verdict
     - FAIL, 2,381 failures
     - FAIL, 30,997 failures
     - PASS, 10,224 figures
     - PASS, 66,348 figures

Release 1.0's views were checked by giving each as its own earliest-arrival twin.
Their failures include the fast view's ``min 259.84 above max 175.03`` (rise) and ``min 273.63 above max 191.22`` (fall), every input without ``max_transition`` at the top and every output without ``max_capacitance`` at both levels.
With one arc of the corrected fast top view scaled by 1.2 (the rising clock-to-output table of ``warp_valid[0]``), the check failed on that arc alone: ``FF c2o max warp_valid[0] rise max: view 425.89, netlist 354.93, difference +70.95 ps``.
``make view-check-tests`` (tests/view_check/run.sh, in the landing checks) keeps a typed case of a top view that passes and fails on release 1.0's fast clock-tree figures, on an arc scaled by 1.2, on a corner out of order, on the latest table given as the earliest, on a missing output, view file or unparsable figure.

What the check does not cover: the transition tables, the input pin capacitances, the ``shift`` mode, and the tile's views against flat timing of the tile's netlist inside the top (scripts/flat_timing.tcl covers the timing itself).
The top's flow and its sign-off read only the tile's ``NAME.lib`` views, so their hold analysis at a tile output uses the latest arrival, which is optimistic by up to the difference above; flat timing, which reads the tile's netlist, is the check that covers those paths.
