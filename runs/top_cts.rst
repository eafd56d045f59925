Clock tree of the top
=====================

The top was synthesized, placed and taken through the clock tree with ``make top-cts``, on the tile's final views (written from its 6_final database, insertion delay 210.9 ps at SS and 127.8 ps at FF as the mean of the view's shortest and longest clock paths).

Structure
---------

``flow/pxd_top/clock_tree.tcl`` runs before the tree builder.
It takes every sink off the ``clk`` net and builds a trunk of ``BUFx12f`` in the repeater band between the arbitration block and the egresses (y = 109.22 um).
The trunk halves the row of tile columns at each level, so each of the eight column buffers, one above each tile's clock pin, is three buffers and the same wire length from the root.
Each column buffer drives the tile's own ``BUFx4f`` just above its clock pin, and branch buffers for the spine's sinks nearest that column: one for its ungated flops and one for each clock gate.
The tree builder then works only on the 20 leaf nets (8 register branches and 12 gated nets), with ``BUFx12`` as in the tile.

The tile's registers follow its pin by the insertion delay, so the spine branches must reach their flops about that much later than the tile pins.
``flow/pxd_top/post_cts.tcl`` measures each branch's mean arrival at SS, and each tile's pin arrival plus the view's insertion delay, and puts a chain of ``BUFx2`` ahead of each spine branch buffer until they meet.
Two passes added 135 chain buffers (4 to 9 a branch) at 18.2 ps each:

.. code-block:: text

   [INFO FLW-0412] balance pass 0: target 420.4 ps, 122 chain buffers added, 18.2 ps a chain buffer
   [INFO FLW-0412] balance pass 1: target 419.6 ps, 13 chain buffers added, 18.2 ps a chain buffer

The hook then reads the SDC again, so that the port budgets count from the balanced tree, and repairs setup and hold at both corners.

Tile launch offsets
-------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile pins
     - Tile registers
     - Spine branches, from the tiles' mean
   * - SS
     - 204 to 217 ps
     - 414.9 to 427.8 ps
     - -10.0 to +5.5 ps
   * - FF
     - 128 to 135 ps
     - 256.0 to 263.3 ps
     - -12.8 to -3.9 ps

Each tile pin is therefore launched about 211 ps (SS) and 128 ps (FF) ahead of the spine's registers, the tile's own insertion delay.
The chain buffers scale a little less from SS to FF than the tile's tree, so at FF the spine sits 4 to 13 ps ahead of the tiles.

Repair
------

Setup met at once.
Hold was repaired to the 20 ps margin at both corners, mostly on scan inputs and the depth-link inputs of the tiles:

.. code-block:: text

           0 |       0 |       0 |            0 |    +0.0% | -25.083 | -1180.019 | u_reset_sync/first_stage$_DFF_P_/SI
       final |       0 |    2488 |            0 |    +0.6% |  20.001 |   0.000 | u_tile_0/depth_primitive[143]
   [INFO FLW-0414] after the tree: setup 12.6 ps, hold 14.4 ps

The database was then timed again in each mode with ``make top-timing TOP_TIMING_STAGE=4_cts``, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at SS
     - Hold WNS at FF
   * - ``func``
     - +3.7 ps
     - 0
     - +38.6 ps
     - +8.4 ps
   * - ``shift``
     - +430.3 ps
     - 0
     - +40.4 ps
     - +9.3 ps

The worst setup path runs from ``link_enable`` in the spine node through core arbiter 5 and the OR of the grants into request mirror 4, and carries one ``HB4xp67`` (107 ps) that hold repair put on the ``link_enable`` register's output.

Faults on the way
-----------------

The tree builder looks up ``-clk_nets`` by plain name and stopped on the gated nets, whose names hold escaped brackets::

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

Each gated net now takes its branch's name (``clock_gate_N_gated``).
The first balancing passes also removed buffers when a branch overshot, and a chain buffer whose name the resizer had changed left ``remove_buffers`` with no match, which strips every buffer.
Chains are now only lengthened, stopping up to 0.4 of a buffer short.

Not checked here: clock-pin slew at the typical corner and the skew check of sign-off, which need extracted parasitics.
