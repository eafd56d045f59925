Top ECO on the routed database (run ``top_eco``)
================================================

``make top-eco``, then ``make top-abstract``, on the routed top of run ``full_signoff`` (runs/top_pre_eco.rst: setup -6.9 ps on one endpoint, 392 pins over the 320 ps slew limit at SS).
flow/pxd_top/eco.tcl reads the routed database (5_route.odb), extracts it, repairs it and routes it; the final report and the GDS are then made again from its result.

First attempt: routing only the changed nets
--------------------------------------------

The first run kept the wires of every net that the repair left alone and removed those of the 416 changed nets, as the tile's ECO does.
Its repair used the extracted parasitics for the existing nets and none for the nets that it made (OpenROAD warned ``EST-0027 no estimated parasitics``), and left 66 pins over their slew limit:

.. code-block:: text

   [INFO FLW-0431] routed: setup -6.9 ps, hold 6.5 ps, 0 hold endpoints below zero, 392 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 237 slew violations.
   [INFO RSZ-0038] Inserted 209 buffers in 237 nets.
   [INFO FLW-0431] repaired, before routing: setup 2.6 ps, hold 6.5 ps, 0 hold endpoints below zero, 66 slew and 0 capacitance violations

The detailed router read the remaining wires back but did not route around them.
Its first pass, which ends at 27,601 violations when it routes the whole top, reached 3,341,007 after 40 minutes, and it then stopped on broken nets and crashed:

.. code-block:: text

       Completing 100% with 3341007 violations.
   Error: checkConnectivity break, net depth_primitive[183]
   Segmentation fault ... openroad -exit -no_init -threads 8 ... flow/pxd_top/eco.tcl

1,279 nets were reported broken before the crash.
The tile's ECO, which has no macros and no supply above M6, routes the same way without this (0 violations after its own run, runs/tile_eco.rst).
The earlier stops on DRT-1231 (no access point) were in the same kind of run; whether they share its cause was not examined.

The repair model
----------------

The 66 pins that the repair left were on long spine nets and on weak buffers, for example:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Box (um)
     - Extracted (fF)
     - Platform model (fF)
   * - net16001
     - BUFx2 (``place16002``)
     - 139.8 x 4.3
     - 51.6
     - 24.2
   * - net18419
     - BUFx16f (``wire18420``)
     - 146.6 x 2.7
     - 47.7
     - 25.4
   * - net17291
     - BUFx10 (``place17292``)
     - 150.8 x 3.2
     - 46.1
     - 26.1
   * - net22574
     - BUFx24 (``wire22575``)
     - 110.0 x 10.8
     - 43.5
     - 20.9
   * - net22893
     - BUFx2 (hold buffer ``hold22894``)
     - 52.9 x 0.5
     - 38.7
     - 9.2

The platform model is the signal wire capacitance of setRC.tcl times the half-perimeter; the routed nets carry 1.8 to 2.1 times as much (4.2 times on the short net22893), because the router takes them through every layer from M2 to M7 around the beat buses.
Trials on the same database, counting slews with the extracted parasitics on the nets that the repair left alone and the model's estimate on the nets that it made:

.. list-table::
   :header-rows: 1

   * - Repair model
     - Buffers inserted
     - Pins over the limit after repair
   * - extracted parasitics only (first attempt)
     - 209
     - 66
   * - placement estimate for all nets at 2 times the platform's values, 60 um wire limit
     - 7,951
     - 19
   * - placement estimate for all nets at 1.5 times, 80 um wire limit
     - 4,182
     - 34
   * - extracted for existing nets, estimate at 1.5 times for new nets
     - 344
     - 33
   * - extracted for existing nets, estimate at 2 times for new nets
     - 525
     - 21

The last was taken: the platform's signal wire values are read again at twice their size, the nets are estimated from placement, and the extracted parasitics are then read back over them, so that the repair keeps them for every net that it leaves alone.
The 21 pins left in that trial are on the driving end of nets that the repair split, which still carry the whole net's extracted load until they are extracted again.

The hold margin of the ECO is 5 ps, not the placement's 20 ps, since it works on extracted parasitics, and setup is repaired to 10 ps against the change that new routing brings.

Second attempt: every net routed again
--------------------------------------

flow/pxd_top/eco.tcl now removes the wires of all 30,426 signal nets after the repair and routes them again from the global routes, as the routing stage does, at 12 threads (the ECO runs alone).

.. code-block:: text

   [INFO RSZ-0034] Found 237 slew violations.
   [INFO RSZ-0038] Inserted 508 buffers in 237 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0051] Resized 49 instances: 26 up, 0 up match, 0 down, 23 VT
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0433] 758 nets changed; the wires of all 30426 routed signal nets are removed

