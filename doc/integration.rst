Chip integration
================

The PXD block (``pxd_top``) is delivered as a hard macro that contains eight instances of the hardened tile ``pxd_tile`` and the spine.
It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), and the block is not yet signed off (Open items below).
``make handoff`` writes every view named here into build/handoff from the final databases of both levels.
Figures come from run ``rtl_armed``, a ``make signoff`` of commit 0edad36 that built the top, kept the tile's layout built before it from the same files, ran both sign-offs and every own check and wrote the hand-off (runs/rtl_armed.rst).

Outline and origin
------------------

Both LEF macros are ``CLASS BLOCK`` with their origin at the lower left corner of the die and no symmetry, and both levels are built in R0.

.. list-table::
   :header-rows: 1

   * - Macro
     - Die (um)
     - Core (um)
     - Placed where
   * - ``pxd_top``
     - 501.12 x 140.13
     - 500.04 x 139.05
     - by the chip, in R0; the tile row faces the depth pass (south) and the spine faces the shader cores (north)
   * - ``pxd_tile``
     - 53.838 x 84.48
     - 51.678 x 82.62
     - inside ``pxd_top`` only, at x = 7.296 + 61.824k um, y = 5.76 um for ``u_tile_k``, in R0

The outline is fixed (doc/plan.rst, RTL freeze), and scripts/check_top_floorplan.tcl holds the tile row, the spine depth and the pin sides to it.

Pins
----

