Constraints and floorplans
==========================

Tile
----

The tile (``pxd_tile``) is hardened once and placed eight times in a row along the south edge of the top.
Every tile port but ``clk`` and ``scan_enable`` is registered at the tile's edge, so every path between the tile and the top runs from a register at one level to a register at the other.
Each port budget is therefore the other level's share of one such path: its clock-to-output and wire for an input, or its wire and setup for an output.

Clock and modes
~~~~~~~~~~~~~~~

The SDC is written in ps and fF.
``constraints/pxd_tile.func.sdc`` and ``constraints/pxd_tile.shift.sdc`` set the period and the value of ``scan_enable`` and source ``constraints/pxd_tile.sdc``, which holds everything else.
The flow reads ``constraints/pxd_tile.sdc`` alone, with ``scan_enable`` free, so that placement and repair see the shift paths as well as the functional ones.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_enable``
   * - ``func``
     - 1000 ps
     - 0 (case analysis)
   * - ``shift``
     - 10000 ps
     - 1 (case analysis)
   * - flow
     - 1000 ps
     - free

The clock ``clk`` has 30 ps of setup and 8 ps of hold uncertainty in every mode.
Cell and net delays are derated by 0.95 early and 1.05 late.
The case analysis on ``scan_enable`` is the only timing exception.
It is needed because ``scan_enable`` selects the scan input of every flop and opens every clock gate, so each mode is defined by its value.

Every input is driven by a ``BUFx4_ASAP7_75t_L``, the kind of port buffer that the top places beside the tile.
Every output drives 3 fF, which is the input of such a buffer (0.6 fF) and about 12 um of wire at 0.18 fF/um.
The timing views for the top are written with ``port_drivers`` set to 0, which leaves out the driving cells, because ``write_timing_model`` would add the clock driver's delay to every arc.
Each input pin of the views is given a ``max_transition`` of 320 ps, the standard cells' own limit, and each output a ``max_capacitance`` that its driver leaves.
``write_timing_model`` writes neither, and its setup arcs are constants taken with an ideal edge, so without the limit a slow edge at a tile pin is neither repaired at the top nor seen by its sign-off (runs/top_flat_timing.rst).
The views are completed and checked as doc/integration.rst (Views) describes.

Port budgets
~~~~~~~~~~~~

Every port delay counts from the mean clock arrival at the tile's registers (``at_mean_arrival clk``).
Budgets are the same absolute delays in both modes, since they are set by the top's wires and registers, not by the period.
They were derived from the top's first floorplan: a row of eight tiles 8 um apart, a spine 38 um deep above them with the request mirrors, arbiters and reset register in its middle and an egress above each tile, and repeated wires at about 0.65 ps/um at SS.
The spine is now 48 um deep (Floorplan below), which moves the egresses 10.26 um further from the tiles and leaves the request, grant, ring and reset routes as they were.
The other level's register is a ``DFFHQNx1`` with a port buffer, which gives about 105 ps from clock to output (70 ps and 35 ps) and about 60 ps of setup (27 ps and 35 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Other end
     - Route
     - Derivation
     - Max
     - Min
   * - ``depth_*`` (in)
     - top port, 450 ps input delay, through a port buffer below the tile
     - 10 um
     - 450 + 35 + 7
     - 490
     - 0
   * - ``depth_ready`` (out)
     - top port, 550 ps output delay, through a port buffer
     - 10 um
     - 550 + 35 + 7
     - 590
     - 0
   * - ``xbar_request``, ``xbar_request_core`` (out)
     - request mirror in the spine's middle
     - 260 um
     - 169 + 60
     - 230
     - 0
   * - ``xbar_grant`` (in)
     - grant register in the spine's middle
     - 260 um
     - 105 + 169
     - 280
     - 30
   * - ``xbar_valid``, ``xbar_last``, ``xbar_data`` (out)
     - warp link register of the farthest egress, through its 8:1 select
     - 530 um
     - 345 + 50 + 60
     - 460
     - 0
   * - ``ring_in_*`` (in)
     - ring register of the west tile, or for tile 0 the spine's last ring stage
     - 70 um
     - 105 + 46
     - 150
     - 30
   * - ``ring_out_*`` (out)
     - ring register of the east tile, or for tile 7 the spine's first ring stage
     - 70 um
     - 46 + 60
     - 110
     - 0
   * - ``rst_n`` (in)
     - reset register in the spine's middle, through one buffer to the eight tiles
     - 260 um
     - 105 + 169 + 30
     - 300
     - 30
   * - ``tile_id`` (in)
     - tie cells beside the west edge
     - 0
     - as ``ring_in_*``
     - 150
     - 0
   * - ``scan_in`` (in)
     - top port, 500 ps input delay, through a port buffer
     - 50 um
     - 500 + 35 + 33
     - 570
     - 0
   * - ``scan_out`` (out)
     - top port, 500 ps output delay, through a port buffer
     - 50 um
     - 500 + 35 + 33
     - 570
     - 0
   * - ``scan_enable`` (in)
     - top port through the spine
     - 300 um
     - timed in the flow only
     - 400
     - 0

