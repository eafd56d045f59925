Whole sign-off of the top
=========================

``signoff run signoff/pxd_top.toml -j 8`` ran on a copy of the routed top of ``top_final`` taken before its ECO (``-D top_results=build/pxd_top/pre_eco``), with the tile's whole run of ``tile_record`` as its lower level.
It took 29 minutes, most of it in drc (1,714 s) and mutants (1,664 s), on a loaded machine.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 61 s
         fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   7 of 13 items passed, 262 s
         fail slew/func/SS: 2031 pins over; worst g_core[0].u_egress/warp_data[73]$_SDFF_PN0_/SE 125.8 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 263 s
         fail setup/func/SS: -0.005188 ns (at least 0), u_spine_node/link_enable[6]$_SDFF_PN1_/QN to g_mirror[4].u_mirror/core[1][0]$_DFFE_PP_/D; 8 of 6337 endpoints miss, by 0.03094 ns in all
   FAIL  ir           0 of 2 items passed, 532 s
         fail drop/VSS: 2.1594 % (at most 1.9), 15.1 mV at place18185 (338.661, 112.32)
         fail drop/VDD: 2.3526 % (at most 1.9), 16.5 mV at place17433 (198.045, 111.51)
   PASS  mutants      2 of 2 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 1714 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pxd_top (not signed off): 24 passed; failed: crossings, ir, slack, electrical, record; open: levels

Every other check passed: lock, design, bench, coverage, gatesim, equiv, rtl, structure, placement, grid, macros, routing, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and power (85.37 mW under the virus, 58.8 mW of it in the eight tiles).
Hold was met in every mode and corner (+13.3 ps at worst).

Diagnosis
---------

``crossings``: the shift-mode entry for ``rst_n`` matched nothing, because signoff does not search a mode that only shifts chains. The entry was removed.

``electrical``: ``scan_enable`` reached its 2,000 scan-flop and clock-gate loads with no buffer.
The flow reads the functional SDC, whose ``set_case_analysis 0`` on ``scan_enable`` makes the net a constant, so no repair in any stage buffered it.
The tile's flow reads an SDC that leaves ``scan_enable`` free, and its own check (scripts/check_floorplan.tcl, item scan_enable) would have caught this; the top's floorplan check has no such item.
The ECO (flow/pxd_top/eco.tcl) now lifts the case analysis for ``repair_design`` and counts slew and capacitance, and it cut the flow's count from 2,031 slew violations to 70 before routing.
The lasting fix is a flow SDC for the top with ``scan_enable`` free, as in the tile, which needs a new run from synthesis.

``slack``: eight endpoints in the request mirrors miss by 5.2 ps at most, behind the spine node's ``link_enable`` registers and the hold buffers on them.
Before routing the ECO's repair read +9.0 ps.

``ir``: the worst drop lies in the spine at y = 111 to 112 um, under the clock trunk's repeater band (y = 109.22 um), where the egress logic is densest and the nearest bumps are 25 um away.
The tile instances meet their own share (runs/tile_instance_ir.rst), so the miss is the top's grid between the bumps and the spine's cells.
More M7 and M8 straps over the spine, or feed points nearer it, need a new floorplan and grid of the top, which was not started in this pass.

``record``: the top has no recorded figures yet, since no whole run of it has passed far enough to record.

The ring input path that flat timing finds failing (runs/top_flat_timing.rst) begins at ``u_ring_west``, whose outputs drive the largest loads of the top (89.3 fF on ``u_ring_west/_82_/Y`` against a limit of 92.2 fF), so the stage stands far from tile 0's west edge.
