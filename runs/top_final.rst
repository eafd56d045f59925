Top on the tile's final views
=============================

The top was built again from synthesis with ``make top-final`` on the tile's final views (written one corner a session from its 6_final database), on eight threads.
Synthesis to global routing took 41 minutes, detailed routing 64 minutes.

Clock tree name clash
---------------------

The first rebuild reached detailed routing, and its netlist could not be simulated.
The clock-tree hook gave each branch buffer the name of the net it drives, which the written Verilog cannot hold:

.. code-block:: text

   5_route.v:128043: error: 'clock_column_0' has already been declared in this scope.
   %Error: t.v:4:7: Unsupported in C: Variable has same name as instance: 'x'

All 145 clashes were clock-tree buffers and the chain buffers behind them.
Buffers are now named ``<branch>_buffer`` and chain nets ``<branch>_delay_net``, and the run was started again from the tree.

Results
-------

.. code-block:: text

   [INFO FLW-0412] balance pass 0: target 414.3 ps, 116 chain buffers added, 18.1 ps a chain buffer
   [INFO FLW-0414] after the tree: setup 17.6 ps, hold 20.1 ps
   [INFO RSZ-0032] Inserted 420 hold buffers.
   [INFO FLW-0421] after global routing: setup -6.3 ps, hold 14.2 ps

Global routing ended without overflow (M2 47.5%, M6 40.9%, M7 3.5%).
Detailed routing converged in 12 iterations (25,694, 9,425, 8,859, 1,307, 311, 104, 29, 7, 6, 6, 6, 0 violations), with 454,850 vias, in 64 minutes at up to 25 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global routing
     - Routed, flow's report
     - Routed, sign-off
   * - setup WNS at SS, ``func``
     - +17.6 ps
     - -6.3 ps
     - -5.2 ps (TNS -30.9 ps)
     - -5.2 ps, 8 of 6,337 endpoints
   * - hold WNS
     - +20.1 ps
     - +14.2 ps
     - +11.1 ps
     - met
   * - routing violations
     -
     -
     - 0
     - DRC in ``top_signoff``

Sign-off of this database is recorded in runs/top_signoff.rst, and the ECO that follows it in the same record.
