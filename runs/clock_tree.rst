Clock trees held to the clock-path limit
========================================

Both levels' SDCs now hold every pin of the clock network to 79 ps at every corner (doc/constraints.rst, Transition limits), and ``make clock-slew-check`` reads every such pin on each level's final netlist with sign-off's extraction, at SS, TT and FF in ``func`` and ``shift``.
This record gives the census before the change (run ``release_1_0_1``), on a trial layout of the top with the new tree (run ``top_tree_trial``), in the first release run of release 1.1 (run ``release_1_1``), on trials of the upper clock nets, and in release 1.1 itself (run ``release_1_1_r3``, runs/release_1_1.rst), and what each change bought.
``func`` and ``shift`` read the same slews at every pin in every run, since ``scan_enable`` opens the clock gates but changes no clock edge.

Before: run ``release_1_0_1``
-----------------------------

``make clock-slew-check`` was run on that run's databases and extraction (rebuilt by its ``make signoff`` from commit eb4fd5a), with the limit of commit 86349a6.
The tile passes: its worst clock-network pin is ``clkbuf_0_clk/A`` at 42.8 ps (SS).
The top fails, 116 pin checks over the limit (22 pins at SS, 18 at TT and FF, in both modes):

.. list-table::
   :header-rows: 1

   * - Class (pins)
     - SS
     - TT
     - FF
   * - ``clk`` port (1)
     - 25.7
     - 17.8
     - 13.8
   * - buffer inputs (630)
     - 158.6 ``clock_trunk_0_buffer/A``
     - 148.6
     - 144.6
   * - buffer outputs (630)
     - 65.7 ``clock_trunk_buffer/Y``
     - 38.7
     - 26.7
   * - clock gate inputs (12)
     - 11.9
     - 8.4
     - 6.7
   * - clock gate outputs (12)
     - 20.8
     - 14.2
     - 11.1
   * - register clock pins (1,878)
     - 42.6 ``g_core[4].u_egress/send_late[0]$_SDFF_PN0_/CLK``
     - 35.5
     - 32.8
   * - tile clock pins (8)
     - 33.8 ``u_tile_2/clk``
     - 23.0
     - 17.5

The pins over the limit were the two inputs at the ends of the trunk's root net (``clock_trunk_0_buffer/A`` 158.6 ps and ``clock_trunk_1_buffer/A`` 145.4 ps at SS), which the root drove across 124 um to each side on 290 um of wire, and the sixteen cluster buffers below each of the data gates of egresses 6 and 1 (clock gates 5 and 10, 76 to 104 ps at SS).
Each of those two gated trees had one buffer driving all sixteen cluster buffers, a 32 um wide group, and the router took both nets 25 um south of the egress and back (132 and 137 um of wire, against 52 to 71 um for the same net under the other egresses), read from the final DEF.
The edges are set by wire: the trunk's input reads 158.6, 148.6 and 144.6 ps at SS, TT and FF, where a cell-limited edge would change by the corner ratio of 1.3 to 1.5.

Changes
-------

* Trunk (flow/pxd_top/clock_tree.tcl): a node more than 45 um from its parent is reached through repeaters spaced evenly on the way. The root now drives 41 um to each side, two repeaters a side lead to the first level, one repeater to each second-level node, and the third level's nets are as before (31 um). Every column is reached through the same seven ``BUFx12f`` and the same wire, where it was four.
* Wide leaf-tree nets (flow/pxd_top/post_cts.tcl): a net of the tree builder's that drives more than eight buffers and no register is split into groups of four in order of x, each behind a ``BUFx12`` at its centre, with the split net's routing rule. In the trial this split the eight egress data gates' nets behind 32 buffers (FLW-0416).
* The tile's tree was already within the limit and is unchanged.

Trial: run ``top_tree_trial``
-----------------------------

The top alone was laid out with commit 45a0f22's top flow against the tile views of run ``release_1_0_1``, from synthesis to detailed routing at 8 threads (the ECO was not run), and extracted with the flow's rules, which sign-off's extraction equals (doc/constraints.rst, Signal slew margin); ``scripts/clock_slew.tcl`` and ``scripts/clock_tree_report.tcl`` were run on that netlist and extraction.