Minimum input delays from registers are the fastest clock-to-output at FF (about 36 ps), rounded down, and those from top ports and ties are 0.
The beat path is the longest: the tile keeps 1000 - 460 - 30 = 510 ps for its output register and pin, which needs about 110 ps.
With the 48 um spine its route is about 540 um, and the same sum gives 351 + 50 + 60 = 461 ps, 1 ps over the tile's frozen 460 ps.
The tile's 400 ps of unused time covers it, and the top's sign-off and the flat timing run, which time this path on the built layout, decide it.

Outline
~~~~~~~

The outline was sized once from the first synthesis of the full RTL (``WARP_QUEUE_DEPTH`` of 6) and is fixed in ``flow/pxd_tile/config.mk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized cells (13,776, of which 3,234 flops)
     - 1,912
   * - scan flops in place of plain ones (3,234 x 0.0729)
     - 236
   * - taps and end caps (917)
     - 27
   * - port buffers (529 ``BUFx2``) and repair
     - 45
   * - placed cells, as estimated for sizing
     - 2,220

At 52% utilization the core needs 4,270 um2, which at a height of 1.6 times the width is 51.68 x 82.62 um (957 sites by 306 rows, height/width 1.599).
The die is 53.838 x 84.48 um.
Its height is exactly 1,320 M6 tracks, so that the band pattern below fits the tile a whole number of times.
The core lies 1.08 um inside the west, east and south edges, because rows start on a multiple of the row height (0.27 um), and 0.78 um inside the north edge.
The row of eight tiles is then 486.7 um long with 8 um channels.

Pins
~~~~

Pins are placed by ``flow/pxd_tile/pins.tcl`` on routing tracks, 2 um or more from the corners.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order and reason
   * - south
     - M5
     - ``depth_*``, ``scan_in``
     - Quad by quad from west to east (coverage, primitive, position of lane 0, then lane 1 and so on), with ``depth_valid``, ``depth_end``, ``depth_config``, ``depth_ready`` and ``depth_tag`` between lanes 3 and 4. The rows enter from the port buffers below the tile. ``scan_in[k]`` sits about (2k + 1)/8 of the way along the edge, at the south end of chain k.
   * - north
     - M5
     - ``clk``, ``rst_n``, ``scan_enable``, ``xbar_*``, ``scan_out``
     - ``clk`` at the centre, where the top's branch arrives, with ``rst_n`` west and ``scan_enable`` east of it, since both come from the spine. ``xbar_data[69:0]``, ``xbar_request`` and ``xbar_request_core`` lie west of the clock, ``xbar_grant``, ``xbar_valid``, ``xbar_last`` and ``xbar_data[139:70]`` east. ``scan_out[k]`` sits about (2k + 1)/8 of the way along the edge, at the north end of chain k.
   * - west
     - M4
     - ``ring_in_*``, ``tile_id``
     - Every eighth M4 track (0.384 um), centred on the edge's midpoint, valid first. ``tile_id`` follows the ring, where the top's tie cells sit in the channel.
   * - east
     - M4
     - ``ring_out_*``
     - The same tracks as ``ring_in_*``, so that neighbouring tiles join by straight wires across the channel.

M6 bands
~~~~~~~~

