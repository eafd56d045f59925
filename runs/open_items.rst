Open items
==========

Every sign-off check that does not pass stands in signoff/pending with its figure; an own check of the project's that fails has no row there and would be listed below with its figure; in release 1.1 (run ``release_1_1_r3``) every own check passed.
This page gives the longer account behind each row and the weaknesses that are known but carry no row.

Tile mutants (``pxd_tile:mutants:all``)
---------------------------------------

The tile's benches catch 23 of the 30 mutants of the 'all' draw against a bar of 26; the control draw passes.
The seven survivors (9, 11, 12, 14, 20, 22 and 27) sit in the tag buffer's bookkeeping of single entries and in the scatter's ``tag_available`` term.
Each shows at the ports only if the tag buffer becomes full, if an issue names an entry whose ended flag is set, or if entry 15 is allocated.
At queue depth 6 at most 14 of the 16 entries are ever valid (design review finding T1), no issue names an ended entry, and ``tag_available`` never falls.
These three facts are assertions on the tile's RTL, proved for every state reached from reset by ``make proofs`` (ten SBY tasks on ``smtbmc z3``, joined by the argument in doc/verification.rst under Proof), and the bound one lower fails with a counterexample (``make proofs-bad-bound``).
Three attempts were made on the survivors (runs/mutants.rst).
The entry reuse trials of ``test=tagbuffer`` caught three of them (20 to 23 of 30).
Each of the other seven was then argued against the ports.
The third attempt proved the facts under those arguments and looked again for port sequences, with resets in mid-traffic and the crossbar grant held low among them, and found none that shows a survivor.
The design and the draw were left as they are, so the row stays.

Top levels (``pxd_top:levels:*``)
---------------------------------

The top's ``levels`` check passes only when the tile's own whole run says PASS, and the tile's says OPEN on the row above.
Everything else in the top's whole run is recorded in runs/release_1_1.rst.

Known weaknesses without a row
------------------------------

* Hold at the tiles' outputs. Since commit 45a0f22 (run ``release_1_1``) the top's flow reads each tile view's earliest-arrival twin (``pxd_tile_NAME_min.lib``) as the minimum of its corner wherever it times hold: after the tree, after global routing and in the ECO (flow/pxd_top/tile_min_views.tcl). Its hold repair at the tile outputs is therefore exact to the views' own accuracy, within 0.15 ps of the tile's timing (runs/view_check.rst). Both whole sign-offs still read only each tile view's latest arrival, as the ``signoff`` command's [[macro]] takes one Liberty file a corner, so the top's sign-off hold figures at tile outputs stay optimistic by the difference to the earliest, up to 9.3 ps at FF and 18.9 ps at SS (runs/view_check.rst). Flat timing, which reads the tile's netlist and extraction, times those paths exactly, and it is a step of ``make signoff``.
* The top ECO's retry after DRT-1231 (a pin without an access point) has never run.
* ``scan_enable`` enters over tile 7's pin, where the loop for ports that meet a tile pin puts it, not beside the clock; flow/pxd_top/pins.tcl says so, and no check holds its position.
* The tile bench's idle bound is held at its limit only for the lower bound (doc/verification.rst).
* Clock-tree slew. Every clock-network pin of both levels is held to 79 ps at every corner (doc/constraints.rst, Transition limits) and ``make clock-slew-check`` checks it. Release 1.1 (run ``release_1_1_r3``) passes at both levels, with the top's worst pin at 52.5 ps at SS (runs/clock_tree.rst). It gets there by routing every clock net that drives no register on M6 and M7, since commit a027482; the first release run on M4 and M5 (``release_1_1``) failed on one pin at 80.0 ps, where the global router took a gated root net 28 um round, and a rule of twice the width (``release_1_1_r2``) is not legal in the kit's width tables. The top's global routing now needs all 29 of its extra iterations, and drops the tree builder's rule from one split net (GRT-0273), to end without overflow, so M6 over the spine has little room left: a change that adds routing there may overflow, and nothing checks that margin ahead of a run except ``make top-clock-census`` at global routing.
* ``signoff``'s electrical check does not hold the SDC's clock-path slew limit, and signoff/pending carries a 'tool:' row for it at each level (``pxd_tile:electrical:clock_path``, ``pxd_top:electrical:clock_path``), under which nothing fails, so that sign-off prints it as a note. The check reads the SDC's slew limits with ``report_check_types -max_slew`` in OpenROAD's timer, which applies no ``set_max_transition -clock_path`` limit there: sign-off's own report for run ``release_1_1``'s top (``func`` at SS, whose effective SDC carries the 79 ps limit) lists only ``place17877/A`` against 320 ps, and the installed OpenSTA 3.1.0 on the same netlist and SS extraction reported no clock pin at a clock-path limit of 79, 50 or 15 ps, while ``clock_split_2518976/A`` read 80.0 ps and register clock pins about 20 ps; a ``-data_path`` limit of 250 ps and a design-wide limit of 60 ps were each reported as expected. It was tried again with signoff 1.6d on 27 December: in a scratch copy of run ``release_1_1``'s tile with the clock-path limit lowered to 15 ps (the effective SDC carried it), ``signoff run --only electrical`` passed all 13 items, while the tile's register clock pins read 22.8 ps at TT and 28.2 ps at SS. ``make clock-slew-check`` stands in for it and holds every clock-network pin of both levels to the SDC's 79 ps.
* The top's sign-off hold in release 1.1 (run ``release_1_1_r3``) is +15.9 ps (``func`` at FF, ``depth_tag[45]`` into ``u_tile_5``), against +13.9 ps in release 1.0.1 and +1.4 ps in the first run ``release_1_1``; the flow repairs hold against the tiles' earliest arrivals, with a 5 ps margin in its ECO. Flat timing reads +14.0 ps across the tile boundary and +8.0 ps inside the tiles (the tile's own figure).
* The timing views give ``clk`` the 320 ps ``max_transition`` of every input, though each block is built and checked to the 79 ps clock-path limit inside it; an integrator reading only a view is not told to drive ``clk`` within that.
* flow/common/timing_view.tcl and scripts/view_figures.tcl each read an output's load limit from the same report in the same way, so that part of the view check is not independent of the view it checks.