* After the tree the balancing added 197 chain buffers in two passes (204 in release 1.0.1), and the tiles' mean at SS rose from 434.1 to 458.7 ps; setup after the tree +64.1 ps, after global routing +22.8 ps (+7.9 ps in release 1.0.1), hold +20.0 ps at the flow's margin on both, with the tiles' earliest-arrival views read for the minimum (FLW-0442). Global routing had no overflow after its fifth extra iteration, as before; detailed routing ended with 0 violations.
* Clock slew check: PASS at the top. The worst pin is ``clock_trunk_1_repeat_1_buffer/A``, the load at the end of the root's net, at 74.3 ps (SS), 67.4 ps (TT) and 64.9 ps (FF), and its twin on the other side reads 72.0 ps at SS; every other pin of the tree is at or below 52.4 ps at SS. The buffer inputs below gates 5 and 10 read at most 21.2 ps at SS, from 104.1. Register clock pins 43.2 ps (SS) and 35.5 ps (TT), tile clock pins 33.8 ps (SS).
* The trunk's nets are now routed mostly on M4 (the root's 124 um of wire: 83 um on M4, 40 um on M5), where the release 1.0.1 trunk ran its long spans on M6; M4 has the higher resistance, so the two root loads keep the least margin, 4.7 ps.
* Insertion delay rose with the three repeaters on every path and the trunk's move to M4: at TT the tile clock pins by 37.7 to 56.5 ps (to 235.6 to 258.8 ps) and the spine groups' means by 14.6 to 60.7 ps (the least for gate 5, whose registers no longer arrive late); the spread of all register arrivals, tile registers included, fell from 48.4 to 31.3 ps at TT (61.4 to 45.0 ps at SS, 40.5 to 26.2 ps at FF), mostly because the registers of gates 5 and 10 no longer arrive late. The clock network's power at TT, at the clock's own activity, rose from 3.19 to 3.40 mW (top cells only).

Release 1.1: run ``release_1_1``
--------------------------------

``make clock-slew-check`` in run ``release_1_1`` (commit 45a0f22, the tile built again with its ECO and the top laid out against its views) fails at the top on one pin, and passes at the tile:

.. code-block:: text

   FAIL func SS: clock_split_2518976/A (BUFx12_ASAP7_75t_L, buffer_input) 80.0 ps over 79 ps
   FAIL shift SS: clock_split_2518976/A (BUFx12_ASAP7_75t_L, buffer_input) 80.0 ps over 79 ps
   clock slew check pxd_tile: PASS      worst clkbuf_0_clk/A 42.7 ps (SS)
   clock slew check pxd_top: FAIL (2 failures)

.. list-table:: Top, worst pin of each class (ps)
   :header-rows: 1

   * - Class (pins)
     - SS
     - TT
     - FF
   * - ``clk`` port (1)
     - 25.4
     - 17.6
     - 13.6
   * - buffer inputs (667)
     - 80.0 ``clock_split_2518976/A``
     - 74.4
     - 72.7
   * - buffer outputs (667)
     - 38.2 ``clock_trunk_buffer/Y``
     - 26.1
     - 18.9
   * - clock gate inputs (12)
     - 11.8
     - 8.2
     - 6.5
   * - clock gate outputs (12)
     - 21.2
     - 14.5
     - 11.3
   * - register clock pins (1,878)
     - 25.9 ``g_core[0].u_egress/send[7]$_SDFF_PP0_/CLK``
     - 20.9
     - 19.3
   * - tile clock pins (8)
     - 34.0 ``u_tile_6/clk``
     - 23.2
     - 17.6