The top runs its beat buses along the row on M6 over the tiles, in horizontal bands that hold a third of the tile's M6 tracks.
M6 tracks lie every 64 nm, 16 nm above the die's south edge.
Counted from there, the pattern repeats every 120 tracks (7.68 um): tracks 40 to 79 of each period form a band, and the other 80 tracks belong to the tile.
The tile holds 11 bands of 40 tracks, 440 of its 1,320 M6 tracks.
A band was made 40 tracks tall so that each gap between bands holds one full-width supply strap of each net with room for signal tracks on both sides.

In the tile's flow each band is a routing blockage that covers exactly the minimum-width wires on its tracks, from 16 nm below the first track to 16 nm above the last, so that the tile can still route on the tracks next to a band.
Band k therefore spans y = 2.560 + 7.68k to 5.088 + 7.68k um from the die's south edge.
In the tile's LEF, M6 is obstructed everywhere except the bands, with one minimum spacing (32 nm) kept clear on each side, so that the top's router sees the bands open and the rest closed.
The top must place each tile with its origin a multiple of 192 nm (the M4 and M6 pitches) from its own die origin in y and of 48 nm in x, so that the band tracks and the pins lie on the top's tracks.

Power grid
~~~~~~~~~~

The tile's grid has M1 and M2 rails on every row, pairs of M5 straps (120 nm wide, 72 nm apart, every 4.32 um, on M5 tracks), and M6 straps between the bands.
Each gap between bands holds one VDD strap (track 20 of the period) and one VSS strap (track 100), each 288 nm wide and centred on its track, so VDD straps lie at 1.296 + 7.68k um and VSS straps at 6.416 + 7.68k um from the die's south edge.
Two edge straps complete the pattern: a VSS strap on track 30 (1.936 um), between the first VDD strap and the first band, and a VDD strap on track 1290 (82.576 um), between the last band and the last VSS strap.
Without them the rows along the south edge lie 4 to 5 um from the nearest VSS strap and those along the north edge as far from VDD, and under the virus those rows carried the tile's worst drop on each net.
The M6 straps run across the core and are the tile's supply pins, on which the top lands its M7 straps.
The 288 nm width is the one that the technology's wide M5 to M6 via rule covers, so each crossing takes a single full-width cut.

Scan
~~~~

After the floorplan, ``flow/common/scan_swap.tcl`` replaces every ``DFFHQNx1`` to ``DFFHQNx3`` by the ``SDFH`` of the same drive and threshold voltage and joins every SE pin to ``scan_enable``.
``DFFHQx4`` is kept out of synthesis because it has no scan equivalent.
After global placement, ``flow/common/scan_stitch.tcl`` cuts the scan flops into four strips of equal count from west to east and stitches each strip, in bands of 5.4 um taken alternately west to east and east to west, from ``scan_in[k]`` on the south edge to ``scan_out[k]`` on the north edge.
The tie on ``scan_out`` from the RTL is removed, and each scan port keeps a port buffer.
``SDFH`` has only an inverted output, so every flop inverts the shifted data, and a chain of n flops inverts it n times.
The chain order is written to ``scan_chains.rpt`` in the flow's reports.
Before the clock tree, ``flow/common/scan_reorder.tcl`` (called from ``flow/pxd_tile/pre_cts.tcl``) restitches the placed flops so that the flops behind each clock gate follow one another in their chain, ordered by location.
Chains stitched by location alone hopped between the interleaved warp-queue entries, and their shift paths between gated branches needed about 2,300 hold buffers; grouped by gate, 361 (runs/tile_cts.rst).

Flow
~~~~

The tile is built by ORFS with ``flow/pxd_tile/config.mk`` and the hooks beside it, from the repository's root.
Each stage's database is kept, and each target reruns only from the stage whose inputs changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make tile-synth``
     - ``1_synth.odb``, netlist and cell counts
   * - ``make tile-floorplan``
     - ``2_floorplan.odb`` with pins, scan flops, taps, grid and bands
   * - ``make tile-place``
     - ``3_place.odb``, globally placed with the chains stitched, repaired and legalized
   * - ``make tile-timing``
     - setup at SS and hold at FF in ``func`` on the placed tile
   * - ``make tile-check``
     - ``scripts/check_floorplan.tcl`` on the placed tile and the flow's settings
   * - ``make tile-ci``
     - the CI gate on the globally placed tile
   * - ``make tile-abstract``
     - ``build/pxd_tile/abstract/pxd_tile.lef`` and ``pxd_tile_slow.lib``, ``pxd_tile_fast.lib``, ``pxd_tile_typical.lib``

