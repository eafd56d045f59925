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
     - 24,000 planned; 13,776 after synthesis
   * - ``pxd_top``
     - top level around the eight tile instances
     - spine (request mirrors, core arbiters, egresses, ring stages, spine ring node), reset synchronizer, port buffers
     - 15,000 planned; 12,791 of its own after synthesis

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

Size and queue depth
~~~~~~~~~~~~~~~~~~~~

``WARP_QUEUE_DEPTH`` could be set from 2 to 6 after trial synthesis to bring the tile nearest its planned 24,000 cells, provided the sustained throughput is unchanged.
Each entry holds 280 bits and adds about 1,100 cells, so the depth is the tile's largest single lever on area.
Trial synthesis gave 9,971 cells at depth 2, 11,577 at depth 4 and 13,776 at depth 6 (runs/trial_synthesis.rst).
The depth is 6, the value nearest the plan, and the sustained throughput is 32 quads a cycle there (runs/queue_depth.rst).
The planned size was an estimate, and the tile's planned size is taken as the measured 13,776 cells from here on.
The top's own logic came to 12,791 cells after synthesis, against 15,000 planned, and the block to about 123,000 cells with the tiles, against the estimate of 207,000.
The locked limits keep their cell counts of 48,000 and 30,000, which the measured counts are well within.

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

Floorplan
---------

The tile's outline was sized once from the first synthesis of the full RTL and is fixed in flow/pxd_tile/config.mk.
At 52% utilization the core is 51.678 x 82.62 um (height over width 1.599), in a die of 53.838 x 84.48 um.
Rows enter on the south edge (pins on M5), flow north through the row register, the scatter and the warp queue, and leave on the north edge (M5), where the clock pin sits at the centre.
The ring enters on the west edge and leaves on the east (M4).

The top's die is 501.12 x 140.13 um: its width is set by the tile row and its height by the tile and the spine.
The eight tiles stand in one row along the south edge on a pitch of 61.824 um, so the channels are 7.986 um wide, above a strip of 15 rows (4.05 um) for the depth-link port buffers.
The spine is 48.35 um deep along the north edge, with an egress region above each tile and the arbitration region, which holds the request mirrors, the core arbiters and the reset synchronizer, in the middle.
Its depth is set by the beat buses' horizontal tracks, not by its cells: at 38.09 um the top's global routing needed 17 extra iterations to clear overflow on the rebuilt tile (18 on the earlier one), most of it in the lower spine over the arbitration region and the end tiles, and the ECO could not route the buffers that slew repair needed there (runs/top_eco.rst, runs/top_spine_depth.rst).
The ring stages stand halfway between the spine node and the tiles at the ends of the row.
The beat buses (8 x 142 wires) run along the row on M4 and M6 in the spine and on M6 over the tiles, in horizontal bands that hold a third of the tile's M6 tracks (440 of 1,320).
The derivations of the outline, the pins, the bands and the port budgets are in doc/constraints.rst.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 949be41.
From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and it reopens the layout of every level that contains it.
The RTL has changed since at commit 831c8da, for two defects that failing tests of the testbench showed (a first row that waits for the queue keeps one configuration, and no row is accepted once a tile is in reset) and for the RTL's own assertions, and at commit 93b6273, which arms those assertions after two reset edges. Both levels were laid out on 93b6273's RTL, which every later commit keeps, and went through the whole sign-off (runs/rtl_armed.rst).
The freeze fixed these outlines.
The top's was changed once after it, from 501.12 x 129.87 um (65,080.5 um2, core 500.04 x 128.79 um), to give the spine 10.26 um more depth for its routing (runs/top_spine_depth.rst); the tile's outline is unchanged:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``pxd_tile``
     - 53.838 x 84.48
     - 4,548.2
     - 51.678 x 82.62
     - 4,269.6
   * - ``pxd_top``
     - 501.12 x 140.13
     - 70,221.9
     - 500.04 x 139.05
     - 69,530.6

Clock tree
----------

The tile's tree starts at its clock pin in the middle of its north edge.
The top's tree runs a trunk along the spine from the ``clk`` pin in the middle of the north edge, with one branch to each tile's clock pin and branches to the spine's register groups: one for each clock gate, and one for each tile column's ungated registers on each side of the trunk, so that no leaf of the tree reaches both the egresses by the north edge and the arbitration region or a ring stage on the spine's south side (runs/top_margin_route.rst).
A register more than 15 um from every other register on its side of the trunk gets a branch of its own, and each clock gate's branch buffer stands beside its gate (runs/top_clock_pins.rst).
The trunk halves the row of tile columns at each of its three levels, and a node more than 45 um from its parent is reached through repeaters spaced evenly on the way, so that no trunk net drives across half the spine; every column node is reached through the same buffers and the same length of wire.
Below the branch buffers the tree builder builds the leaf trees, and a leaf-tree net that drives more than eight buffers and no register is split into groups of four behind a buffer each.
Every clock net that drives no register (the trunk and its repeaters, the wires to the branch buffers, the leaf trees' upper levels, the split nets and the balancing chains) is routed on M6 and M7, which have less resistance than M4 and M5 and room to spare over the spine, so that a detour of the router costs less there (runs/clock_tree.rst).
Every pin of both trees is held to the clock-path limit of doc/constraints.rst (Transition limits) at every corner, and ``make clock-slew-check`` checks it on the final layouts.
Each egress's ``warp_valid`` and ``warp_last`` ports lie beside its ``credit_return`` port, over the egress's ungated registers, so that those output registers stay in their group.
It launches each tile pin early by the tile's insertion delay, taken from the tile's timing view, so that tile and spine registers meet within the skew budget at every port register.
The project's flat timing script checks this on the final netlists and parasitics of both levels.

Power grid and IR budget
------------------------

The tile's grid has M1 and M2 rails, M5 straps and M6 straps; the M6 straps are the tile's supply pins and lie between the bands.
The top adds M7 straps at the same offsets from every tile's origin (six pairs over each tile, 9.088 um apart for each net), so that every tile instance is fed at the same points, and M8 and M9 meshes.
Bumps stand in a 50 um array over the whole block, VDD and VSS alternating on M9, and are the top's power sources.

Static IR must stay within 3% per rail at 1.25 times the power-virus current, which is 2.4% at the virus current.
That is shared as 0.5% inside the tile, from the points where the top's M7 straps land on its M6 pins, and 1.9% from the bumps to those points.
The tile's IR run is fed at the landing points, not along the whole pins, so the drop along the pins counts in the tile's share.
Each tile instance's own virus activity is analysed in place, because instances differ in their traffic.
