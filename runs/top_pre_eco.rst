Top before its ECO: whole sign-off and own checks
=================================================

The routed top of run ``full_signoff`` was copied after its final report and GDS (build folder /var/cache/pxd/pre_eco, outside the repository), and judged there while the ECO stage was meant to run:

.. code-block:: text

   signoff run signoff/pxd_top.toml -j 6 --record -D top_results=PRE --out build/signoff/pxd_top_pre_eco
   make top-flat-timing TOP_BUILD=PRE_BUILD TOP_RESULTS=PRE
   make top-scan-check TOP_BUILD=PRE_BUILD TOP_RESULTS=PRE
   make top-check TOP_CHECK_DB=PRE/6_final.odb
   make vt-check TOP_FINAL_DB=PRE/6_final.odb
   python3 scripts/compare_power.py pxd_top --cores 6 -D top_results=PRE --folder PRE_BUILD/power

Whole sign-off
--------------

The run took 55 minutes, most of it in mutants (53 minutes) and the deck on 133 of 663 windows.

.. code-block:: text

   SIGNOFF OPEN pxd_top (not signed off): 26 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  levels       0 of 1 items passed
         fail pxd_tile: build/signoff/pxd_tile/report.json says OPEN

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 392 pins over; worst place16001/A 0.5774 ns (at most 0.32), g_core[2].u_egress/_1728_/A2 0.5232 ns (at most 0.32)
         fail slew/func/TT: 71 pins over; worst place16001/A 0.5051 ns (at most 0.32), g_core[0].u_egress/_1549_/B1 0.4559 ns (at most 0.32)
         fail slew/func/FF: 43 pins over; worst place16001/A 0.4714 ns (at most 0.32), g_core[0].u_egress/_1549_/B1 0.454 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.006932 ns (at least 0), g_mirror[4].u_mirror/core[0][2]$_DFFE_PP_/QN to g_core[1].u_arbiter/credit_count[5]$_SDFFE_PN0P_/D; 1 of 6337 endpoints miss
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed

Its figures (setup -6.932 ps, hold +7.147 ps, 85.788 mW, 800,580 um of wire, 3,167.6 um2 of the top's own cells) are recorded in runs/signoff.csv.
IR reads 0.84% VDD and 0.78% VSS, as in ``top_rebuild``, and the top's mutants, goals, gate-level simulation and deck pass.
The shift mode has the same slew pins as ``func``.
Both misses stand in signoff/pending.
The ECO (flow/pxd_top/eco.tcl) is the fix for both, and reached +2.6 ps setup and 66 slew violations before its routing in an earlier run. Why repair_design left those 66 was not looked into.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Result
     - Setup, whole / across / inside (ps)
     - Hold, whole / across / inside (ps)
   * - ``func`` at SS
     - FAIL
     - -6.9 (TNS -10.29) / -1.9 / +29.1
     - +8.7 / +41.4 / +28.8
   * - ``func`` at FF
     - PASS
     - +243.3 / +278.9 / +382.5
     - +5.4 / +5.4 / +8.0
   * - ``shift`` at SS
     - PASS
     - +436.8 / +4,255.6 / +9,084.6
     - +31.5 / +114.6 / +31.5
   * - ``shift`` at FF
     - PASS
     - +466.1 / +4,343.2 / +9,432.5
     - +9.6 / +50.4 / +9.6

The whole-design setup miss is the top's own, as sign-off lists it.
Across the boundary the worst setup path runs from u_tile_2's ``xbar_data[44]`` register to the ``g_core[7]`` egress, 1.9 ps short, which sign-off on the tile's views does not show, since the views time the tile's output as a constant arc.
The worst hold across the boundary at FF is 5.4 ps, from ``scan_in[6]`` into u_tile_1's first scan flop.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (scripts/scan_shift.py) on the final netlists of both levels
     - SCAN PASS, 36 chains (32 of 808 and 809 flops in the tiles, 4 of 469 and 470 in the spine), 32,838 bits
   * - floorplan, grid and scan structure (scripts/check_top_floorplan.tcl) on the routed database
     - 85 items passed, none failed; channels 7.986 um, signals up to M7 only, ``scan_enable`` to all 1,878 spine scan flops, 12 clock gates and 8 tiles through buffers only
   * - SLVT share (scripts/check_vt_share.tcl)
     - tile 1,662 of 14,927 cells (11.1%), top 5,728 of 26,694 (21.5%), at most 35%

Virus against workload
----------------------

scripts/compare_power.py on the same database fails at the top:

.. code-block:: text

   item                                 virus mW  workload mW   ratio
   total                                 85.7878      88.4090   0.970  short
   sequential                             3.1756       3.2709   0.971  below
   combinational                         20.6806      23.2065   0.891  below
   clock                                  3.1448       3.1448   1.000
   FAIL the virus draws less than the workload in: total

Sign-off counts each tile instance with the 7.348 mW of the tile's own run in both, so the whole gap of 2.6 mW lies in the spine, mostly in its combinational logic: the virus keeps the tiles busy but moves fewer beats through the spine's buses and egresses than the workload.
The per-instance rows of the script read 0 at the top, because the tiles' power is not listed by instance there; each instance's own virus power is given by ``make tile-instance-ir`` instead (7.348 to 7.358 mW).
The virus bench was not changed in this run, and the miss is listed as ``virus_power`` in signoff/pending.