Every signal pin of the top is a rectangle on M5 at the die edge, on an M5 track, 0.024 um wide and 0.2 um deep (0.084 um for ``warp_data``, ``rst_n`` and the spine's scan ports), and every signal pin of the tile a 0.024 x 0.24 um one on M5 or M4.
The top's pins are placed by flow/pxd_top/pins.tcl, and their exact positions are in build/handoff/pxd_top/pxd_top.lef.
A port that meets a tile pin is placed straight across from it, so each depth link lies under its own tile and each ``scan_out`` of a tile above it.

.. list-table:: Pins of ``pxd_top`` (run ``rtl_armed``)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (x in um)
   * - ``depth_valid``, ``depth_end``, ``depth_ready``, ``depth_tag``, ``depth_coverage``, ``depth_primitive``, ``depth_position`` of link ``i``, and ``depth_config``
     - south
     - M5
     - under tile ``i``: 9.324 to 59.100 for link 0, shifted by 61.824 for each link
   * - ``scan_in[4i]`` to ``scan_in[4i+3]``
     - south
     - M5
     - under tile ``i``, 15.372 to 52.860 for tile 0
   * - ``warp_data`` of link ``k``
     - north
     - M5
     - over tile ``k`` (32.940 to 61.068 for link 0, 440.076 to 469.740 for link 7)
   * - ``credit_return[k]``
     - north
     - M5
     - over tile ``k``, 1 um from its end nearer the middle (60.156 for core 0, 441.084 for core 7)
   * - ``warp_valid[k]``, ``warp_last[k]``
     - north
     - M5
     - on the tracks 1.008 and 2.016 um from ``credit_return[k]``, away from the middle (59.148 and 58.140 for link 0, 442.092 and 443.100 for link 7)
   * - ``scan_out[4i]`` to ``scan_out[4i+3]``
     - north
     - M5
     - over tile ``i``, 15.084 to 52.956 for tile 0
   * - ``scan_in[32+c]``, ``scan_out[32+c]``
     - north
     - M5
     - over the quarter of the spine that holds chain ``32+c``
   * - ``clk``
     - north
     - M5
     - 250.572, the middle of the edge
   * - ``rst_n``
     - north
     - M5
     - 249.612
   * - ``scan_enable``
     - north
     - M5
     - 467.532

``warp_valid[k]`` and ``warp_last[k]`` sit beside the credit return over the egress's ungated control registers, so that the pin placer does not draw those registers away from the rest of their clock group.
``scan_enable`` lies at 467.532 um, over tile 7's pin, where the placement of ports that meet a tile pin puts it (flow/pxd_top/pins.tcl).
It is a static input timed in the flow only, so its position changes no figure here, and the LEF is the reference.

The tile's pins are placed by flow/pxd_tile/pins.tcl and derived in doc/constraints.rst (Pins).

.. list-table:: Pins of ``pxd_tile`` (run ``rtl_armed``)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``depth_*``, ``scan_in``
     - south
     - M5
     - x 2.028 to 51.804, lane by lane, with the link's control pins and ``depth_tag`` between lanes 3 and 4 (x 25.884 to 27.948)
   * - ``clk``
     - north
     - M5
     - x 26.940, with ``rst_n`` at 26.412 and ``scan_enable`` at 27.468
   * - ``xbar_*``, ``scan_out``
     - north
     - M5
     - x 2.028 to 51.804
   * - ``ring_in_*``, ``tile_id``
     - west
     - M4
     - y 32.22 to 51.80, every eighth M4 track
   * - ``ring_out_*``
     - east
     - M4
     - y 32.22 to 50.65, the same tracks as ``ring_in_*``

The functions and widths of the ports are given in doc/interface.rst (Top ports, Tile ports).

Power
-----

Bumps
~~~~~

The block is fed from a 10 x 3 array of bumps at 50 um pitch, centred on the die, with 16 um pads on M9.
Bump ``c<k>r<j>`` sits in column ``k`` (0 to 9, from the west) and row ``j`` (0 to 2, from the south) at x = 25.56 + 50k um and y = 20.065 + 50j um.
It carries VDD where ``k + j`` is even and VSS elsewhere, so the nets alternate along both rows and columns and each net has 15 bumps.
flow/pxd_top/bumps.tcl computes the array from the die, flow/pxd_top/pdn.tcl draws the M9 straps under it, and scripts/bump_map.tcl writes it with the tile outlines to build/handoff/power/bumps.csv.
The top's IR run is fed at three points along each of the three straps of its net under every pad (``make top-sources-check`` holds signoff/pxd_top.toml to them).

Rows 0 and 1 lie over the tile row and row 2 over the spine.
The centre of one bump column lies over each tile.
Columns 2 and 7 fall in the channels between tiles 1 and 2 and between tiles 5 and 6, and their pads lie partly over both neighbours (Virus power and IR below).

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - In ``pxd_top``
     - In ``pxd_tile``
   * - M1
     - cell rails
     - cell rails
   * - M2
     - cell rails, signals
     - cell rails, signals
   * - M3, M4
     - signals
     - signals
   * - M5
     - signals, supply straps every 2.7 um over the spine and the strips
     - signals, pairs of supply straps every 4.32 um
   * - M6
     - signals, supply straps every 5.4 um over the spine; over the tiles the beat buses in the tiles' bands
     - signals and supply pins between 11 horizontal bands of 40 tracks (y 2.560 + 7.68k to 5.088 + 7.68k um), which the tile leaves free for the top's beat buses
   * - M7
     - signals, supply straps every 9.6 um over the spine and six pairs over each tile, 9.088 um apart for each net
     - not used
   * - M8, M9
     - supply only, 1.5 um straps with 1 um gaps, each net every 5 um (M8 east to west, M9 north to south)
     - not used

The top's LEF obstructs M1 to M9 from x = 0.54 to 500.592 um over the whole height (``write_abstract_lef -bloat_occupied_layers``), so the chip routes no signal across the block.
Its supply pins are the VDD and VSS shapes of its grid on M1 to M3 and M5 to M9, and the chip joins them on M9 at the bumps.
The tile's LEF obstructs M1 to M5 and M6 outside the bands, keeping one minimum M6 spacing clear beside each band, and its supply pins are 12 M6 straps for each net.

Clock
-----

``clk`` is the only clock, at 1.0 ns in ``func`` and 10 ns in ``shift``.
The top's tree runs a trunk along the spine from the pin, repeated so that no trunk net drives more than 45 um to a node, with one branch to each tile's clock pin and branches to the spine's register groups; every clock net that drives no register is routed on M6 and M7.
Each tile pin is reached earlier than the top's registers by about the tile's own insertion delay, so that tile and spine registers are clocked together at the tile ports.

.. list-table:: Clock insertion delay, ``func``
   :header-rows: 1

   * - Item
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Source
   * - mean arrival at the top's own registers
     - 461.5
     - 341.5
     - 272.0
     - top's sign-off, ``clock_arrival_clk_func_*`` (run ``rtl_armed``)
   * - arrival at the tile clock pins, earliest and latest rising edge over the eight
     - 222.4 to 272.4
     - 165.7 to 204.3
     - 133.2 to 165.0
     - ``make top-clock-arrival`` (scripts/tile_clock_arrival.tcl) on the build of run ``rtl_armed``
   * - mean arrival at the tile's registers from its clock pin
     - 231.9
     - 171.1
     - 136.9
     - tile's sign-off (run ``rtl_armed``)
   * - clock-tree path of the top's views, earliest to latest register, rising
     - 412.4 to 479.3
     - 309.7 to 360.2
     - 250.8 to 292.5
     - pin ``clk`` of build/pxd_top/abstract/pxd_top_{slow,typical,fast}.lib (run ``rtl_armed``)

The tile pins' early and late figures include the 0.95 and 1.05 derates, and tile 7 is reached first and tile 4 last at every corner.
The top's skew at its port registers is 14.1 ps at SS against a 50 ps limit (run ``rtl_armed``).
Sign-off holds the clock slew to 60 ps at TT at the clock pins of the top's registers (1,878 pins), where the worst is 24.0 ps (``g_core[0].u_egress/send[0]``).
Both SDCs hold every pin of the clock network, the ``clk`` port, every buffer's input and output, every clock gate's input and output, every register clock pin and at the top every tile clock pin, to a clock-path limit of 79 ps at every corner (doc/constraints.rst, Transition limits), and ``make clock-slew-check`` checks it on the final netlists with sign-off's extraction.
In run ``rtl_armed`` the worst pin of the top is ``clock_trunk_1_0_0_buffer/A`` with 47.6 ps at SS (41.0 ps at TT), the worst tile clock pin ``u_tile_3/clk`` with 31.7 ps at SS (21.6 ps at TT), and the worst pin of the tile ``clkbuf_leaf_20_u_warp_queue.g_entry[2].entry_clk/A`` with 42.9 ps at SS, where the tile's own check reads its ``clk`` port at 35.9 ps with the SDC's driving cell (runs/clock_tree.rst, runs/rtl_armed.rst).
The timing views give ``clk`` the 320 ps ``max_transition`` of every input, but both levels were built and checked with their clock inputs within the 79 ps limit, so the chip should drive the top's ``clk`` within it (runs/open_items.rst).

Timing views and port budgets
-----------------------------

Budgets
~~~~~~~

Every budget of ``pxd_top`` counts from the mean clock arrival at its own registers, and every ``-min`` delay is 0.
Inputs are driven by a ``BUFx2_ASAP7_75t_L`` (``clk`` by a ``BUFx4_ASAP7_75t_L``) and every output drives 4 fF.
The derivation is in doc/constraints.rst (Top).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - ``func`` max (ps)
     - ``shift`` max (ps)
   * - ``depth_valid``, ``depth_end``, ``depth_config``, ``depth_tag``, ``depth_coverage``, ``depth_primitive``, ``depth_position``
     - in
     - 450
     - 4,500
   * - ``depth_ready``
     - out
     - 550
     - 5,500
   * - ``credit_return``
     - in
     - 500
     - 5,000
   * - ``warp_valid``, ``warp_last``, ``warp_data``
     - out
     - 550
     - 5,500
   * - ``scan_in``
     - in
     - 500
     - 5,000
   * - ``scan_out``
     - out
     - 500
     - 5,000
   * - ``rst_n``
     - in
     - ``set_max_delay 500`` to the synchronizer, no hold check
     - the same

Each mode has 30 ps of setup and 8 ps of hold uncertainty and derates of 0.95 and 1.05, and ``scan_enable`` is held by case analysis (0 in ``func``, 1 in ``shift``).
The tile's own budgets, which only the top uses, are in signoff/pxd_tile.toml and doc/constraints.rst (Tile).

Views
~~~~~

Each level has two Liberty views at each corner, written by flow/pxd_top/abstract.tcl and flow/pxd_tile/abstract.tcl (with flow/common/timing_view.tcl) from the final database and its SPEF, one corner in each session, because with several corners loaded the fast view takes the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Libraries
   * - ``*_slow.lib``, ``*_slow_min.lib``
     - SS, 0.63 V, 100 C
     - ASAP7 SS, and for the top the tile's slow views
   * - ``*_typical.lib``, ``*_typical_min.lib``
     - TT, 0.70 V, 25 C
     - ASAP7 TT, and for the top the tile's typical views
   * - ``*_fast.lib``, ``*_fast_min.lib``
     - FF, 0.77 V, 0 C
     - ASAP7 FF, and for the top the tile's fast views

The two views of a corner differ only in their clock-to-output tables.
``NAME.lib`` gives the latest arrival of each output after the clock edge and is the view to read for setup, or alone.
``NAME_min.lib`` gives the earliest and is read for hold (``read_liberty -min``), because one output can be reached from registers of different latency: in run ``rtl_armed`` the two slow tables differ by up to 25.5 ps at the top (``warp_data[92]``) and 18.8 ps at the tile (``xbar_data[15]``), and the two fast tables by up to 12.9 and 9.4 ps.
A tool that takes one view per corner should be given ``NAME.lib`` and a hold margin of the difference between the two tables.

The arcs are those of ``write_timing_model`` on the ``func`` constraints, with the port delays and port drivers left out and the clock's source latency set to 0, and three sets of figures are taken again on the netlist:

- the clock-tree path at ``clk``, the earliest and latest register clock pin with a hardened block's own clock-tree path added at its pin (the writer picks those pins correctly but writes them without the block's own tree, so release 1.0's top views gave the arrival at the tile's clock pin as the maximum, and its fast view a minimum above that maximum),
- each output's clock-to-output table, timed at every load of the table on the netlist with its own wire (the writer adds the driver's Liberty table to an unloaded path and leaves the wire out, which put release 1.0's slow top view up to 27 ps under the netlist at ``warp_data``),
- a ``max_capacitance`` on every output, its driver's Liberty limit less the block's own wire and pins on the net, and a ``max_transition`` of 320 ps on every input, the standard cells' own limit with which the block was signed.

