Virus power and IR drop of each tile instance
=============================================

The tile's own sign-off takes its activity from ``dut.u_tile_0`` in the top testbench.
The other seven tiles see their own row streams under the virus, so their power and their drop were measured in the same way, one run per instance.
``scripts/tile_instance_ir.py`` writes a copy of ``designs/pxd_tile.json`` for each instance with ``bench.instance`` set to ``dut.u_tile_K`` and passes it to signoff's power and ir checks through the ``tile_design`` entry of ``[vars]`` in ``signoff/pxd_tile.toml``:

.. code-block:: text

   signoff run signoff/pxd_tile.toml --only power,ir -j 3 \
       -D tile_design=build/instance_ir/pxd_tile.u_tile_K.json --out build/instance_ir/u_tile_K

With no ``-D`` the configuration still reads ``designs/pxd_tile.json``.
Every run used the same routed tile (``build/pxd_tile/results/asap7/pxd_tile/base/6_final.odb``), the virus window (78 to 1,078 ns in the first run, 141 to 1,141 ns in the second), the typical corner, and the 66 feed points per rail where the top's M7 straps land on the tile's M6 pins.
Two runs went at a time with 3 cores each, and the eight took 14 minutes.

Results
-------

The table is from the second run of the script, after the virus was changed to draw at least the workload's power (runs/virus_power.rst); the first run, on the earlier virus, gave 7.270 to 7.292 mW and 0.429% VDD at worst.

.. list-table::
   :header-rows: 1

   * - Instance
     - Virus power (mW)
     - VDD drop (%)
     - VSS drop (%)
     - Status
   * - ``u_tile_0``
     - 7.348
     - 0.429
     - 0.373
     - pass
   * - ``u_tile_1``
     - 7.353
     - 0.429
     - 0.373
     - pass
   * - ``u_tile_2``
     - 7.351
     - 0.429
     - 0.373
     - pass
   * - ``u_tile_3``
     - 7.353
     - 0.428
     - 0.373
     - pass
   * - ``u_tile_4``
     - 7.351
     - 0.429
     - 0.373
     - pass
   * - ``u_tile_5``
     - 7.358
     - 0.429
     - 0.373
     - pass
   * - ``u_tile_6``
     - 7.352
     - 0.429
     - 0.373
     - pass
   * - ``u_tile_7``
     - 7.358
     - 0.429
     - 0.373
     - pass

The eight tiles draw 58.82 mW together under the virus, and the instances differ by 0.2% in power.
Every instance stays within the tile's 0.5% share of the IR budget, with 0.07% left on VDD.
The lines below, for ``u_tile_5``, are from the first run:

.. code-block:: text

   PASS  power        3 of 3 items passed, 157 s
   power total: 7.292 mW on the run test=virus, mode func, corner TT
   PASS  ir           2 of 2 items passed, 199 s
   ir drop/VDD: 0.42943 % (at most 0.5), 3.01 mV at clkbuf_4_15_0_u_warp_queue.output_clk (34.452, 83.43)
   ir drop/VSS: 0.36357 % (at most 0.5), 2.54 mV at place1938 (37.962, 5.4)
   note: static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 66 points of power.sources

The VDD peak lies at the same warp-queue clock buffer near the north edge in every run.
The VSS peak lies at the same cell near the south edge in every run, at 2.545 mV to the microvolt, although the mean VSS drop follows each instance's power.
The cells around that peak probably switch alike in every tile under the virus, but this was not traced.

Failure check
-------------

A design file that names ``dut.u_tile_9``, which does not exist, fails as it must:

.. code-block:: text

   ERROR power        0 of 1 items passed, 141 s
           error run: the workload test=virus fails on the final netlist: it is not in the bench
   FAIL u_tile_9: signoff exited 1; power error; ir error; no power_mw; no drop on VDD; no drop on VSS

The script printed ``missing`` for each figure and exited with status 1.

Not covered
-----------

The power is at the typical corner and leaves out glitches, because the activity comes from a simulation without cell delays.
The drop is static and counts only the tile's share, from the M7 landing points inward.
The drop from the bumps to the tile pins belongs to the top's IR run.
These figures come from the virus as it stood in the committed testbench, and the script must be run again whenever the virus or the routed tile changes.