* The trunk bought what it was for: its worst input is ``clock_trunk_0_repeat_1_buffer/A`` at 60.5 ps (SS), from 158.6 ps, and no trunk pin is within 18 ps of the limit. The root's net is 124.2 um of wire, routed mostly on M4 as in the trial.
* The split did not hold for gate 10 (``g_core[1].u_egress/u_data_gate``). Its root buffer now drives four split buffers within a 32 um group, and the router took that net, which carries the tree builder's non-default rule, 28 um south to y = 106 um and back on M4 and M5, 142.7 um of wire; the same net under the other egresses is 23 to 47 um. The split buffer at the far end, ``clock_split_2518976/A``, reads 80.0 ps at SS, 74.4 at TT and 72.7 at FF; every other pin of the tree is at or below 60.5 ps at SS. In release 1.0.1 the same egress's net took the same detour (137 um), so the cause lies with that net's route from the gate, not with the number of its loads: the router finds no room for the rule's wider spacing on M4 above egress 1 and goes round. This was not seen in the trial, where gate 10's net was routed without the detour.
* The register clock pins fell from 42.6 to 25.9 ps at SS (35.5 to 20.9 ps at TT), and the tile pins are unchanged (34.0 ps at SS).
* Insertion delay at TT: tile clock pins 236.6 to 264.2 ps (from 191.8 to 210.2), and the spread of all register arrivals is 56.9 ps at TT (48.4 in release 1.0.1, 31.3 in the trial), with the registers of gate 10 the latest group; sign-off's clock skew is 56.9 ps and its port skew 36.5 ps against the 50 ps limit (26.2 ps in release 1.0.1). The clock network's power at TT is 3.38 mW (3.19 in release 1.0.1), and sign-off's clock power 3.32 mW.

What remained after run ``release_1_1`` (runs/open_items.rst): gate 10's gated root net needed a route without the detour, or a driver and wire that meet the limit with it; the trunk's root loads kept 18.5 ps of margin. Both are taken up under Upper clock nets below.

Upper clock nets
----------------

Where the detour comes from.
The global router had already put it in its guide: in run ``release_1_1``'s global-route database the guide of ``clknet_0_clock_gate_10_gated`` runs 170.4 um for pins 34.3 um apart (``make top-clock-census``, scripts/clock_route_census.tcl), and on global-route parasitics its far load reads 98.5 ps at SS.
The straight path runs through the spine's north band by the egresses, which the congestion map of that run shows as the most crowded part of the top, and the router's overflow iterations moved the net south, out of it and back.
In release 1.0.1 the same happened under gates 5 and 10, and in the first trial below it moved to gate 5; it follows the congestion, not one net.

What a stronger driver would buy.
On run ``release_1_1``'s final netlist and sign-off's SS extraction, with the root buffer of that net replaced in the timer (``replace_cell``), the far load reads 80.0 ps with ``BUFx12``, 78.6 with ``BUFx12f``, 75.6 with ``BUFx16f``, 73.8 with ``BUFx24`` and 72.5 with SLVT ``BUFx24``: the wire's 3.2 kohm, not the driver, sets the edge.
With the net's resistance halved and its capacitance raised by 15% in the SPEF, as twice the width would give, it reads 57.1 ps on the same route.