``write_timing_model`` sets the SDC's derates aside while it times, so the views carry no on-chip-variation derate, and the integrating level's own derates act on their delay arcs.
The views leave out the ``shift`` mode, the paths inside the block and power.
``rst_n`` carries a setup arc against ``clk`` that bounds nothing, since its path to the first synchronizer stage is bounded by ``set_max_delay`` inside the block, and its reset is asynchronous (Reset below).

``make view-check`` (``make handoff`` runs it) times each level's final netlist with sign-off's extraction at each corner under the same constraints and compares each input's setup and hold constraint, each output's clock-to-output delay at the SDC's 4 fF (3 fF at the tile), the clock-tree path and the limits with the views.
It fails on a difference above 5 ps that runs/view_check_explained.csv does not give a reason for, on a minimum above its maximum, on a fast delay above the typical one or a typical above the slow one, and on a missing view, pin or figure.
Its report is build/view_check/NAME/summary.rst and every figure compared is in compare.csv beside it, and both go to the hand-off.
The record of the fault and the check is runs/view_check.rst.

The SDC files in the hand-off are written per mode by scripts/handoff_sdc.tcl on the final database with sign-off's SS extraction: the budgets of constraints/ with the reference register of the mean arrival resolved (``-reference_pin``) and the clock propagated, so they need no helper script.