Outputs are written under ``build/pxd_tile``.
Every repair runs at both corners (``CORNERS = slow fast`` with the WC and BC libraries), and synthesis maps at WC.
Cells are LVT, with SLVT allowed where repair needs it.
``DONT_USE_CELLS`` is given on make's command line, because the platform sets it after the design's config.
It adds ``DFFHQx4`` to the platform's list and drops ``SDF*``, so that the resizer can size the scan flops.
After the clock tree, the flow's own repair is skipped, and ``flow/pxd_tile/post_cts.tcl`` reads the SDC again with ``clock_tree_built`` set before it repairs, so that port budgets count from the built tree.
The tree is built of ``BUFx12`` cells with the clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), because the platform's default estimate spread one queue entry's flops over 31 ps.
Hold is repaired 8 ps past zero, and the ``HB`` delay cells are allowed in that repair alone, for the input registers whose minimum input delay of 0 leaves about 21 ps to add.
``make tile-cts``, ``tile-route``, ``tile-final`` and ``tile-eco`` continue the flow, the last being the scripted repair of the routed database (flow/pxd_tile/eco.tcl).
The ECO first mends setup by swapping cells on the worst path to their SLVT twins, which share footprint and pins, so the extracted parasitics stay exact and are read again after each swap (flow/pxd_tile/vt_swap.tcl), until the worst setup slack is 10 ps.
Its repair of what is left (slew, hold) keeps the extraction of the nets that it does not change and estimates the others from placement; that estimate is no measure for a net of many pins (a swap that it read as 24 ps gained gave 2 ps in sign-off), so the ECO times the routed result again on a new extraction.
Global routing is offered 60% less of M2 and 45% less of M3 (``flow/pxd_tile/fastroute.tcl``), against the platform's 25% on every layer, because with the platform's values it left half of M3's capacity in use and a seventh of M4's, and the detailed router spent most of its time on M2 and M3, where the cells' pin access runs as well (runs/tile_route_layers.rst).

The CI gate fails on a constraint that matches nothing, an unconstrained endpoint, a misplaced macro or a supply pin off its net, with each of the three SDC files.
OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with the ``shift`` SDC it reports every register behind a clock gate as unconstrained.
Unconstrained endpoints are therefore judged with the flow SDC, which leaves ``scan_enable`` free and so holds every shift path as well, and with ``func``.

``scripts/check_floorplan.tcl`` holds the tile to these targets:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - utilization of the core by placed cells, taps included
     - 52% within 3 points
   * - core height over width
     - 1.6 within 0.1
   * - die and core
     - as set in the config
   * - pins
     - on the sides and layers in the pin table, ``clk`` within 0.5 um of the north edge's centre
   * - M6 bands
     - a third of the M6 tracks (within 0.5%), each band across the whole die, no supply shape in a band
   * - routing layers
     - M2 to M6 in the config, no shape above M6
   * - scan
     - every flop an ``SDFH``, every SE pin fed from ``scan_enable`` through buffers, four chains from ``scan_in[k]`` to ``scan_out[k]`` holding every flop once

Top
---

The top is constrained as the tile is.
``constraints/pxd_top.func.sdc`` and ``constraints/pxd_top.shift.sdc`` set the period and the value of ``scan_enable`` and source ``constraints/pxd_top.sdc``, which holds everything else.
The flow reads ``constraints/pxd_top.sdc`` alone, with ``scan_enable`` free, so that its tree to the eight tiles and about 2,000 scan flops is built and buffered, and hold repair covers the shift paths.
Port budgets are written as fractions of the period, so each stands at ten times its functional value in ``shift``.
``scan_enable`` is static in both modes and gets an input budget of 150 ps only for the flow, because the tiles were built to take it 400 ps after the edge and the top's tree to them needs about 250 ps.

Clock
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_enable``
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - 1000 ps
     - 0
     - 30 ps
     - 8 ps
   * - ``shift``
     - 10000 ps
     - 1
     - 30 ps
     - 8 ps

On-chip variation is covered by derates of 0.95 (early) and 1.05 (late) on every cell and net delay.
The tile instances are timed by their own slow and fast views, so they need no extra derate.