First change: a wide rule (commit 048bb80).
Every clock net that drives no register and no tile pin, 327 nets (the trunk, the branch wires, the leaf trees' upper levels, the split nets and the balancing chains), took a rule of twice the width and twice the spacing on M4 to M7, in place of the tree builder's twice the spacing.
Two trials were judged at global routing.
Each started from run ``release_1_1``'s database after the tree, on that run's tile views (which run ``release_1_1_r2`` below built again byte for byte), and ran the top's global-route stage at 12 threads; ``make top-clock-census`` read each result.

.. list-table::
   :header-rows: 1

   * - Global route
     - ``release_1_1``
     - wide rule (``top_wide_trial``)
     - wide rule, upper nets on M6 and M7 only (``top_wide_m6_trial``)
   * - extra iterations to remove overflow, overflow after them
     - 5, 0
     - 4, 0
     - 20, 0
   * - setup, hold after the repair of the stage
     - -0.3 ps, +20.0 ps
     - +1.5 ps, +20.0 ps
     - +9.4 ps, +20.0 ps
   * - worst clock pin at SS, global-route parasitics
     - 98.5 ps ``clock_split_2518976/A`` (gate 10)
     - 63.0 ps ``clock_split_1318964/A`` (gate 5)
     - 35.1 ps ``u_tile_5/clk``
   * - most guide beyond a clock net's pins
     - 136.1 um, gate 10's root net
     - 135.7 um, gate 5's root net
     - 55.9 um, a trunk net

With the wide rule the router still took one gated root net round (gate 5's this time), but that net's far load read 63.0 ps where gate 10's had read 98.5 ps.
The release run ``release_1_1_r2`` (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 048bb80, started at 08:39) was begun on that result.
Its tile came out the same as run ``release_1_1``'s (sign-off OPEN on mutants only, 25 passed; ``--release`` FAIL on mutants only, 26 passed, 09:48 to 10:08), and its top's global routing the same as the first trial's.
Its detailed routing, started at 10:18, did not converge: 21,879, 7,154, 6,176 and 847 violations in the first four iterations, then 165 after the twelfth, all rectangle-only violations on M4 (114) and M5 (51), where run ``release_1_1`` reached 0 after nine.
The kit's technology LEF allows only the widths of its width tables (0.024, 0.12, 0.216 um and up on M4 and M5, 0.032, 0.16 um and up on M6 and M7), so a 0.048 um wire is no legal width there, and its joints with minimum-width vias and pins are not rectangles.
The run was stopped at 11:44 and the wide rule withdrawn (commit a027482).
The first trial's own detailed routing had been stopped after three iterations when the release run's began, since two top routers do not fit in the machine's memory.

Second change: the upper nets on M6 and M7 (commit a027482).
The same nets, at the default width, are routed on M6 and M7, which have 60% of the resistance of M4 and M5 a micron; M7 carried 2.7% of its capacity in run ``release_1_1``.
The tree builder's own nets keep its rule of twice the spacing.

The trial ``top_m6_trial`` started again from run ``release_1_1``'s database after the tree.
Its global routing needed all 29 of its extra iterations and took the tree builder's rule off one split net (GRT-0273) before it had no overflow; M6 carries 37.2% of its capacity (31.5% in run ``release_1_1``) and M7 2.1%.
After the stage's repair setup is +4.3 ps and hold +20.0 ps.
No gated root net runs round any more: the most guide beyond a gated root net's pins is 45.9 um (gate 8's, 82.6 um for 36.8 um), and the worst clock pin on global-route parasitics is the root's load ``clock_trunk_1_repeat_1_buffer/A`` at 54.7 ps at SS (55.9 ps in run ``release_1_1``, 60.5 ps there at sign-off), and every split buffer's input reads 36.0 ps or less.

Its detailed routing at 12 threads ended with 0 violations after eight iterations (20,426, 6,932, 6,262, 588, 45, 12, 12, 0) in 60 min, with a 26.7 GB peak; wire 795,098 um (811,234 um in run ``release_1_1``).
The routed database was extracted as sign-off extracts (``read_db``, sign-off's via resistances, ``extract_parasitics`` with the platform's rcx_patterns.rules, ``write_spef``; on run ``release_1_1``'s final database the same steps give its 80.0 ps at SS exactly) and ``scripts/clock_slew.tcl`` read every clock-network pin in ``func``, before the ECO, which reroutes no clock net:

.. list-table:: ``top_m6_trial``, routed, worst pin of each class (ps)
   :header-rows: 1

   * - Class (pins)
     - SS
     - TT
     - FF
   * - ``clk`` port (1)
     - 25.6
     - 17.6
     - 13.7
   * - buffer inputs (667)
     - 52.5 ``clock_trunk_1_repeat_1_buffer/A``
     - 45.7
     - 43.1
   * - buffer outputs (667)
     - 36.1 ``clock_trunk_buffer/Y``
     - 24.6
     - 18.0
   * - clock gate inputs (12)
     - 12.2
     - 8.6
     - 6.8
   * - clock gate outputs (12)
     - 21.2
     - 14.5
     - 11.3
   * - register clock pins (1,878)
     - 26.0
     - 21.1
     - 19.5
   * - tile clock pins (8)
     - 33.8 ``u_tile_3/clk``
     - 23.0
     - 17.4

Every pin is within 52.5 ps at SS, 26.5 ps inside the limit; the split buffers' inputs, 80.0 ps at worst in run ``release_1_1``, read 21.4 ps at most.
The trial's ECO (``make top-eco``, 14 threads, 22.7 min) then repaired the 21 signal pins over 288 ps that routing had left (worst 333.0 ps) and routed 49 nets again with the tree builder's 76 rule nets held; on its new extraction it reads setup +32.6 ps, hold +16.9 ps and a worst signal pin of 286.6 ps on the flow's constraints (+25.4 ps, +1.0 ps and 290.9 ps in run ``release_1_1``'s ECO). The ECO routed no clock net again, and the clock census above was not repeated on its result.
This was a trial; the release run on that flow, with its sign-offs and ``make clock-slew-check``, is run ``release_1_1_r3`` below.

Release 1.1: run ``release_1_1_r3``
-----------------------------------

Run ``release_1_1_r3`` (runs/release_1_1.rst) is ``make signoff`` from a clean checkout of commit e3d78a6, whose flow is commit a027482's: the tile built again with its ECO (the same views as run ``release_1_1``), and the top laid out again with the upper clock nets on M6 and M7.
Its top repeated the trial ``top_m6_trial`` stage for stage: the same tree (setup +33.1 ps, hold +20.0 ps after it), the same global routing (no overflow after 29 extra iterations, GRT-0273 on ``clock_split_net_518955``, setup +4.3 ps), the same violation counts in detailed routing (0 after 8 iterations, 40 min at 12 threads) and the same ECO result (setup +32.6 ps, hold +16.9 ps, worst signal pin 286.6 ps on the flow's constraints).
``make clock-slew-check`` in that run passes at both levels, at SS, TT and FF in ``func`` and ``shift``:

.. code-block:: text

   clock slew check pxd_top: PASS     worst clock-network pin: 52.5 ps at clock_trunk_1_repeat_1_buffer/A (func SS)
   clock slew check pxd_tile: PASS    worst clock-network pin: 42.7 ps at clkbuf_0_clk/A (func SS)

.. list-table:: Top, worst pin of each class (ps), ``func`` (``shift`` the same)
   :header-rows: 1

   * - Class (pins)
     - SS
     - TT
     - FF
   * - ``clk`` port (1)
     - 25.6
     - 17.6
     - 13.7
   * - buffer inputs (667)
     - 52.5 ``clock_trunk_1_repeat_1_buffer/A``
     - 45.7
     - 43.1
   * - buffer outputs (667)
     - 36.1 ``clock_trunk_buffer/Y``
     - 24.6
     - 18.0
   * - clock gate inputs (12)
     - 12.2
     - 8.6
     - 6.8
   * - clock gate outputs (12)
     - 21.3
     - 14.6
     - 11.3
   * - register clock pins (1,878)
     - 26.0 ``g_core[0].u_egress/send[7]$_SDFF_PP0_/CLK``
     - 21.1
     - 19.5
   * - tile clock pins (8)
     - 33.9 ``u_tile_3/clk``
     - 23.0
     - 17.4

Of the buffer inputs, the 23 trunk pins read at most 52.5 ps at SS (45.7 TT, 43.1 FF), the 32 split buffers at most 21.4 ps (``clock_split_2818979/A``; 16.0 TT, 13.3 FF), and the other 612 at most 41.8 ps (``clock_gate_1_delay18991/A``, a balancing buffer).
The figures equal the trial's routed census within 0.1 ps, so the ECO changed no clock pin by more.

What each change bought, at SS on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Worst clock-network pin
     - What it bought
   * - none (release 1.0.1's tree)
     - ``release_1_0_1``
     - 158.6 ps, ``clock_trunk_0_buffer/A``
     - 22 pins over 79 ps; the root drove 124 um to each side, and the gated trees of egresses 6 and 1 ran 25 um round
   * - trunk repeated every 45 um or less, leaf-tree nets over eight buffers split in fours (commit 45a0f22)
     - ``release_1_1``
     - 80.0 ps, ``clock_split_2518976/A``
     - trunk 158.6 to 60.5 ps; register clock pins 42.6 to 25.9 ps; one split net under gate 10 still routed 28 um round on M4 and M5
   * - wide rule on the upper nets (commit 048bb80)
     - ``release_1_1_r2``
     - not reached (63.0 ps at global routing)
     - nothing: the width is not legal in the kit, and detailed routing was stopped
   * - upper nets on M6 and M7 (commit a027482)
     - ``release_1_1_r3``
     - 52.5 ps, ``clock_trunk_1_repeat_1_buffer/A``
     - no net round; split inputs 80.0 to 21.4 ps, trunk 60.5 to 52.5 ps; tile pins' insertion 43.5 to 64.0 ps less at SS than in ``release_1_1``; the spread of all register arrivals 74.9 to 39.2 ps at SS (25.0 ps at TT); port skew 36.5 to 14.3 ps

Insertion delay and power in run ``release_1_1_r3`` against release 1.0.1 (tables below): the tile clock pins at TT 197.2 to 209.8 ps (191.8 to 210.2 in release 1.0.1, 236.6 to 264.2 in ``release_1_1``), the spine groups' means at TT 362.9 to 382.6 ps (362.4 to 398.3), the spread of all register arrivals, tile registers included, 39.2 ps at SS, 25.0 ps at TT and 18.6 ps at FF (61.4, 48.4 and 40.5 in release 1.0.1); sign-off's clock skew 28.5 ps and port skew 14.3 ps at SS (26.2 ps in release 1.0.1); the clock network's power at TT 3.33 mW (3.19 in release 1.0.1, 3.38 in ``release_1_1``), and sign-off's clock power 3.28 mW.
The tile passes as it did in release 1.0.1 (42.7 ps at SS, 42.8 ps then).

Insertion delays, arrivals and clock power
------------------------------------------

Made by ``scripts/clock_tree_table.py`` from the reports of ``scripts/clock_tree_report.tcl`` (written by ``make clock-slew-check``) of each run, on the final netlist and sign-off's extraction, in ``func``. The column of the trial ``top_tree_trial`` stood in this record until run ``release_1_1_r3`` took its place; its report was not kept, so the generator cannot make it again, and its summary is in the trial's section above.
Arrivals are in ps from the clock's source edge, at the rising edge; a tile's registers follow its pin by the mean of its view's shortest and longest clock-tree path (215.6 ps at SS, 161.7 ps at TT and 131.0 ps at FF in release 1.0.1's views).
The clock network's power is that of the top's own cells at the clock's activity (``report_power``'s Clock group), the tiles' trees not included.

SS
~~

.. list-table::
   :header-rows: 1

   * - Item
     - Pin or group
     - ``release_1_0_1``
     - ``release_1_1``
     - ``release_1_1_r3``
   * - tile pin
     - u_tile_0/clk
     - 250.6
     - 307.4
     - 263.9
   * - tile pin
     - u_tile_1/clk
     - 266.3
     - 324.0
     - 269.2
   * - tile pin
     - u_tile_2/clk
     - 269.9
     - 340.3
     - 276.3
   * - tile pin
     - u_tile_3/clk
     - 267.5
     - 338.3
     - 279.2
   * - tile pin
     - u_tile_4/clk
     - 256.7
     - 330.0
     - 273.1
   * - tile pin
     - u_tile_5/clk
     - 262.2
     - 334.7
     - 280.0
   * - tile pin
     - u_tile_6/clk
     - 268.4
     - 327.3
     - 274.3
   * - tile pin
     - u_tile_7/clk
     - 247.5
     - 306.8
     - 263.0
   * - group mean
     - clock_column_0
     - 494.9
     - 550.7
     - 505.3
   * - group mean
     - clock_column_1
     - 513.1
     - 565.8
     - 509.5
   * - group mean
     - clock_column_2
     - 490.3
     - 563.7
     - 498.3
   * - group mean
     - clock_column_3
     - 505.9
     - 576.7
     - 514.1
   * - group mean
     - clock_column_4
     - 484.7
     - 571.8
     - 516.1
   * - group mean
     - clock_column_5
     - 486.8
     - 556.7
     - 501.9
   * - group mean
     - clock_column_6
     - 487.6
     - 551.2
     - 501.0
   * - group mean
     - clock_column_7
     - 491.3
     - 545.6
     - 501.3
   * - group mean
     - clock_gate_0
     - 492.9
     - 568.9
     - 511.1
   * - group mean
     - clock_gate_1
     - 495.0
     - 563.2
     - 504.1
   * - group mean
     - clock_gate_2
     - 499.6
     - 569.3
     - 504.2
   * - group mean
     - clock_gate_3
     - 500.8
     - 554.9
     - 504.7
   * - group mean
     - clock_gate_4
     - 492.6
     - 544.5
     - 500.3
   * - group mean
     - clock_gate_5
     - 520.4
     - 539.5
     - 490.5
   * - group mean
     - clock_gate_6
     - 490.7
     - 551.4
     - 497.1
   * - group mean
     - clock_gate_7
     - 484.9
     - 567.7
     - 512.2
   * - group mean
     - clock_gate_8
     - 489.5
     - 564.3
     - 502.6
   * - group mean
     - clock_gate_9
     - 490.9
     - 558.7
     - 500.5
   * - group mean
     - clock_gate_10
     - 506.8
     - 581.9
     - 508.8
   * - group mean
     - clock_gate_11
     - 480.6
     - 544.1
     - 500.1
   * - group mean
     - clock_single_0
     - 490.8
     - 561.4
     - 496.2
   * - group mean
     - clock_single_1
     - 483.3
     - 556.5
     - 500.0
   * - group mean
     - clock_spine_3
     - 496.2
     - 554.1
     - 498.9
   * - group mean
     - clock_spine_4
     - 496.6
     - 565.6
     - 509.6
   * - spread
     - all registers, tiles' included
     - 61.4
     - 74.9
     - 39.2
   * - spread
     - top registers
     - 47.3
     - 60.3
     - 28.9
   * - power
     - clock network (mW)
     - 2.60
     - 2.75
     - 2.72

TT
~~

.. list-table::
   :header-rows: 1

   * - Item
     - Pin or group
     - ``release_1_0_1``
     - ``release_1_1``
     - ``release_1_1_r3``
   * - tile pin
     - u_tile_0/clk
     - 195.2
     - 237.2
     - 198.1
   * - tile pin
     - u_tile_1/clk
     - 208.1
     - 251.0
     - 202.0
   * - tile pin
     - u_tile_2/clk
     - 210.2
     - 264.2
     - 207.0
   * - tile pin
     - u_tile_3/clk
     - 208.3
     - 262.7
     - 209.1
   * - tile pin
     - u_tile_4/clk
     - 200.3
     - 255.5
     - 205.0
   * - tile pin
     - u_tile_5/clk
     - 202.2
     - 258.5
     - 209.8
   * - tile pin
     - u_tile_6/clk
     - 208.9
     - 253.4
     - 205.8
   * - tile pin
     - u_tile_7/clk
     - 191.8
     - 236.6
     - 197.2
   * - group mean
     - clock_column_0
     - 374.2
     - 414.9
     - 374.3
   * - group mean
     - clock_column_1
     - 388.5
     - 427.8
     - 377.5
   * - group mean
     - clock_column_2
     - 371.8
     - 427.1
     - 368.6
   * - group mean
     - clock_column_3
     - 381.6
     - 436.6
     - 379.6
   * - group mean
     - clock_column_4
     - 367.3
     - 432.0
     - 382.6
   * - group mean
     - clock_column_5
     - 366.2
     - 420.7
     - 371.5
   * - group mean
     - clock_column_6
     - 369.1
     - 417.0
     - 371.6
   * - group mean
     - clock_column_7
     - 369.7
     - 410.9
     - 371.0
   * - group mean
     - clock_gate_0
     - 372.3
     - 430.4
     - 377.7
   * - group mean
     - clock_gate_1
     - 374.2
     - 426.6
     - 373.4
   * - group mean
     - clock_gate_2
     - 377.3
     - 430.7
     - 372.6
   * - group mean
     - clock_gate_3
     - 378.0
     - 419.2
     - 373.6
   * - group mean
     - clock_gate_4
     - 370.5
     - 410.1
     - 370.3
   * - group mean
     - clock_gate_5
     - 398.3
     - 406.5
     - 362.9
   * - group mean
     - clock_gate_6
     - 368.3
     - 416.1
     - 367.7
   * - group mean
     - clock_gate_7
     - 365.9
     - 428.8
     - 379.5
   * - group mean
     - clock_gate_8
     - 369.9
     - 427.6
     - 371.2
   * - group mean
     - clock_gate_9
     - 370.6
     - 422.7
     - 370.5
   * - group mean
     - clock_gate_10
     - 384.4
     - 440.7
     - 377.3
   * - group mean
     - clock_gate_11
     - 363.5
     - 410.2
     - 370.6
   * - group mean
     - clock_single_0
     - 370.4
     - 424.4
     - 366.1
   * - group mean
     - clock_single_1
     - 362.4
     - 419.7
     - 369.1
   * - group mean
     - clock_spine_3
     - 375.0
     - 421.1
     - 370.6
   * - group mean
     - clock_spine_4
     - 375.2
     - 428.0
     - 378.2
   * - spread
     - all registers, tiles' included
     - 48.4
     - 56.9
     - 25.0
   * - spread
     - top registers
     - 41.9
     - 50.9
     - 22.5
   * - power
     - clock network (mW)
     - 3.19
     - 3.38
     - 3.33

FF
~~

.. list-table::
   :header-rows: 1

   * - Item
     - Pin or group
     - ``release_1_0_1``
     - ``release_1_1``
     - ``release_1_1_r3``
   * - tile pin
     - u_tile_0/clk
     - 164.2
     - 197.4
     - 160.3
   * - tile pin
     - u_tile_1/clk
     - 175.4
     - 209.4
     - 163.3
   * - tile pin
     - u_tile_2/clk
     - 176.4
     - 220.9
     - 167.5
   * - tile pin
     - u_tile_3/clk
     - 174.8
     - 219.6
     - 169.3
   * - tile pin
     - u_tile_4/clk
     - 168.2
     - 213.2
     - 165.7
   * - tile pin
     - u_tile_5/clk
     - 168.6
     - 215.3
     - 169.7
   * - tile pin
     - u_tile_6/clk
     - 175.2
     - 211.4
     - 166.5
   * - tile pin
     - u_tile_7/clk
     - 160.6
     - 197.0
     - 159.3
   * - group mean
     - clock_column_0
     - 304.3
     - 336.1
     - 297.7
   * - group mean
     - clock_column_1
     - 315.9
     - 347.4
     - 300.0
   * - group mean
     - clock_column_2
     - 303.0
     - 347.6
     - 293.3
   * - group mean
     - clock_column_3
     - 309.4
     - 355.2
     - 301.5
   * - group mean
     - clock_column_4
     - 299.3
     - 350.7
     - 304.5
   * - group mean
     - clock_column_5
     - 296.5
     - 341.8
     - 295.7
   * - group mean
     - clock_column_6
     - 300.4
     - 339.0
     - 295.9
   * - group mean
     - clock_column_7
     - 299.2
     - 332.9
     - 294.6
   * - group mean
     - clock_gate_0
     - 302.6
     - 350.1
     - 300.6
   * - group mean
     - clock_gate_1
     - 304.3
     - 347.5
     - 297.7
   * - group mean
     - clock_gate_2
     - 306.5
     - 350.5
     - 296.4
   * - group mean
     - clock_gate_3
     - 306.9
     - 340.8
     - 297.3
   * - group mean
     - clock_gate_4
     - 300.3
     - 332.8
     - 294.6
   * - group mean
     - clock_gate_5
     - 328.6
     - 330.3
     - 288.6
   * - group mean
     - clock_gate_6
     - 298.3
     - 338.2
     - 292.9
   * - group mean
     - clock_gate_7
     - 297.3
     - 348.5
     - 302.2
   * - group mean
     - clock_gate_8
     - 301.3
     - 348.9
     - 295.6
   * - group mean
     - clock_gate_9
     - 301.3
     - 344.2
     - 295.6
   * - group mean
     - clock_gate_10
     - 314.4
     - 359.4
     - 300.7
   * - group mean
     - clock_gate_11
     - 296.2
     - 332.9
     - 295.3
   * - group mean
     - clock_single_0
     - 300.0
     - 344.4
     - 290.1
   * - group mean
     - clock_single_1
     - 292.2
     - 339.9
     - 292.6
   * - group mean
     - clock_spine_3
     - 305.1
     - 344.1
     - 296.5
   * - group mean
     - clock_spine_4
     - 304.9
     - 348.4
     - 301.4
   * - spread
     - all registers, tiles' included
     - 40.5
     - 45.1
     - 18.6
   * - spread
     - top registers
     - 39.9
     - 44.9
     - 18.6
   * - power
     - clock network (mW)
     - 4.33
     - 4.55
     - 4.48

