Open items
==========

Every check that does not pass stands in signoff/pending with its figure.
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
Everything else in the top's whole run is recorded in runs/release_1_0_1.rst.

Known weaknesses without a row
------------------------------

* The top's flow and both sign-offs read only each tile view's latest clock-to-output (``pxd_tile_NAME.lib``), so their hold checks at tile outputs are optimistic by the difference to the earliest, up to 9.3 ps at FF and 18.9 ps at SS (runs/view_check.rst). Flat timing, which reads the tile's netlist, covers those paths.
* The tile's ECO does not hold nets with a non-default rule during its detailed routing, as the top's does, so a tile repair would route the tile's tree nets again (runs/top_eco_incremental.rst). The tile has had nothing to repair since run ``tile_eco``.
* The top ECO's retry after DRT-1231 (a pin without an access point) has never run.
* ``scan_enable`` enters over tile 7's pin, where the loop for ports that meet a tile pin puts it, not beside the clock; flow/pxd_top/pins.tcl says so, and no check holds its position.
* The tile bench's idle bound is held at its limit only for the lower bound (doc/verification.rst).
* Sign-off holds the top's register clock pins to 60 ps at TT (35.5 ps in run ``release_1_0_1``), but the pins inside its tree only to the 320 ps signal limit. A read-only census of every clock-tree pin on sign-off's database and extraction of run ``release_1_0_1`` found 26 buffer inputs over 60 ps at TT: the two trunk buffers (148.6 and 134.7 ps, each driven across the spine's half) and the level-4 buffers below clock gates 5 and 10 (64 to 99 ps). Release 1.0's layout had only the two trunk buffers over 60 ps (180.4 and 129.2 ps). The census script is not part of the project, and nothing holds these figures.
* flow/common/timing_view.tcl and scripts/view_figures.tcl each read an output's load limit from the same report in the same way, so that part of the view check is not independent of the view it checks.
