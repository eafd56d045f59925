Virus IR against the limit, and the scatter under the workload
==============================================================

The requirement holds static IR within 3% per rail at 1.25 times the power-virus current, shared as 0.5% inside the tile and 1.9% from the bumps to the tile pins.
Until now each level was judged against its own share, and no figure added the two levels or applied the 1.25 factor.
Design review finding P1 also left open whether the scatter, which draws less under the virus than under the sustained workload (0.589 of the workload's power in its registers and clock, runs/virus_power.rst), sees a larger drop under the workload.

Both questions were answered on the databases of run ``full_signoff_margin`` and the top's sign-off of run ``top_eco_copy``, copied into a build folder of their own, without rebuilding either level.

Run ``tile_workload_ir``
------------------------

``scripts/tile_instance_ir.py --run workload`` ran signoff's power and IR checks on the routed tile of ``full_signoff_margin`` once for each tile instance, with that instance's activity under the sustained workload (``test=workload``, 2,000 ns window, ``-D power_run=workload``), as the virus runs do with ``test=virus``.
The eight runs took 17 minutes, two at a time with 2 cores each.

.. code-block:: text

   u_tile_0  power total: 7.312 mW on the run test=workload, mode func, corner TT
   u_tile_0  ir drop/VDD: 0.29943 % (at most 0.5), 2.1 mV at clkbuf_2_1__f_u_scatter.g_slot[2].slot_clk (27.054, 36.99)
   u_tile_0  ir drop/VSS: 0.324 % (at most 0.5), 2.27 mV at clkbuf_2_3__f_u_scatter.g_slot[4].slot_clk (25.218, 41.04)
   worst drop 0.324 % in u_tile_0
   PASS 8 tile instances

Under the workload the worst drop of every instance lies in the scatter, at the clock buffers below the slot gates, while the tile draws 7.312 to 7.340 mW against 7.836 to 7.841 mW under the virus.
The workload loads the assembly register every cycle and the virus every second cycle (runs/virus_power.rst), so the workload's current gathers in the scatter in the middle of the tile, while the virus's worst drops lie by the south edge.

The scatter's cells were found by name: after flat synthesis only its registers, clock gates and the clock buffers that drive them keep ``u_scatter`` in their names (292 cells in each instance), and its combinational cells are anonymous.
``scripts/scatter_ir.py`` compares the worst drop over those cells:

.. list-table::
   :header-rows: 1

   * - Rail
     - Scatter, virus (%)
     - Scatter, workload (%)
     - Binds
     - Tile, virus (%)
     - Tile, workload (%)
   * - VDD
     - 0.203
     - 0.298 to 0.300
     - workload, in all eight instances
     - 0.314
     - 0.298 to 0.300
   * - VSS
     - 0.219
     - 0.324
     - workload, in all eight instances
     - 0.259
     - 0.324

So the workload binds in the scatter on both rails, by 0.097 points on VDD and 0.105 on VSS, and on VSS it gives the worst drop of the whole tile.
Every workload figure stays within the tile's 0.5% share.

Budget
------

``scripts/ir_budget.py`` takes for each rail the worst tile instance in place, as the larger of the virus and the workload runs, adds the top's worst drop from its whole sign-off, and holds 1.25 times the sum against 3%.
Static drop is linear in the load current, because the grid is a resistive network fed at fixed voltages, so the 1.25 factor is applied to the analysed figures; signoff's IR check takes no current scale.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile in place (%)
     - Top (%)
     - Sum at virus current (%)
     - Sum at 1.25 times (%)
     - Limit (%)
     - Margin (%)
   * - VDD
     - 0.314 (``u_tile_0``, virus, ``full_signoff_margin``)
     - 1.018 (``top_eco_copy``)
     - 1.332
     - 1.665
     - 3.0
     - 1.335
   * - VSS
     - 0.324 (``u_tile_0``, workload, ``tile_workload_ir``)
     - 0.965 (``top_eco_copy``)
     - 1.289
     - 1.611
     - 3.0
     - 1.389

Without the workload the VSS sum would have read 1.224% and 1.530% at 1.25 times.
The sum adds the worst drop anywhere in a tile to the worst anywhere in the top, which is at a spine cell (``place15256`` on VDD), so it bounds the drop at every cell of both levels; the top's drop at the point where its IR run loads each tile instance is at most 0.732% on VDD (``u_tile_5``) and 0.701% on VSS (``u_tile_2``).

With a copy of the top's report whose VSS drop was set to 2.2%, the script failed as it must:

.. code-block:: text

   VSS   0.324              2.200    2.524                     3.155                  3.0        -0.155      FAIL
   FAIL over 3.0% at 1.25 times the virus current on VSS

It also fails when a table or report is missing, or when the workload folder holds a virus run.

Maps, pictures and per-tile power
---------------------------------

``scripts/ir_maps.py`` bins each drop file into a 1 um grid (worst drop in each bin) and writes a CSV grid and a PNG with its scale for the worst tile instance and for the top, each rail.
The pictures of these runs are kept here, made by ``make pictures`` (scripts/ir_maps.py and scripts/layout_picture.tcl):

.. list-table::
   :header-rows: 1

   * - Picture
     - Contents
   * - runs/ir_tile_VDD_full_signoff_margin.png, runs/ir_tile_VSS_full_signoff_margin.png
     - ``u_tile_0`` under the virus, 2.196 and 1.811 mV at worst
   * - runs/ir_top_VDD_top_eco_copy.png, runs/ir_top_VSS_top_eco_copy.png
     - the top under the virus, 7.129 and 6.754 mV at worst, in the spine above the tile row
   * - runs/layout_tile_full_signoff_margin.png
     - the routed tile with the M6 bands and the scatter's 292 named cells marked

``make package-power`` wrote the per-tile virus power and the bumps over each tile (doc/integration.rst, Virus power and IR).

Hand-off
--------

``make handoff`` ran on the copies and wrote 37 files in 65 s, with MANIFEST.
The GDS files' digests equal those that the two sign-offs read.
The SDC files that it writes were read back in OpenSTA with the hand-off's netlist, SS Liberty and SS SPEF, and gave sign-off's own ``func`` slacks at SS: tile setup +33.15 ps and hold +10.77 ps, top +36.67 ps and +46.02 ps.
With the scatter table missing, it stopped at its copy and wrote no MANIFEST.

Not covered
-----------

``make signoff`` was not run with these steps; its order and failure path were tried with stub commands.
In it the workload runs use 3 cores each, two at a time, after the virus runs in the same job, so that job should take about 35 minutes against the top's sign-off's 31, and the top's own checks then wait for it.
The workload's figures rest on the same typical corner and glitch-free activity as the virus's (runs/tile_instance_ir.rst).
The top's IR run still counts each tile as the virus's fixed power, so the top's drop under the workload was not analysed; the workload draws less than the virus in total at the top (93.851 against 101.150 mW).

Run ``release_1_0``
-------------------

The release run, a clean-checkout ``make signoff``, ran the virus and workload runs of every tile instance, the top's whole sign-off, ``make ir-budget`` and ``make pictures`` in one job on databases that it built itself.
The workload runs took about 17 minutes, two at a time with 3 cores each.

.. code-block:: text

   VDD: worst scatter drop 0.300 % in u_tile_2 under the workload; the workload binds in 8 of 8 instances
   VSS: worst scatter drop 0.324 % in u_tile_0 under the workload; the workload binds in 8 of 8 instances
   PASS both rails within 3.0% at 1.25 times the virus current

The scatter comparison (build/instance_ir_workload/scatter.rst, 292 named cells in each instance) repeats that of run ``tile_workload_ir`` to the last digit:

.. list-table::
   :header-rows: 1

   * - Rail
     - Scatter, virus (%)
     - Scatter, workload (%)
     - Binds
     - Tile, virus (%)
     - Tile, workload (%)
   * - VDD
     - 0.203
     - 0.298 to 0.300
     - workload, in all eight instances
     - 0.314
     - 0.298 to 0.300
   * - VSS
     - 0.219
     - 0.324
     - workload, in all eight instances
     - 0.259
     - 0.324

The budget (build/ir_budget/ir_budget.rst) changes only in the top's figures:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile in place (%)
     - Top (%)
     - Sum at virus current (%)
     - Sum at 1.25 times (%)
     - Limit (%)
     - Margin (%)
   * - VDD
     - 0.314 (``u_tile_0``, virus)
     - 1.012 (was 1.018 in ``top_eco_copy``)
     - 1.326
     - 1.657
     - 3.0
     - 1.343
   * - VSS
     - 0.324 (``u_tile_0``, workload)
     - 0.962 (was 0.965)
     - 1.286
     - 1.607
     - 3.0
     - 1.393

Every figure in both tables is from run ``release_1_0``, except the two older top figures given for comparison.
The top's own virus power rose from 38.422 to 38.519 mW, and the block's from 101.126 to 101.223 mW (doc/integration.rst, Virus power and IR).

.. list-table::
   :header-rows: 1

   * - Picture
     - Contents
   * - runs/ir_tile_VDD_release_1_0.png, runs/ir_tile_VSS_release_1_0.png
     - ``u_tile_0`` under the virus, 2.196 and 1.811 mV at worst
   * - runs/ir_top_VDD_release_1_0.png, runs/ir_top_VSS_release_1_0.png
     - the top under the virus, 7.083 and 6.733 mV at worst

The tile's two pictures are byte for byte those of run ``full_signoff_margin``.
The top's IR run still counts each tile at the virus's fixed power, as noted above, so the top's drop under the workload remains unanalysed.