Its own figure before routing (setup -197.7 ps, 10 slew violations) mixes the two models after legalization and was not borne out: the repaired, legalized database (6_eco_placed.odb) read with placement estimates at the platform's values gives setup +15.1 ps, hold +12.9 ps and no slew violation, and with the old extraction on the unchanged nets -1.1 ps and 22.

Detailed routing took 1 h 38 min at 12 threads, 30.6 GB at its peak: 27,601, 9,217, 7,213, 550, 73, 7, 4, 4 and 0 violations, 802,686 um of wire.
The ECO added 513 repair buffers (14,582 to 15,095, 1,335.9 to 1,413.2 um2).

The flow's final report on the result: setup +18.45 ps, TNS 0, hold met, 14 pins over the slew limit at the worst corner (worst 364.5 ps at ``place17366/A``), max capacitance met.

Whole sign-off (run ``top_eco_signoff``)
----------------------------------------

``signoff run signoff/pxd_top.toml -j 6 --record`` on the top's final database, after the tile's whole run on the new virus (run ``tile_virus_rows``, runs/virus_power.rst), 53 minutes:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 68 pins over; worst place17366/A 0.3645 ns (at most 0.32), g_core[0].u_egress/_1523_/A2 0.358 ns (at most 0.32)
         fail slew/func/TT: 4 pins over; worst g_core[0].u_egress/_1523_/A2 0.3405 ns (at most 0.32), g_core[1].u_egress/_1523_/A2 0.3367 ns (at most 0.32)
         fail slew/func/FF: 2 pins over; worst g_core[0].u_egress/_1523_/A2 0.3319 ns (at most 0.32), g_core[1].u_egress/_1523_/A2 0.328 ns (at most 0.32)
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
         fail pxd_tile: build/signoff/pxd_tile/report.json says OPEN
   SIGNOFF OPEN pxd_top (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, recorded in runs/signoff.csv: setup +18.45 ps, hold +11.5 ps, 100.52 mW under the virus (each tile at its own 7.891 mW), 801,883 um of wire, 3,244.9 um2 of the top's own cells (3,167.6 before the ECO).
Static IR is 1.12% on VDD and 1.08% on VSS (0.84% and 0.78% before, under the old virus), within the top's 1.9%.
The shift mode has the same slew pins as ``func``.
The pending rows for setup and for flat timing were removed, and the slew row carries the new figures.

The 68 pins left at SS are again on spine nets that the new routing takes around the beat buses, among them the beat-bus repeater ``place17366`` and egress gate inputs; they are not the 392 of the routed database before the ECO, whose nets the repair mended.
A second round of the same ECO would need another full routing; it was not run in this pass.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``make top-flat-timing``), setup whole / across / inside
     - ``func`` SS +14.2 / +23.5 / +29.1 ps, ``func`` FF +244.6 / +277.4 / +382.5 ps, ``shift`` SS +437.0 / +4,250.6 / +9,084.6 ps, ``shift`` FF +466.2 / +4,344.0 / +9,432.5 ps; all PASS
   * - flat timing, hold whole / across / inside
     - ``func`` SS +16.8 / +40.0 / +28.8 ps, ``func`` FF +4.6 / +4.6 / +8.0 ps, ``shift`` SS +31.5 / +113.5 / +31.5 ps, ``shift`` FF +9.6 / +50.8 / +9.6 ps
   * - scan shift (``make top-scan-check``)
     - SCAN PASS, 36 chains, 32,838 bits
   * - floorplan, grid and scan structure (``make top-check`` on 6_final.odb)
     - 85 items passed; ``scan_enable`` to all 1,878 spine scan flops, 12 clock gates and 8 tiles through buffers only
   * - SLVT share (``make vt-check``)
     - tile 1,662 of 14,927 cells (11.1%), top 5,743 of 27,207 (21.1%)
   * - virus against workload (``scripts/compare_power.py pxd_top --cores 2``)
     - PASS, 100.519 against 93.476 mW (1.075); sequential 3.596 against 3.271, combinational 30.652 against 23.935, clock 3.142 both; each tile at 7.891 mW in both runs
   * - per-instance virus power and IR (``make tile-instance-ir``)
     - 7.884 to 7.891 mW each; VDD 0.475%, VSS 0.530% on every instance (over the tile's 0.5%, listed pending)

The whole-design setup path of flat timing at SS lies inside u_tile_5, to its skid clock gate's enable (+14.2 ps); the tile's own sign-off times it within its views.
``make top-abstract`` wrote the top's LEF and Liberty for each corner, and ``make handoff`` collected both levels' views in build/handoff.

Further rounds: repair with a slew margin (runs ``top_eco_margin`` and ``top_eco_sized``)
----------------------------------------------------------------------------------------

The 68 pins left at SS after the full reroute were all on nets that the repair had left alone.
Reading the routed database before the ECO (its own extraction) and the final database after it (sign-off's extraction at SS), the slew at every load pin above 150 ps was compared on the nets that kept their pins:

.. list-table::
   :header-rows: 1

   * - Pins above 200 ps before
     - Change of slew at the 1st / 10th / 50th / 90th / 99th / 99.9th percentile
     - Largest
   * - 7,868
     - 0.827 / 0.929 / 0.997 / 1.061 / 1.137 / 1.205
     - 1.402 (one pin, 214 to 300 ps)

All 68 pins over 320 ps after the reroute had been between 268 and 320 ps before it, moved up by the reroute by 2% to 23% (for example ``g_core[0].u_egress/_1523_/A2``, 290.6 to 358.0 ps, and ``place17366/A``, 307.2 to 364.5 ps).
A repair to 20% under the 320 ps limit (256 ps) should therefore leave none after a reroute, but it takes in 1,057 nets (2,310 pins) instead of 237.

``top_eco_margin``: the ECO of run ``top_eco`` with ``repair_design -slew_margin 20``.

.. code-block:: text

   [INFO RSZ-0034] Found 1057 slew violations.
   [INFO RSZ-0038] Inserted 2439 buffers in 1057 nets.
   [INFO RSZ-0040] Inserted 28 buffers.
   [INFO RSZ-0051] Resized 299 instances: 164 up, 1 up match, 0 down, 134 VT
   [INFO FLW-0433] 3557 nets changed; the wires of all 30421 routed signal nets are removed

Incremental global routing (``global_route -end_incremental``) then ran single-threaded for 65 minutes, in FastRoute's maze routing under ``GlobalRouter::updateDirtyRoutes`` (read with gdb twice, 14 minutes apart), without finishing, and the run was stopped.
The spine had already needed 18 extra iterations to remove overflow in the routing stage's global routing (22 min 50 s).

``top_eco_sized``: most of the 1,057 nets are driven by small repair buffers, so the ECO first sized up each buffer or inverter that drove a net over 256 ps within its own family and threshold voltage, and only then repaired the rest to the same margin:

.. code-block:: text

   [INFO FLW-0438] 710 buffers and inverters sized up in 1332 steps for nets over 256 ps
   [INFO RSZ-0034] Found 423 slew violations.
   [INFO RSZ-0038] Inserted 939 buffers in 423 nets.
   [INFO RSZ-0040] Inserted 6 buffers.
   [INFO FLW-0431] repaired, before routing: setup 13.3 ps, hold 6.5 ps, 0 hold endpoints below zero, 2 slew and 0 capacitance violations
   [INFO FLW-0433] 2094 nets changed; the wires of all 30426 routed signal nets are removed

Global routing finished this time, and detailed routing took 1 h 21 min (29,557 to 0 violations in 8 iterations, 31.1 GB at its peak).
The result was far worse than run ``top_eco``:

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - ``top_eco``
     - ``top_eco_sized``
   * - wire
     - 801,883 um
     - 910,282 um
   * - setup WNS / TNS at SS
     - met / 0
     - -945.6 ps / -125,234.9 ps (465 endpoints)
   * - pins over the slew limit
     - 68
     - 825
   * - pins over the capacitance limit
     - 0
     - 9

The worst path runs from ``u_tile_1/xbar_last`` along a beat-bus repeater chain to ``g_core[7].u_egress``: net17274, from ``place17275`` at x = 222.6 um to ``place17274`` at x = 325.2 um, carries 99.6 fF and reaches 1,579 ps of slew, about three times the capacitance of its 103 um span, and net17275 before it reaches 1,070 ps.
The spine's global routing had no room for the new and larger cells, and the detailed router followed guides that took such nets far around.
The result was not kept: the ECO script went back to the version of run ``top_eco``, and its results were restored.
The top's whole sign-off run again on them (``signoff run signoff/pxd_top.toml -j 6``, 50 minutes) gave the same verdict, SIGNOFF OPEN with 28 checks passed, open on electrical (68, 4 and 2 slew pins at SS, TT and FF) and levels, and its ``record`` check found every main figure within 2% of runs/signoff.csv.

With these three rounds (``top_eco``, ``top_eco_margin``, ``top_eco_sized``) the slew limit at the top is left pending with the best figure, 68 pins at SS from run ``top_eco``.
What limits it is the spine's routing capacity: any repair that adds or enlarges cells in the spine either stops global routing from converging or sends the router around, and a lasting fix needs a top floorplan with more room over the spine, which means a new top build.