Reset
-----

``rst_n`` is asynchronous and active low.
It passes a two-stage synchronizer in the spine and one register stage to the spine's logic and to every tile, which registers it once more, so the block is reset synchronously and ``clk`` must run during reset.
The sequence is specified in doc/interface.rst (Reset).

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - minimum reset
     - ``rst_n`` low across 4 rising edges of ``clk``
   * - every register cleared
     - by edge 6 after ``rst_n`` falls
   * - ``depth_ready`` low after ``rst_n`` falls
     - from edge 5, or 6 when the synchronizer's first stage resolves late
   * - last beat that a core can sample after ``rst_n`` falls
     - at edge 4, or 5
   * - ``depth_ready`` raised after ``rst_n`` rises
     - at edge 5, or 6 when the synchronizer's first stage resolves late
   * - first row accepted
     - at edge 6, or 7
   * - first credit return counted
     - sampled at edge 5 or later (one at edge 4 counts only when the first stage resolved at edge 1)

No row is accepted once the tiles are in reset, and ``credit_return`` is ignored while the spine is in reset.
A core may see beat 0 of a warp without its beat 1 when reset falls between them, and must discard it.
A core must return at least five credits after reset for full rate, and never hold more than 63.

Configuration
-------------

Configuration arrives in-band on depth link 0 as rows with ``depth_valid`` and ``depth_config`` high.
A row carries the address in ``depth_position[15:0]`` and the data in ``depth_position[47:16]`` of link 0, and its other fields are ignored.
Address bits 15:12 name the node (0 to 7 the tile with that ``tile_id``, 8 the spine, 15 every node) and bits 11:0 the register.

