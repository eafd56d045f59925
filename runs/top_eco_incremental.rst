Top ECO that routes only what it repairs
========================================

Until commit 8636144 the top's ECO removed the wires of every signal net whenever it had anything to repair, and routed the whole top again from a new global routing.
In run ``top_clock_single`` that turned one slew violation into 52 pins over the 320 ps limit at SS (runs/top_clock_single.rst), and in ``top_spine_48`` it mended 260 pins and put 249 others over (runs/top_spine_depth.rst).
The script's own comment gave the reason for the full reroute: on an earlier run that kept every wire but those of the changed nets, the router's first pass reached 2.9 million violations.
That run, like the ECO up to then, extracted the routed database in the same session in which it routed, and extraction drops the wires' patches (runs/full_signoff.rst, run ``top_eco_copy``), so the router started from a database that had lost them.

Changes
-------

* Extraction runs in a session of its own (flow/pxd_top/eco_extract.tcl), and the ECO reads the routed database fresh, with that SPEF at both corners.
* ``global_route -start_incremental`` is called before the repair, so that global routing records the nets that the repair changes and routes only those at ``-end_incremental``.
  The repair itself still estimates changed nets from placement, because an incremental update inside ``repair_timing`` once stopped the ECO with GRT-0703.
* Only nets whose pins changed or moved lose their wires.
* The detailed router routes every net that has a non-default rule again, even with its wires in place.
  Those nets (the 44 clock nets with the tree's double-spacing rule) lose the rule while the router runs and get it back before the database is written.
* The routed result is reported on a new extraction, made after the database is written (``FLW-0431 after routing``).
  The figure before routing is labelled as an estimate, because it rests on placement estimates for every changed net.

Trial on the routed top of ``top_clock_single``
-----------------------------------------------

The routed database of ``top_clock_single`` was copied into a build folder of its own and the ECO run on it twice, first without the hold on the non-default-rule nets (commit 8636144), then with it (commit 29412cf).
On its extraction the database read setup +19.6 ps, hold +12.2 ps and one slew violation, which ``repair_design`` mended with two buffers on one net.
Nets whose routing changed were counted by comparing each net's routing in the DEF of the database before and after the ECO, geometry only.

.. list-table::
   :header-rows: 1

   * - ECO
     - Nets changed by the repair
     - Existing nets with new routing
     - Detailed routing
     - After routing, ECO's extraction
     - Whole sign-off of the result
   * - full reroute (``top_clock_single``)
     - 3
     - 19,182 of 30,006
     - 30 min at 14 threads, 29.8 GB, 7 iterations
     - not reported by that version
     - 52 / 19 / 8 pins over 320 ps at SS / TT / FF
   * - changed nets only, 8636144
     - 3
     - 150 (the 44 clock nets with the tree's rule, 7 other clock nets and 99 signal nets)
     - 29.7 min at 6 threads, 25.6 GB, 5 iterations (209, 162, 162, 4, 0 violations)
     - setup +19.6 ps, hold +12.3 ps, no slew or capacitance violation
     - routing, LVS, electrical and slack pass; port skew 53.7 ps at SS against 50 ps (76 of 1,149 port registers over)
   * - changed nets only, rule nets held, 29412cf
     - 3
     - 2 (net17463, the repaired net, and net18255 beside it), and the 2 new nets
     - 16.3 min at 12 threads, 27.5 GB, 4 iterations (49, 2, 2, 0)
     - setup +19.6 ps, hold +12.2 ps, no slew or capacitance violation
     - routing, DRC, LVS, electrical and slack pass; port skew 53.4 ps at SS, the same 76 port registers over

The whole ECO took 20.3 min at 12 threads, against about 36 min for the full reroute at 14 (its extraction was written at 09:00 and its log ended at 09:34).
The router still visits the whole die in each iteration, so its time follows the size of the top, not of the change, and memory is much the same.

Sign-off of the result of 29412cf (``--only routing,drc,lvs,clocks,electrical,slack``, 3 cores):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 258 s
   PASS  slack        30 of 30 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 370 s
   PASS  routing      6 of 6 items passed, 926 s
   FAIL  clocks       9 of 11 items passed, 1373 s
           fail port_skew/func/SS/clk: 0.053389 ns (at most 0.05), g_core[1].u_egress/warp_data[53]$_SDFF_PN0_/CLK at 0.5468, mean 0.4934; 76 of 1149 port registers over
   PASS  drc          3 of 3 items passed, 3447 s
   figures: wire_length_um=8.1121e+05 period_ns=1 setup_slack_ns=0.041505 hold_slack_ns=0.012178

The port skew miss is not the ECO's.
The routed database of ``top_clock_single``, taken through the final report without any ECO and judged by ``--only clocks``, reads 53.408 ps at the same register with the same 76 over.
The full reroute of that trial happened to bring it to 25.1 ps, and it was not seen then.
Its cause was not traced.
The registers over are behind egress 1's clock gate, and in ``full_signoff_margin``, whose placement that trial kept, the gate branch buffers stood 25 to 32 um from their gates, egress 1's at 30.5 um (runs/top_clock_pins.rst).
The flow now puts them back beside their gates, and ``top_clock_pins`` read 29.3 ps.
The ``clocks`` group also failed on its pending row, which the tree of ``top_clock_single`` no longer needed.

The tile's ECO (flow/pxd_tile/eco.tcl) already removed only the wires of nets whose pins changed, read its parasitics from the final report's SPEF and never extracted in its own session, so it was left as it is.
Its repair path has not run since run ``tile_eco`` (runs/tile_eco.rst), since the tile has had nothing to repair.
It does not hold the nets with a non-default rule, so a repair there would route the tile's tree nets again; this was not changed, because it could not be tried on a tile with something to repair in this round.

The retry after DRT-1231 (a pin without an access point) is still in the top's ECO and has never run.