Boundary
~~~~~~~~

Every port of the top meets a port buffer of the neighbouring block, so the same buffer is assumed on both sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - Condition
     - Value
   * - ``clk``
     - driving cell
     - ``BUFx4_ASAP7_75t_L``
   * - every other input
     - driving cell
     - ``BUFx2_ASAP7_75t_L``
   * - every output
     - load
     - 4 fF

The load is the input of a ``BUFx2_ASAP7_75t_L`` (0.52 fF) at the end of about 20 um of M5 (0.17 fF/um), rounded up to 4 fF.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the top's own registers, as ``at_mean_arrival clk`` gives it, so the outside logic sees the same reference whatever the tree's insertion delay.
The registers inside the tile instances are not in that mean.
The ``-min`` delay is 0 on every port, so the block alone meets hold against a neighbour whose clock-to-output is zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - ``func`` max
     - ``shift`` max
   * - ``depth_valid``, ``depth_end``, ``depth_config``, ``depth_tag``, ``depth_coverage``, ``depth_primitive``, ``depth_position``
     - in
     - 450 ps
     - 4500 ps
   * - ``depth_ready``
     - out
     - 550 ps
     - 5500 ps
   * - ``credit_return``
     - in
     - 500 ps
     - 5000 ps
   * - ``warp_valid``, ``warp_last``, ``warp_data``
     - out
     - 550 ps
     - 5500 ps
   * - ``scan_in``
     - in
     - 500 ps
     - 5000 ps
   * - ``scan_out``
     - out
     - 500 ps
     - 5000 ps

The ``func`` budgets of the depth-pass and shader-core links are the specification's.
``depth_ready`` is a registered output that travels back to the depth unit beside the row it paces, so it takes the warp links' output budget.
In ``shift`` the same links carry no data, but their paths are still timed.
The neighbours shift at the same 100 MHz and split the cycle with the block as they do in ``func``, so each link keeps its ``func`` share of the period: 45% for rows, 50% for credits and 55% for outputs.
The scan ports join the test controller or a neighbouring block's chain, which is given the other half of the cycle, so they take 50% of the period in both modes.

Each budget leaves the top a short path of its own.
A depth-link port is placed straight below the tile pin that it feeds, so its path is one port buffer and a few micrometres of M5.
A warp-link port is placed above its egress, whose output register lies in the north part of the spine.

Reset
~~~~~

``rst_n`` is asynchronous and is sampled only by the first stage of the reset synchronizer ``u_reset_sync``.
Its delay from the port to that stage is bounded by ``set_max_delay 500 -ignore_clock_latency``, with a zero input delay, and its hold check is removed by ``set_false_path -hold``.
The input delay is there only because ``check_setup`` counts an endpoint reached from a port without one as unconstrained.
A change of ``rst_n`` that reaches the first stage within one period, less its setup time and the uncertainty, is resolved at the first or second edge, as the reset sequence in the specification counts.
Half the period leaves room for the setup time (28 ps at SS) and the 30 ps uncertainty with a wide margin, since the port enters at the middle of the north edge, above the arbitration block that holds the synchronizer.
The bound is a wire limit, so ``shift`` keeps the same 500 ps.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0 scan_enable``
     - ``func``
     - Scan shift is off in functional operation.
   * - ``set_case_analysis 1 scan_enable``
     - ``shift``
     - Every scan flop takes its scan input and every clock gate is open while the chains shift.
   * - ``set_max_delay 500 -ignore_clock_latency -from rst_n``
     - both
     - Asynchronous input into a two-stage synchronizer, of which only the wire to the first stage is bounded.
   * - ``set_false_path -hold -from rst_n``
     - both
     - The synchronizer resolves a change at either edge, so there is no hold requirement.

Floorplan
~~~~~~~~~

The die is 501.12 x 140.13 um. Its width is sized from the tile abstract, and its height from the tile and the spine's depth.
The eight tiles stand in one row, in tile order from west to east and all in R0, on a pitch of 61.824 um, which leaves channels of 7.986 um between 53.838 um tiles.
Every tile origin lies on a 0.192 um grid, the common multiple of the M4, M5 and M6 track pitches, so that the tiles' pins and M6 bands fall on the top's tracks.
The row is centred, with margins of about 7.3 um at the west and east edges.