Tile 0 launches each packet onto the register ring, which runs east through tiles 1 to 7, up into the spine's ring stages and spine node, and back to tile 0.
Every node writes a packet addressed to it as the packet passes.
Tile 0 holds ``depth_ready`` low from the cycle after a configuration row until the packet returns, so one packet is in flight at a time and packets take effect in the order of their rows.
The row accepted at the edge after a configuration row waits in tile 0 and sees the new value, and a configuration row in that place is launched next.
Other tiles take a new value at some cycle within the round trip, and every node holds it once tile 0 raises ``depth_ready`` again.

.. list-table::
   :header-rows: 1

   * - Node
     - Register
     - Address bits 11:0
     - Reset value
     - Function
   * - tile
     - ``hash_mask0``, ``hash_mask1``, ``hash_mask2``
     - 0x000 to 0x002
     - 0x01, 0x02, 0x04
     - hash of new screen tiles
   * - tile
     - ``core_map``
     - 0x003
     - 0xFAC688 (identity)
     - 8 x 3-bit core remap
   * - tile
     - ``flush_idle``
     - 0x004
     - 16
     - idle cycles before a partial warp is issued; a write of 0 stores 1
   * - tile
     - ``merge_enable``
     - 0x005
     - 1
     - carry a partial warp across screen tiles
   * - spine
     - ``link_enable``
     - 0x010
     - 0xFF
     - bit ``k`` enables warp link ``k``

There is no read path.
A new hash or core map applies to screen tiles that start after the write, so hash masks and the core map are best written before the first screen tile.
A link whose ``link_enable`` bit is clear receives nothing, and warps for it are dropped.

Scan
----

Every flip-flop is a scan flop (``SDFH``, which inverts), and every clock gate passes the clock while ``scan_enable`` is high.
Each chain shifts one bit a cycle from ``scan_in`` to ``scan_out``, timed at 100 MHz in ``shift``, and inverts the data once for every flop.
The chain order is written by the flow to scan_chains.rpt under each level's reports, and ``make top-scan-check`` shifts a pattern through every chain of the final netlists (32,870 bits, run ``rtl_armed``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Place
     - Ports
     - Length (flops)
   * - ``4i``
     - tile ``i``
     - ``scan_in[4i]``, ``scan_out[4i]``
     - 809
   * - ``4i+1``, ``4i+2``, ``4i+3``
     - tile ``i``
     - ``scan_in[4i+1]``, ``scan_out[4i+1]`` and so on
     - 810
   * - 32, 34
     - spine
     - ``scan_in[32]``, ``scan_out[32]``, ``scan_in[34]``, ``scan_out[34]``
     - 469
   * - 33, 35
     - spine
     - ``scan_in[33]``, ``scan_out[33]``, ``scan_in[35]``, ``scan_out[35]``
     - 470

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_enable``
     - Meaning
   * - ``func``
     - 0, held by case analysis
     - functional operation
   * - ``shift``
     - 1, held by case analysis
     - every scan flop takes its scan input; functional outputs are undefined

