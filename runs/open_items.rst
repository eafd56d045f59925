Open items
==========

Every sign-off check that does not pass stands in signoff/pending with its figure; an own check of the project's that fails has no row there and would be listed below with its figure; in run ``rtl_armed`` every own check passed.
This page gives the longer account behind each row and the weaknesses that are known but carry no row.

Tile mutants (``pxd_tile:mutants:all``)
---------------------------------------

The tile's benches catch 23 of the 30 mutants of the 'all' draw against a bar of 26; the control draw passes.
In runs ``rtl_repair`` and ``rtl_armed``, on the RTL of 831c8da and of 93b6273, the draw holds other mutants than before and again seven survive, the same seven in both runs: six (10, 12, 13, 16, 23 and 25) sit in the tag buffer's bookkeeping of single entries and in the scatter's ``tag_available`` term, as all seven did in release 1.1, and survivor 9 drops the reset of the row input's ``row_held``.
``row_held`` is loaded at every edge with ``row_valid && !row_taken``, and ``row_valid`` is low from the first edge of a reset on, because the input and skid registers' valid terms clear then, so ``row_held`` is low from the second edge of any reset and the tile's reset lasts at least four; this was argued from the RTL, not proved, and no port test can show the survivor within the specified minimum reset.
Each of the six shows at the ports only if the tag buffer becomes full, if an issue names an entry whose ended flag is set, or if entry 15 is allocated.
At queue depth 6 at most 14 of the 16 entries are ever valid (design review finding T1), no issue names an ended entry, and ``tag_available`` never falls.
These three facts are assertions on the tile's RTL, proved for every state reached from reset by ``make proofs`` (ten SBY tasks on ``smtbmc z3``, joined by the argument in doc/verification.rst under Proof), and the bound one lower fails with a counterexample (``make proofs-bad-bound``).
Three attempts were made on the survivors (runs/mutants.rst).
The entry reuse trials of ``test=tagbuffer`` caught three of them (20 to 23 of 30).
In release 1.1's draw each of the other seven was then argued against the ports.
The third attempt proved the facts under those arguments and looked again for port sequences, with resets in mid-traffic and the crossbar grant held low among them, and found none that shows a survivor.
The design and the draw were left as they are, so the row stays.

Top levels (``pxd_top:levels:*``)
---------------------------------

The top's ``levels`` check passes only when the tile's own whole run says PASS, and the tile's says OPEN on the row above.
Everything else in the top's whole run is recorded in runs/rtl_armed.rst.

Known weaknesses without a row
------------------------------

