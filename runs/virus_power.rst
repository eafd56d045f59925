Virus power against the sustained workload
==========================================

``scripts/compare_power.py pxd_tile`` runs signoff's power check on the routed tile twice, once with the virus (``test=virus``, 1,000 ns window) and once with the sustained workload (``test=workload``, 2,000 ns window), at the typical corner, with the activity of instance ``u_tile_0``.
Registers keep their hierarchical names after synthesis, so units are compared by their registers and their clock buffers.
The combinational cells are anonymous.

Cause
-----

On the current routed database the virus drew 7.270 mW against the workload's 7.337 mW (0.991).
The earlier figure of 7.225 against 7.254 mW came from the database before the last tile run.

.. code-block:: text

   item                                 virus mW  workload mW   ratio
   total                                  7.2697       7.3370   0.991
   clock                                  1.5442       1.6929   0.912
   u_scatter registers and clock          0.3984       0.5566   0.716
   FAIL the virus draws less than the workload in: total, clock, u_scatter registers and clock

A fully covered row fills a warp of its own, and a tile issues one warp every two cycles, so virus rows are accepted every second cycle.
The assembly register and its clock gates load half as often as under the workload, whose four-quad rows stream every cycle.
The five clock subtrees under the slot gates draw 0.179 mW under the virus and 0.359 mW under the workload.
Full rows also keep the fill count at 4, so the rotate selects never switch.
The buffers on the ``fill`` register's fan-out draw 0.049 mW under the workload and nothing under the virus.
Neither can change while every accepted row is fully covered.

Under the virus, ``depth_ready`` is high and low in alternate cycles.
In the low cycle the skid register holds one row and the input register holds the next, whose clock gate is then off.
A row offered while ``depth_ready`` is low therefore reaches only the port buffers and the data pins of the input register.
For a field that is complemented between accepted rows, every bit toggles exactly once over the two cycles, whatever is offered in between, so nothing is gained there.
Only the fields that stay constant in accepted rows (end mark and tag) can toggle in the waiting cycle.

Under the old virus, the slot data of every queue entry never changed.
Rows are complemented, so consecutive warps are complements, and an entry of the 6-deep queue is rewritten every sixth warp with the value that it already held.
The tag alternated as well, and the tag buffer reuses each entry every 8 rows, so tag-buffer entries were rewritten with their own values too.

Change
------

The virus now writes hash masks 0xFF, 0x3C and 0x66 to every tile before its first row.
Each mask has an even number of bits set, so a tag and its complement reach the same core, and all 8 tag bits are free to toggle.
The tag is complemented in a 12-row pattern (0, 1, 0, 1, 0, 1, 1, 0, 1, 0, 1, 0), in which each row's tag is the complement of the tag six rows earlier.
Tags A and B of every queue entry then change on every write, tag-buffer entries change on two writes in three, and consecutive rows still differ in 10 rows of 12.
While a tile holds ``depth_ready`` low, it is offered a fully covered row with ``depth_end`` low and the previous tag inverted.
Primitive IDs, positions, coverage, the half-full first row and the credit returns are unchanged.

The bench now also checks that every accepted virus row is a fully covered end row on the tile's own core and the complement of the row before, that tags A and B of each warp are the complements of those six warps earlier, and that each tile is offered at least 450 rows while not ready in the window (500 were seen on every tile).

Result
------

.. code-block:: text

   figures: power_mw=7.3484
   note: activity is counted from 141 to 1141 ns of the run's 1245

.. list-table::
   :header-rows: 1

   * - Item
     - Workload (mW)
     - Virus before (mW)
     - Virus after (mW)
     - Ratio after
   * - total
     - 7.3370
     - 7.2697
     - 7.3484
     - 1.002
   * - sequential
     - 2.4512
     - 2.5225
     - 2.5638
     - 1.046
   * - combinational
     - 3.1929
     - 3.2029
     - 3.2403
     - 1.015
   * - clock
     - 1.6929
     - 1.5442
     - 1.5442
     - 0.912
   * - ``u_row_input`` registers and clock
     - 0.6472
     - 0.8282
     - 0.8341
     - 1.289
   * - ``u_scatter`` registers and clock
     - 0.5566
     - 0.3984
     - 0.3984
     - 0.716
   * - ``u_tag_buffer`` registers and clock
     - 0.1085
     - 0.1486
     - 0.1613
     - 1.486
   * - ``u_warp_queue`` registers and clock
     - 1.0985
     - 1.1095
     - 1.1321
     - 1.031
   * - ``u_ring_node`` registers and clock
     - 0.0042
     - 0.0042
     - 0.0042
     - 0.999

The tile now draws 0.16% more under the virus than under the workload.
Of the 0.079 mW gained, the queue entries give 0.019 mW and the tag-buffer tags 0.013 mW.
The offered rows in waiting cycles give about 0.005 mW, in the port buffers of ``depth_end`` and ``depth_tag``.

Open points
-----------

The script still reports a failure, for the clock and for the scatter's registers and clock, which stay at 0.912 and 0.716 of the workload for the reasons given above.
Only the total passes, with 0.011 mW of margin, so a change of the tile's netlist can turn it again.
The per-unit shortfall means that the scatter's IR hot spot is analysed below the current that the workload draws there.
The top level's comparison was not run.

Second change: alternating parities, a row every second cycle (run ``virus_rows``)
----------------------------------------------------------------------------------