``scan_enable`` is not registered, because a register on it would sit in the chains that it controls.

Virus power and IR
------------------

The power virus (``test=virus`` of the top testbench) is the block's worst load, and the package's bump plan is sized on it.
``make package-power`` (scripts/tile_virus_power.py) takes each tile instance's power from its own run in place (``make tile-instance-ir``) and the top's own from its whole sign-off, at the corner of the power analysis, TT at 0.7 V.
Each rail carries the whole current.
Figures are from run ``rtl_armed``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Virus power (mW)
     - Current per rail (mA)
     - At 1.25 times (mA)
     - VDD bumps over it
     - VSS bumps over it
   * - u_tile_0
     - 7.786
     - 11.12
     - 13.90
     - c0r0
     - c0r1
   * - u_tile_1
     - 7.788
     - 11.13
     - 13.91
     - c1r1 (90%), c2r0 (34%)
     - c1r0 (90%), c2r1 (34%)
   * - u_tile_2
     - 7.784
     - 11.12
     - 13.90
     - c2r0 (16%), c3r1
     - c2r1 (16%), c3r0
   * - u_tile_3
     - 7.786
     - 11.12
     - 13.90
     - c4r0
     - c4r1
   * - u_tile_4
     - 7.785
     - 11.12
     - 13.90
     - c5r1
     - c5r0
   * - u_tile_5
     - 7.788
     - 11.13
     - 13.91
     - c6r0, c7r1 (17%)
     - c6r1, c7r0 (17%)
   * - u_tile_6
     - 7.784
     - 11.12
     - 13.90
     - c7r1 (33%), c8r0 (91%)
     - c7r0 (33%), c8r1 (91%)
   * - u_tile_7
     - 7.786
     - 11.12
     - 13.90
     - c9r1
     - c9r0
   * - pxd_top own logic
     - 37.633
     - 53.76
     - 67.20
     - c0r2, c2r2, c4r2, c6r2, c8r2 (over no tile)
     - c1r2, c3r2, c5r2, c7r2, c9r2 (over no tile)
   * - block
     - 99.920
     - 142.74
     - 178.43
     - all 15
     - all 15

Bumps are named as under Bumps, and a pad that lies only partly over a tile's outline is given with the share of its area over it.
The top's own logic is the top's total less its tiles, and the sign-off's own total is 99.920 mW, because it counts every tile at the tile's own sign-off figure of 7.786 mW.

