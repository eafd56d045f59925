Clock slew at the egresses' output registers
============================================

In run ``full_signoff_margin`` one clock pin of the top was over the 60 ps clock slew limit at TT: 68.7 ps at ``g_core[6].u_egress/warp_valid$_SDFF_PN0_/CLK``, whose register sat 29.8 um from every other ungated register of its egress (runs/full_signoff.rst).
The trials ``top_clock_layers`` and ``top_clock_single`` worked on the tree around it (runs/top_clock_single.rst).
This record follows the register itself.

Cause
-----

Each egress has a group of ungated control registers (``send``, ``send_late``, ``select``, ``loaded``) beside its credit-return port, at the end of the egress nearer the arbitration block, and its ``warp_valid`` and ``warp_last`` registers drive the ports of those names.
The pin placer was free to put ``warp_valid[k]`` and ``warp_last[k]`` anywhere above egress k, among its 140 ``warp_data`` pins, and placement pulled each output register to its port.
On the final database of ``full_signoff_margin`` the distance from each ``warp_valid`` and ``warp_last`` register to the nearest other ungated register of its egress was:

.. list-table::
   :header-rows: 1

   * - Egress
     - ``warp_valid`` (um)
     - ``warp_last`` (um)
   * - 0
     - 13.9
     - 5.3
   * - 1
     - 12.0
     - 12.0
   * - 2
     - 35.0
     - 4.5
   * - 3
     - 30.9
     - 18.6
   * - 4
     - 14.4
     - 5.7
   * - 5
     - 34.6
     - 5.6
   * - 6
     - 30.9
     - 13.2
   * - 7
     - 14.3
     - 5.2

The tree builder clustered each of these registers with its group, so the leaf wire crossed the egress to reach it, and egress 6's was the one that the router took the long way round.

The same database showed a second weakness.
Eight of the twelve clock gates stood 25 to 32 um from their branch buffers, which drove only the gate's clock pin.
The branch buffers are placed at the gates before the tree is built, and the clock stage then moves each egress's gate towards the middle of its registers (``g_core[2]``'s gate from x 180.4 to 154.2 um), leaving the buffer behind.
In ``top_clock_single`` such a gate's clock pin read 59.9 ps before the ECO.

Fix (commit 17960bf)
--------------------

* flow/pxd_top/pins.tcl places ``warp_valid[k]`` and ``warp_last[k]`` on the next M5 tracks beside ``credit_return[k]``, over the control registers.
* flow/pxd_top/clock_tree.tcl keeps the rule of ``top_clock_single``: a register more than 15 um from every other register on its side of the trunk gets a branch of its own, with its buffer beside it, and the clock nets without registers route on M4 to M7 (flow/pxd_top/pre_global_route.tcl).
* flow/pxd_top/post_cts.tcl moves each gate's branch buffer next to its gate once the tree is built, before the branches are balanced.

The second slew repair after global routing's timing repair, the third change of ``top_clock_single``, was left out, because ``full_signoff_margin`` had no slew violation without it.

Run ``top_clock_pins``
----------------------

The top was laid out again from the floorplan of ``full_signoff_margin`` with these changes, in a build folder of its own, at 8 threads.

.. code-block:: text

   [INFO FLW-0402] clock trunk at y 114.42 um to 8 columns, 12 gate and 12 register branches, 2 of them for a single register
   [INFO FLW-0415] 12 gate branch buffers placed beside their gates
   [INFO FLW-0421] after global routing: setup 2.3 ps, hold 20.0 ps on 0 endpoints
   [INFO FLW-0431] routed: setup 17.3 ps, hold 9.3 ps, 0 hold endpoints below zero, 0 slew and 0 capacitance violations
   [INFO FLW-0432] nothing to repair

Every ``warp_valid`` and ``warp_last`` register now sits within 3 um of another ungated register of its egress.
The two single-register branches went to the ring stages' ``out_valid`` registers (``u_ring_east``, ``u_ring_west``), which placement leaves apart on the spine's south side.
Detailed routing took 70 min at 8 threads (6 min of it stopped while the ECO trial of runs/top_eco_incremental.rst held the memory), 9 iterations (19,178, 6,495, 5,491, 506, 54, 15, 5, 5, 0 violations), 25.9 GB peak.

Sign-off on the result (``--only clocks,electrical,slack``, 3 cores) passed every clock item in both modes and at every corner, and asked for the clock slew row to be removed from signoff/pending:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*: nothing fails under the pending row pxd_top:clocks:slew/*: remove the row
   figures: period_ns=1 setup_slack_ns=0.039876 hold_slack_ns=0.01077

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full_signoff_margin``
     - ``top_clock_pins``
   * - worst clock pin at TT, registers and tile clock pins
     - 68.7 ps (``g_core[6].u_egress/warp_valid``)
     - 23.2 ps (``u_tile_6/clk``, a tile clock pin)
   * - the same at SS and FF
     - not read
     - 34.0 ps and 18.3 ps
   * - port skew, worst
     - passed
     - 29.3 ps
   * - setup, hold (sign-off's extraction)
     - +36.7 ps, +16.3 ps
     - +39.9 ps, +10.8 ps
   * - slew violations
     - none
     - none

The clock pin figures are the largest slews of the ``register`` rows that sign-off's timer wrote at each corner, which hold the top's register clock pins and the eight tile clock pins; at TT and SS the worst is a tile pin, and the worst register clock pin alone was 20.8 ps at TT in the closing run (sign-off's TT clock slew item, ``g_core[0].u_egress/send_late[6]``). The clock tree's buffer and gate pins are judged only by sign-off's 320 ps signal slew item, which passed, and their figures were not read here.
Routing, DRC, LVS, IR and the own checks were not run on this trial: the closing run rebuilds the top with the same changes from a clean checkout.
The row was removed in commit 5b3dd5b.
