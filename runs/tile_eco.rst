ECO stage of the tile
=====================

``make tile-eco`` runs ``flow/pxd_tile/eco.tcl`` on the final database with its SPEF at both corners.
It repairs when setup or hold is negative or a slew or capacitance limit is broken, lets only new and resized cells move, and routes the touched nets again.

On run 1 of ``tile_route`` it found nothing to mend:

.. code-block:: text

   [INFO FLW-0961] routed: setup 6.3 ps, hold 6.6 ps, 0 hold endpoints failing
   [INFO FLW-0962] nothing to repair

Run 2, built again after the RTL change, failed sign-off's ``electrical`` check on 26 pins of one net, over the Liberty's 320 ps limit:

.. code-block:: text

   fail slew/func/SS: 25 pins over; worst _16081_/A1 0.3476 ns (at most 0.32), _18082_/A 0.3476 ns (at most 0.32)

The stage had looked at timing alone, so ``repair_design`` and the slew and capacitance counts were added to it.
On run 2 it found the same violations, buffered the net, and added six hold cells for endpoints that the new buffer had brought under the 8 ps margin:

.. code-block:: text

   [INFO FLW-0961] routed: setup 12.5 ps, hold 6.9 ps, 0 hold endpoints failing, 26 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0961] repaired, before routing: setup 12.5 ps, hold 8.1 ps, 0 hold endpoints failing, 0 slew and 0 capacitance violations
   [INFO FLW-0963] 14 nets to route again

Detailed routing went over the whole tile again and took 12 minutes, with 305, 253, 253 and 0 violations.
Sign-off then passed ``electrical`` and every timing item (``tile_signoff``).

Exercise on a scratch copy
--------------------------

Before that, to try the repair and incremental routing, the stage was run on a copy of run 1's final database in ``build/tile_scratch`` with the hold uncertainty raised from 8 to 16 ps and the hold margin set to 0.
It inserted one ``HB4xp67`` at each of the 37 failing endpoints, moved only the new cells (at most 0.8 um), and routed the 74 touched nets again:

.. code-block:: text

   [INFO FLW-0961] routed: setup 6.3 ps, hold -1.4 ps, 37 hold endpoints failing
   [INFO RSZ-0032] Inserted 37 hold buffers.
   [INFO FLW-0961] repaired, before routing: setup 6.3 ps, hold 0.0 ps, 0 hold endpoints failing
   [INFO FLW-0963] 74 nets to route again

Detailed routing runs over the whole tile even for these nets, and took 13 minutes on 8 threads.
Its violations went 254, 234, 234, 3 and 0.

.. list-table::
   :header-rows: 1

   * - Figure, SDC with 16 ps of hold uncertainty
     - Before
     - After
   * - hold WNS at FF
     - -1.4 ps
     - -0.2 ps
   * - hold endpoints failing at FF
     - 37
     - 3
   * - setup WNS at SS
     - +6.3 ps
     - +7.5 ps
   * - routing violations
     - 0
     - 0

The three endpoints left at -0.2 ps come from the routed wires of the new cells, which the repair had estimated, and the margin of 0 left nothing for them.
The committed stage repairs with the flow's hold margin of 8 ps.
The scratch result was not taken through sign-off.
