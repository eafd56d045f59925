Implementation plan
===================

The pixel compaction dispatcher (PXD) sits between the depth pass of one shader engine and its eight shader cores.
Each of eight identical tiles takes one depth unit's visible-pixel stream, one row of eight quads a cycle, and packs the occupied quads into dense 32-thread warps.
A spine along the north edge sends each warp, as two 140-bit beats, to the core that owns its screen tile, against per-core credits.
The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C), with no memory macros: every register is a flip-flop.
The ports, formats and rules that verification needs are in doc/interface.rst.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Kind
     - Contents
     - Planned cells
   * - ``pxd_tile``
     - hardened partition, placed eight times
     - row input, scatter, tag buffer, warp queue, ring node
     - 24,000
   * - ``pxd_top``
     - top level around the eight tile instances
     - spine (request mirrors, core arbiters, egresses, ring stages, spine ring node), reset synchronizer, port buffers
     - 15,000 of its own

Both levels are configured for sign-off in signoff/pxd_tile.toml and signoff/pxd_top.toml, with designs/pxd_tile.json and designs/pxd_top.json.
The tile is tested in place by the top's testbench, and its power is that of instance ``u_tile_0``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Clock
     - 1.0 GHz at SS, 0.63 V, 100 C; setup uncertainty 30 ps, hold 8 ps; hold also at FF; 5% OCV
   * - Modes
     - ``func`` (1.0 ns) and ``shift`` (10 ns); full scan and clock gating
   * - Top port budgets in ``func``
     - input 450 ps on ``depth_*``, 500 ps on ``credit_return``; output 550 ps on ``warp_*`` and ``depth_ready``
   * - Threshold voltage
     - SLVT at most 35% of cells, LVT unrestricted
   * - Tile floorplan
     - utilization 52%, portrait outline near 1:1.6, fixed at RTL freeze; channels between tiles at most 12 um
   * - Routing
     - tiles M1 to M6, top M1 to M7; M8 and M9 carry power
   * - Static IR
     - within 3% per rail at 1.25 times the power-virus current
   * - Latency
     - at most 10 cycles from the row that completes a warp to that warp's first beat, without contention
   * - Throughput
     - 32 quads a cycle for the block, with no two tiles contending for a core

Pipeline
--------

A tile registers every port at its edge, so every path between the levels runs from register to register.
The row register is written at edge 0.
The scatter computes each occupied quad's slot, ``(carry + prefix) mod 8``, and writes a completed warp straight into the warp queue at edge 1, together with the request token.
The carry loop closes in one cycle: the fill count of the assembly register plus the row's occupancy gives the next fill count.
The spine captures the token in the tile's request mirror at edge 2 and grants at edge 3.
The grant is registered at the tile's north edge at edge 4, and the tile loads beat 0 into its output register and beat 1 into the hold register at edge 5.
Beat 0 crosses the spine's 8:1 select into the warp link output register at edge 6 and is sampled by the core at edge 7.

Throughput follows from the queue and the grant rules.
A queue entry is written at edge 1 and freed at edge 5, four cycles later.
The tile sends one warp every two cycles, so two entries keep the link busy and rows with four occupied quads stream at one a cycle.
Eight tiles on eight cores deliver 8 x 8 quads every two cycles, or 32 quads a cycle.
A row that flushes a partial warp and completes its own gives warps sampled at edges 7 and 9, which leaves one edge of the 10-cycle bound in reserve.
That edge is spent only where a timing report shows the need.

Warp queue depth
~~~~~~~~~~~~~~~~

``WARP_QUEUE_DEPTH`` is 4 in rtl/pxd_pkg.sv and may be set from 2 to 6 after trial synthesis to bring the tile nearest its planned size, provided the sustained throughput is unchanged.
Each entry holds 280 bits, so the depth is the tile's largest single lever on area.

Clock and reset
---------------

There is one clock, ``clk``, from the top port of that name.
Two modes are timed, and both use the clock name ``clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
   * - ``func``
     - 1.0 ns
     - ``scan_enable`` = 0
   * - ``shift``
     - 10.0 ns
     - ``scan_enable`` = 1

``rst_n`` is asynchronous.
It passes through the two-stage synchronizer ``pxd_reset_sync`` in the spine and then one register stage, whose output resets the spine and drives each tile's ``rst_n``.
Each tile registers its ``rst_n`` once more.
ASAP7's scan flops have no asynchronous reset, so the whole block is reset synchronously and the clock must run during reset.
The minimum reset length (4 edges) and the edge from which credits count (edge 5) are derived in doc/interface.rst.

Clock gates are ``ICGx1`` cells behind the ``pxd_clock_gate`` wrapper.
They gate the wide registers that are written rarely: warp queue entries, the hold register, configuration registers and tag-buffer entries.
Their test enables are driven by ``scan_enable``.

Test
----

Every flip-flop is a scan flop.
Each tile has four chains and the spine four, stitched by location and brought to ``scan_in[35:0]`` and ``scan_out[35:0]``: chains ``4*i`` to ``4*i+3`` in tile ``i``, chains 32 to 35 in the spine.
``scan_enable`` is not registered, because a registered enable would sit in the chains it controls.
No chain ends on the synchronizer's first stage.
