Bring-up of the tile flow
=========================

The tile's hooks were first run on a stand-in netlist with the tile's ports, and then on the full RTL.
Three findings changed the flow.

The M6 band blockages were first made right after the floorplan.
The power grid step then ran for 30 minutes, at 25 GB and still growing, without finishing, and was stopped.
With the same grid and no blockages, the step took 10 s.
The blockages are now made in ``POST_PDN_TCL``, after the grid, whose M6 straps lie between the bands anyway.

The first CI gate on the globally placed stand-in failed on 2,424 supply pins:

.. code-block:: text

   FAIL input13/VDD is not connected
   FAIL scan_port_scan_out_0_/VDD is not connected

The port, repair and scan buffers added during placement are not joined to the supplies until the stock flow's final report.
``global_connect`` now runs at the end of the global placement and detailed placement hooks, and the gate passes.

On the full RTL, the gate failed in ``shift`` mode only:

.. code-block:: text

   Warning: There are 3507 unconstrained endpoints.

All of them are SI and D pins of registers behind the ICG clock gates, and outputs that those registers drive.
With ``scan_enable`` held at 1, OpenSTA passes no clock edge through the ICG, which is a known limit of the timer and not of the design.
The gate now judges unconstrained endpoints with the flow SDC, which leaves ``scan_enable`` free and so holds every shift path, and with ``func``, and judges ``shift`` for names, macros and supplies.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - power grid step with the bands
     - stopped after 30 min
     - 12 s
   * - supply pins off their nets at global placement
     - 2,424
     - 0
   * - unconstrained endpoints, flow and ``func`` SDC
     - 0
     - 0
   * - unconstrained endpoints reported in ``shift``
     - 3,507
     - not judged

The gate was also shown to fail on an SDC copy naming a port that does not exist (``[WARNING STA-0366] port 'reset_n' not found.``).
Its macro check was not exercised, since the tile has no macros.