The first comparison at the top (run ``top_pre_eco``, runs/top_pre_eco.rst) failed: 85.788 mW under the virus against 88.409 mW under the workload (0.970), with each tile instance counted at the tile's own figure in both runs, so the whole gap lay in the spine (combinational 20.68 against 23.21 mW).
Both runs move four warps a cycle, so the gap is in the values that the spine sees, not in their number.

Cause
~~~~~

Toggles per cycle were counted on the RTL simulation of both windows with a toggle counter that is not part of the repository; the figures below are that probe's, for all eight tiles or links together.

.. list-table::
   :header-rows: 1

   * - Signals
     - Old virus
     - Workload
     - New virus
   * - tile beat buses (``beat_data``) into the spine
     - 496
     - 556
     - 720
   * - egress ``selected_data`` and ``warp_data`` registers
     - 496 and 504
     - 556 and 564
     - 720 and 728
   * - request, grant and ``head_valid``
     - 24
     - 44
     - 44
   * - ``depth_*`` inputs
     - 949
     - 997
     - 1,397
   * - warp queue entries
     - 76
     - 517
     - 968

Most of the spine's power is in the repeaters of the beat buses, which cross the spine to all eight egresses, and the old virus switched those buses at 0.89 of the workload's rate, the same ratio as the spine's combinational power (0.891).
With the four-quad row that starts the run, every warp holds lanes 4 to 7 of one row in its first beat and lanes 0 to 3 of the next row in its second, so a beat-bus wire carries lane ``l + 4`` and lane ``l`` in turn.
Complementing whole rows switched each such wire on every second beat only, and the 16 coverage wires of a beat never moved, where the workload's random slots switch all 128 wires at about half rate.
A pattern that changes a bit on every beat leaves it unchanged from row to row, which the tile's row registers and scatter need: a trial that only alternated the halves reached the spine's figures but dropped the tile to 6.423 mW.

Change
~~~~~~

From one row to the next, each half of the row inverts the even bits of every primitive ID and position, then the odd bits on the next row, with lanes 0 to 3 one row ahead of lanes 4 to 7 (doc/verification.rst, Power virus).
Every quad still changes on every row, each row is the complement of the row two before, and each beat-bus wire changes on three beats of four.
A row is offered every second cycle, the rate at which a tile takes full rows, so ``depth_ready`` stays high; in each cycle without a row the link carries the inverse of its previous cycle with ``depth_end`` low and full coverage, which the input register loads, so that register and the scatter switch on every edge.
The bench checks the new pattern: the parity inversion against the row before, the complement of the row two before, each warp slot the complement of the same slot two warps before, ``depth_ready`` high for the whole window, at least 450 idle cycles a tile, besides the checks that stay (end rows on the tile's own core, slots ``s`` and ``s + 4`` complements, tags against six warps before, at least 3,600 warps).
Each new check was seen to fail on a copy of the bench with the fault it guards against (whole-row complement, no pacing, both halves in one phase, the row checks removed).

Result
~~~~~~

.. code-block:: text

   python3 scripts/compare_power.py pxd_tile --cores 3 --folder <scratch>/tile
   python3 scripts/compare_power.py pxd_top --cores 3 -D top_results=<routed top before its ECO> --folder <scratch>/top

.. list-table::
   :header-rows: 1

   * - Item
     - Workload (mW)
     - Old virus (mW)
     - New virus (mW)
     - Ratio
   * - tile total
     - 7.3370
     - 7.3484
     - 7.8910
     - 1.076
   * - tile sequential
     - 2.4512
     - 2.5638
     - 2.6398
     - 1.077
   * - tile combinational
     - 3.1929
     - 3.2403
     - 3.7282
     - 1.168
   * - tile clock
     - 1.6929
     - 1.5442
     - 1.5230
     - 0.900
   * - ``u_row_input`` registers and clock
     - 0.6472
     - 0.8341
     - 0.7790
     - 1.204
   * - ``u_scatter`` registers and clock
     - 0.5566
     - 0.3984
     - 0.3288
     - 0.591
   * - ``u_tag_buffer`` registers and clock
     - 0.1085
     - 0.1613
     - 0.1742
     - 1.605
   * - ``u_warp_queue`` registers and clock
     - 1.0985
     - 1.1321
     - 1.3186
     - 1.200
   * - top total (tiles at 7.348 mW each in both)
     - 88.4090
     - 85.7878
     - 95.1836
     - 1.077
   * - top sequential
     - 3.2709
     - 3.1756
     - 3.5967
     - 1.100
   * - top combinational
     - 23.2065
     - 20.6806
     - 29.6553
     - 1.278

Both comparisons pass.
The tile's clock and the scatter's registers stay below the workload's, since a full row still arrives only every second cycle and the fill count stays at 4; only totals are judged.
The top's comparison counted every tile at the old virus's 7.348 mW; at the tile's new 7.891 mW the top's virus total only grows.

The tile's whole sign-off with the new virus (run ``tile_virus_rows``, ``signoff run signoff/pxd_tile.toml -j 3 --record``) records 7.891 mW and fails its IR check on VSS: 0.53% against 0.5%, 3.71 mV at a clock leaf of the row input register by the tile's south edge (VDD 0.475%).
The row input register now loads on every edge, and it lies along the south edge where the ``depth_*`` pins enter, so the drop there grew by about half while the tile's power grew by 7.4%.
The miss is listed in signoff/pending.
