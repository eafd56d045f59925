Static IR in the spine
======================

The top's first whole sign-off run (``top_signoff``, on the routed top before its ECO) read 2.353% VDD and 2.159% VSS against the top's share of 1.9%, with the bumps as sources.

.. code-block:: text

   Worstcase IR drop: 1.65e-02 V
   Percentage drop  : 2.35 %

Cause
-----

The worst drop sat in a band of five rows at y = 110.4 to 113.1 um along the whole spine, about 1% above the rows around it (1.2% to 1.4%).
Cell area a row, in 25 um bins, showed the band packed to about 90% with 2,500 beat-bus repeaters (``BUFx2`` to ``BUFx6f``), 474 hold buffers and 404 output buffers, while the rows south of it were almost empty.
The band lies directly under the egress regions.
Detailed placement keeps every cell that is not an egress member out of those regions, so each repeater whose place lay in the egress rows was pushed to their south edge.

The solver's branch currents showed the M2 to M5 via stacks under the band (three V2, two V3 and two V4 cuts, about 20 Ohm) carrying about 150 uA each, about 3 mV, with the rails' own drop on top.
The rest of the spine's drop, about 1.1%, is the M8 and M9 mesh, whose 1.6 um straps every 10 um carried each bump's share of the spine's 26.5 mW along 50 um to the next bump of the same net.

Fix
---

- The regions steer global placement only and are removed after it (flow/pxd_top/global_place.tcl). Placed again, the worst row of the band is at 74%, and the repeaters spread into the egress rows.
- M5 straps every 2.7 um in the top's rows instead of 5.4 um, which halves each via stack's current.
- M8 and M9 as 1.5 um straps every 5 um a net (1 um gaps, the wide-metal spacing), three of each net under every 16 um bump pad, fed at three points each.

Result
------

Whole sign-off of the rebuilt top, on its routed database before the ECO (``top_rebuild``, build/signoff/pxd_top_rebuild):

.. code-block:: text

   VDD  Worstcase IR drop: 5.85e-03 V   Percentage drop  : 0.84 %
   VSS  Worstcase IR drop: 5.47e-03 V   Percentage drop  : 0.78 %
   FAIL  ir           2 of 3 items passed
         fail pending/drop/*: nothing fails under the pending row pxd_top:ir:drop/*: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``top_signoff``)
     - After (``top_rebuild``)
   * - worst VDD drop
     - 2.353%
     - 0.836%
   * - worst VSS drop
     - 2.159%
     - 0.782%
   * - worst drop over the tile row
     - 1.38%
     - 0.71%
   * - worst row under the egresses, cell area
     - 90%
     - 76%

The worst VDD point is still a repeater under the egresses (``place15061`` at y = 113.1 um), but the band no longer stands out from the mesh.
The only failing item was the stale pending row, which has been removed.