Static IR must stay within 3% per rail at 1.25 times the virus current, shared as 0.5% inside the tile and 1.9% from the bumps to the tile pins.
``make ir-budget`` (scripts/ir_budget.py) adds the worst tile instance in place to the top's worst drop and holds the sum, scaled by 1.25, against 3%.
The tile figure is the larger of the virus and the sustained workload, because the workload draws more in the scatter and in the clock tree (design review finding P1, ``make tile-workload-ir``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile in place (%)
     - Top (%)
     - Sum at virus current (%)
     - Sum at 1.25 times (%)
     - Limit (%)
     - Margin (%)
     - Result
   * - VDD
     - 0.358
     - 1.053
     - 1.411
     - 1.763
     - 3.0
     - 1.237
     - pass
   * - VSS
     - 0.301
     - 0.969
     - 1.270
     - 1.587
     - 3.0
     - 1.413
     - pass

All figures are from run ``rtl_armed`` (runs/rtl_armed.rst), and the method is recorded in runs/virus_ir_budget.rst.
The VDD tile figure is that of ``u_tile_0`` under the workload, against 0.316% under the virus, and the VSS tile figure that of ``u_tile_1`` under the workload, against 0.289% under the virus.
Static drop is linear in the load current, because the grid is a resistive network fed at fixed voltages, so the figures at 1.25 times are the analysed ones scaled by 1.25.
The sum adds the worst drop inside any tile to the worst anywhere in the top, which bounds the drop at every cell.

IR maps of the worst tile instance and of the top under the virus are in build/handoff/ir, one PNG and one CSV grid for each level and rail (scripts/ir_maps.py).
The pictures of run ``rtl_armed`` are kept as runs/ir_top_VDD_rtl_armed.png, runs/ir_top_VSS_rtl_armed.png, runs/ir_tile_VDD_rtl_armed.png and runs/ir_tile_VSS_rtl_armed.png.

Hand-off files
--------------

``make handoff`` fails when any file is missing or empty, and writes MANIFEST with the SHA-256 of every other file.
In run ``rtl_armed`` it wrote the 47 files below and MANIFEST.
``HANDOFF_BUILD`` points it at another build folder (default build).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``pxd_tile/pxd_tile.gds``, ``pxd_top/pxd_top.gds``
     - layout of each level; the top's refers to the tile's cell
     - the flow's GDS step after the ECO (``make tile-eco``, ``make top-eco``)
   * - ``pxd_tile/pxd_tile.lef``, ``pxd_top/pxd_top.lef``
     - abstract with pins, obstructions and supply pins
     - ``make tile-abstract``, ``make top-abstract``
   * - ``pxd_*/pxd_*_slow.lib``, ``_typical.lib``, ``_fast.lib`` and their ``_min.lib`` twins
     - timing views at SS, TT and FF, with the latest and the earliest clock-to-output
     - ``make tile-abstract``, ``make top-abstract``
   * - ``view_check/pxd_tile.rst``, ``pxd_top.rst`` and their ``.csv``
     - the views against each level's own timing at every corner
     - ``make view-check`` (scripts/view_figures.tcl, scripts/view_check.py)
   * - ``pxd_*/pxd_*.v``
     - final netlist
     - the flow's final stage (``6_final.v``)
   * - ``pxd_*/pxd_*_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each corner
     - sign-off's extraction of the final database (build/signoff/NAME/parasitics); the kit has one extraction corner, so the three files are the same extraction
   * - ``pxd_*/pxd_*.func.sdc``, ``.shift.sdc``
     - constraints of each mode
     - scripts/handoff_sdc.tcl from constraints/
   * - ``ir/ir_tile_VDD.csv``, ``ir_tile_VSS.csv``, ``ir_top_VDD.csv``, ``ir_top_VSS.csv`` and their ``.png``
     - worst static drop on a grid (1 um), under the virus, of the worst tile instance and of the top
     - ``make pictures`` (scripts/ir_maps.py)
   * - ``ir/ir_budget.rst``
     - both levels' drop added per rail, at 1 and 1.25 times the current, against 3%
     - ``make ir-budget`` (scripts/ir_budget.py)
   * - ``ir/tile_instance_ir_virus.rst``, ``ir/tile_instance_ir_workload.rst``, ``ir/scatter.rst``
     - power and drop of each tile instance under each load, and the scatter's drop under both
     - ``make tile-instance-ir``, ``make tile-workload-ir`` (scripts/tile_instance_ir.py, scripts/scatter_ir.py)
   * - ``power/tile_virus_power.rst``, ``.csv``, ``power/bumps.csv``
     - virus power and current of each instance and the bumps over it; the bump array and tile outlines
     - ``make package-power`` (scripts/tile_virus_power.py, scripts/bump_map.tcl)
   * - ``MANIFEST``
     - SHA-256 of every file above
     - ``make handoff``

Open items
----------

The block is not signed off.
In run ``rtl_armed`` the tile's sign-off says OPEN on its mutants row and the top's OPEN on its ``levels`` row, and every other check that applies passed (25 at the tile, 28 at the top).
Each row of signoff/pending is still open:

.. list-table::
   :header-rows: 1

   * - Key
     - Figure
   * - ``pxd_tile:mutants:all``
     - 23 of 30 mutants caught at the tile against a bar of 26 (run ``rtl_armed``); six survivors are tag-buffer bookkeeping and the seventh the reset of a register that every reset clears anyway, none of which a port can show (runs/open_items.rst)
   * - ``pxd_top:levels:*``
     - the tile's sign-off does not pass (its mutants row), so the top's ``levels`` check cannot pass