.. list-table::
   :header-rows: 1

   * - Strip, from south to north
     - Height
     - Contents
   * - port strip
     - 4.05 um (15 rows)
     - the depth-link port buffers, each below the tile pin that it feeds
   * - halo and grid
     - 1.17 um
     - none, the tiles start at y = 5.76 um
   * - tile row
     - 84.48 um
     - the eight tiles, with the channels between them
   * - spine
     - 48.35 um of rows
     - egresses, arbitration block, ring stages and beat-bus repeaters

The spine's depth is set by the beat buses rather than by its cells, which fill about 9% of its rows.
At 38.09 um the top's global routing needed 17 extra iterations to clear its overflow on the rebuilt tile (18 on the earlier one), most of it in the lower spine above the arbitration region and the end tiles, and the ECO could not route the buffers that its slew repair asked for; at 48.35 um it needed 5 (runs/top_spine_depth.rst).
At every point along the row the eight buses carry 8 x 142 wires east and west, on M4 and M6 in the spine and on the tiles' M6 bands.
Each egress is kept in a region above its core's tile, 16 um deep along the north edge, next to its link pins.
The request mirrors, core arbiters, spine ring node and reset synchronizer are kept in a region in the middle of the spine, 14 um deep along its south side, whose width is set so that its cells fill 35% of it.
The two ring stages get regions of the same fill, 5.4 um deep on the spine's south side, each halfway between the spine node and the ring pins of the tile at its end of the row (tile 0's west edge, tile 7's east edge), so that no ring wire runs much over 170 um.
The regions steer global placement only and are removed after it.
Detailed placement keeps every other cell out of a region, so with the regions kept the beat-bus repeaters that repair adds were packed at about 90% against the egresses' south edge, where they made the spine's IR hot spot.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``depth_*`` of link ``i``, ``scan_in`` of tile ``i``
     - south
     - on the M5 track of the tile pin that each feeds
   * - ``scan_out`` of tile ``i``
     - north
     - on the M5 track of the tile pin that drives it
   * - ``warp_*`` of link ``k``
     - north
     - over tile ``k``, above its egress
   * - ``credit_return[k]``
     - north
     - over tile ``k``, 1 um from the end nearer the middle
   * - ``clk``
     - north
     - at the centre
   * - ``rst_n``, ``scan_enable``
     - north
     - within 20 um of the centre, above the arbitration block
   * - ``scan_in[32+c]``, ``scan_out[32+c]``
     - north
     - over the quarter of the spine whose flops chain ``c`` holds

Signals are routed on M2 to M7, and M8 and M9 carry only the supply.

Power grid
~~~~~~~~~~

The spine and the strips have M1 and M2 rails, M5 straps every 2.7 um, M6 straps every 5.4 um and M7 straps every 9.6 um.
The M5 straps are twice as dense as the tile's because the spine's repeater rows are denser and busier than a tile's rows, and at the first build each M2 to M5 via stack under them carried about 150 uA.
The tiles' grid ends with M6 supply pins between the bands.
Over each tile the top lays six pairs of M7 straps (0.544 um) across the pins' length, one net 9.088 um from the next of the same net, at the same offsets from every tile's origin, so that each instance is fed at the same points.
M8 runs east to west and M9 north to south, each as 1.5 um straps with 1 um gaps, so each net repeats every 5 um.
They carry no signals, and 1.5 um is the widest strap that fits the 1 um spacing that the rules ask between wide wires on that pitch.
The bumps form a 50 um array centred on the die (10 x 3), with VDD and VSS alternating along both rows and columns.
Each bump column has a VDD strap 1.25 um west of its centre and a VSS strap 1.25 um east of it, so that every bump, of either net, has three straps of its own net under its 16 um pad.
The top's sign-off feeds its IR run at three points along each of those straps under each bump, as ``make top-power-sources`` writes them from the floorplan, and signoff/pxd_top.toml holds a copy.
``make top-sources-check`` (scripts/check_power_sources.py) fails when the copy differs from the floorplan's points in any point; it failed on the copy made for the 38 um spine once the die grew (runs/top_spine_depth.rst).
Vias from M6 to M7 are drawn at a cut pitch of 0.078 um and from M8 to M9 at 0.114 um, to meet the cut spacing rules.