* Hold at the tiles' outputs. Since commit 45a0f22 (run ``release_1_1``) the top's flow reads each tile view's earliest-arrival twin (``pxd_tile_NAME_min.lib``) as the minimum of its corner wherever it times hold: after the tree, after global routing and in the ECO (flow/pxd_top/tile_min_views.tcl). Its hold repair at the tile outputs is therefore exact to the views' own accuracy, within 0.15 ps of the tile's timing (runs/view_check.rst). Both whole sign-offs still read only each tile view's latest arrival, as the ``signoff`` command's [[macro]] takes one Liberty file a corner, so the top's sign-off hold figures at tile outputs stay optimistic by the difference to the earliest, up to 9.4 ps at FF and 18.8 ps at SS in run ``rtl_armed`` (runs/view_check.rst). Flat timing, which reads the tile's netlist and extraction, times those paths exactly, and it is a step of ``make signoff``.
* The top ECO's retry after DRT-1231 (a pin without an access point) ran for the first time in run ``rtl_repair``, on the SE pin of an unchanged scan flop beside an unchanged cell, and its second routing pass ended with 356 violations that 56 iterations did not clear. The stage after the ECO (flow/pxd_top/eco_route_repair.tcl) routes the nets named in the ECO's report again and cleared them there (runs/rtl_repair.rst); it routes a clock net among them without the tree's rule, as it did with three there. The cause of the missing access point is not known; the ECO of run ``rtl_armed`` routed clean, and the stage had nothing to do.
* The tile's register clock pins in run ``rtl_armed`` reach 35.6 ps at TT (41.4 ps at SS) at ``u_warp_queue.xbar_request``, against 24.7 ps at TT in run ``rtl_repair``, within the limit of 60 ps at TT. The register sits at the tile's north edge beside the ``xbar_*`` pins, and the tree's leaf net that clocks it (``clknet_4_6__leaf_clk_regs``, 13 registers) reaches registers up to 49 um south of it (y 32.9 to 82.4 um on the final database); in run ``rtl_repair`` its leaf spanned 33 um. The tree builder's clustering is not constrained to keep such a register on a near leaf.
* The tile's ECO repairs slew and hold with the nets that it changes estimated from placement. On one net of many pins that estimate read a swap as gaining 24 ps where the routed net gave 2 ps (run ``rtl_armed``'s first layout, runs/rtl_armed.rst), so the ECO now mends setup by Vt swaps on the extraction and times its result again after routing on a new one; how far the estimate errs on the nets that its slew and hold repair changes was not measured, and only that after-routing report shows it.
* ``scan_enable`` enters over tile 7's pin, where the loop for ports that meet a tile pin puts it, not beside the clock; flow/pxd_top/pins.tcl says so, and no check holds its position.
* The tile bench's idle bound is held at its limit only for the lower bound (doc/verification.rst).
* Clock-tree slew. Every clock-network pin of both levels is held to 79 ps at every corner (doc/constraints.rst, Transition limits) and ``make clock-slew-check`` checks it. Run ``rtl_armed`` passes at both levels, with the top's worst pin at 47.6 ps at SS (52.5 ps in release 1.1, runs/clock_tree.rst). It gets there by routing every clock net that drives no register on M6 and M7, since commit a027482; the first release run on M4 and M5 (``release_1_1``) failed on one pin at 80.0 ps, where the global router took a gated root net 28 um round, and a rule of twice the width (``release_1_1_r2``) is not legal in the kit's width tables. The top's global routing now needs all 29 of its extra iterations, and drops the tree builder's rule from one split net (GRT-0273), to end without overflow, so M6 over the spine has little room left: a change that adds routing there may overflow, and nothing checks that margin ahead of a run except ``make top-clock-census`` at global routing.
* ``signoff``'s electrical check does not hold the SDC's clock-path slew limit, and signoff/pending carries a 'tool:' row for it at each level (``pxd_tile:electrical:clock_path``, ``pxd_top:electrical:clock_path``), under which nothing fails, so that sign-off prints it as a note. The check reads the SDC's slew limits with ``report_check_types -max_slew`` in OpenROAD's timer, which applies no ``set_max_transition -clock_path`` limit there: sign-off's own report for run ``release_1_1``'s top (``func`` at SS, whose effective SDC carries the 79 ps limit) lists only ``place17877/A`` against 320 ps, and the installed OpenSTA 3.1.0 on the same netlist and SS extraction reported no clock pin at a clock-path limit of 79, 50 or 15 ps, while ``clock_split_2518976/A`` read 80.0 ps and register clock pins about 20 ps; a ``-data_path`` limit of 250 ps and a design-wide limit of 60 ps were each reported as expected. It was tried again with signoff 1.6d on 27 December: in a scratch copy of run ``release_1_1``'s tile with the clock-path limit lowered to 15 ps (the effective SDC carried it), ``signoff run --only electrical`` passed all 13 items, while the tile's register clock pins read 22.8 ps at TT and 28.2 ps at SS. On 28 December the same trial on the tiles of runs ``rtl_repair`` and ``rtl_armed`` passed all 13 items again, the effective SDC carrying the 15 ps limit, while the latter's register clock pins read up to 41.4 ps at SS. ``make clock-slew-check`` stands in for it and holds every clock-network pin of both levels to the SDC's 79 ps.
* The top's sign-off hold in run ``rtl_armed`` is +18.6 ps (``func`` at FF), against +13.4 ps in run ``rtl_repair``, +15.9 ps in release 1.1 (``release_1_1_r3``) and +13.9 ps in release 1.0.1; the flow repairs hold against the tiles' earliest arrivals, with a 5 ps margin in its ECO. Flat timing reads +15.5 ps across the tile boundary and +8.0 ps inside the tiles.
* The timing views give ``clk`` the 320 ps ``max_transition`` of every input, though each block is built and checked to the 79 ps clock-path limit inside it; an integrator reading only a view is not told to drive ``clk`` within that.
* flow/common/timing_view.tcl and scripts/view_figures.tcl each read an output's load limit from the same report in the same way, so that part of the view check is not independent of the view it checks.
