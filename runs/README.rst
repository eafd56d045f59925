Runs
====

One row for each run that decided something, with its record beside this file.
Times are at SS for setup and at FF for hold, in ``func``, and area is the placed cell area, taps included.
Overflow and DRC counts come from routing and are blank before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``tile_place``, run 1
     - tile
     - detailed placement
     - +40.5
     - 0
     - -0.5
     -
     -
     - 2,170
   * - ``tile_place``, run 2
     - tile
     - detailed placement
     - +83.4
     - 0
     - -0.5
     -
     -
     - 2,171
   * - ``tile_cts_trial``
     - tile
     - clock tree, failed in hold repair
     - +13.3
     - 0
     - -32.2
     -
     -
     -