Checks
~~~~~~

``scripts/check_top_floorplan.tcl`` holds the placed top to these targets and fails on any miss:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - tiles
     - eight, in tile order from west to east, R0, fixed, origins on the 0.192 um grid
   * - tile row
     - in line, 4 to 7 um above the south edge, channels above 0 and at most 12 um, margins at most 12 um
   * - spine
     - 46 to 50 um between the tiles' north edge and the core's
   * - M6 bands
     - at least 30% of the tile abstract's height free of M6 obstruction
   * - pins
     - every port placed, on the edge and over the tile in the pin table, ``clk`` within 1 um of the centre, none above M7
   * - routing layers
     - M7 at most, in the database and the flow's settings, no signal wire above M7
   * - supply
     - VDD and VSS on M8 and M9, M7 straps at the same offsets over every tile and at most 10 um apart, nothing else on M8 or M9

Transition limits
-----------------

Both levels hold every signal pin to the cells' own limit of 320 ps and every pin of the clock network to a clock-path limit of 79 ps, at every corner.

Clock path
~~~~~~~~~~

Sign-off holds register clock pins to 60 ps at TT.
A clock edge that meets that limit at TT is slower at SS by the slow corner's slowdown of the cells that drive it.
For the cells of both trees (``BUFx12f``, ``BUFx12``, ``BUFx4f`` and ``BUFx2`` in LVT, and the ``ICGx1`` clock gate), the ratio of the SS output transition to the TT one at the same input slew and load is 1.323 to 1.552 over the table entries whose TT transition lies between 30 and 90 ps, the falling edge of ``BUFx12f`` lowest and the rising edge of ``ICGx1`` highest (1.316 to 1.553 over whole tables), as ``scripts/clock_slew_ratio.py`` reads them from the kit's NLDM tables.
The smallest ratio gives the tightest limit: 60 ps x 1.323 = 79.4 ps, taken down to 79 ps.
Both SDCs (``constraints/pxd_tile.sdc`` and ``constraints/pxd_top.sdc``, and so both modes) set it with ``set_max_transition -clock_path 79 [get_clocks clk]``, and it applies at every corner: at TT it is looser than the register clock pins' 60 ps, which sign-off checks as well, and at SS it asks of every pin inside the tree what the register pins' limit asks at TT.
Wire-dominated edges hardly change with the corner (the top's trunk read 158.6 ps at SS, 148.6 at TT and 144.6 at FF in run ``release_1_0_1``), so SS binds.
The flow's repair leaves clock nets alone, so the trees are built to the limit (doc/plan.rst, Clock tree), and ``make clock-slew-check`` checks it on the final layouts: on each level's final netlist with sign-off's extraction, at SS, TT and FF in ``func`` and ``shift``, it reads the slew at the ``clk`` port, at every input and output of each buffer, inverter, clock gate or other cell of the tree, at every register clock pin and, at the top, at every tile clock pin (``scripts/clock_slew.tcl``), and fails on any pin over the SDC's limit and on a missing file, mode, corner, class of pin or end line (``scripts/clock_slew_check.py``).
It is a step of ``make signoff``, and its cases (``tests/clock_slew/run.sh``, ``make clock-slew-tests``) are in the landing checks; on the top of release 1.0.1 it fails with ``clock_trunk_0_buffer/A`` at 158.6 ps (SS).

Signal slew margin
~~~~~~~~~~~~~~~~~~

The last design repair of each level, its ECO on the routed database, holds every signal pin to 90% of its limit (``repair_design -slew_margin 10``, 288 ps), and runs when any signal pin is over 288 ps as well as on a violation.
It reads the flow's extraction, which is the same as sign-off's: in run ``release_1_0_1`` every input pin over 200 ps (4,226 at the top, 681 in the tile) read the same slew at SS on both to 0.01 ps.
A pin whose net the repair leaves alone therefore keeps its figure at sign-off, at most 288 ps.
That leaves 16 ps below 304 ps, 5% under the limit, for the nets that the repair changes and routes again, which it estimates at twice the platform's wire values at the top; the ECO reports its worst signal pin after routing, on a new extraction.
Earlier stages keep their own margins: the top's repair after global routing works to 30% (224 ps, ``flow/pxd_top/pre_global_route.tcl``).
