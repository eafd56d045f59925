Top placement bring-up on a stand-in tile
=========================================

The first runs of the top flow used a stand-in abstract of ``pxd_tile`` (59.4 x 94.5 um, then 60.21 x 95.04 um, with the planned pins, M6 supply pins and band openings, and a Liberty view with fixed arcs), because no placed tile existed yet.
They exercised synthesis with the tile as a black box, the scripted floorplan, pin placement, the scan swap and stitch, and placement.
Timing from these runs says nothing about the design and is not recorded.
Three faults were found and fixed.

Reset input left unconstrained
------------------------------

The floorplan's ``check_setup`` reported::

   Warning: There is 1 input port missing set_input_delay.
   Warning: There is 1 unconstrained endpoint.

The port was ``rst_n`` and the endpoint the D pin of the synchronizer's first stage.
A ``set_max_delay`` from a port without an input delay does not count as a constraint in ``check_setup``, although the path is timed.
Both SDC files now give ``rst_n`` an input delay of 0 ahead of the ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, and ``check_setup`` is clean.

Region boxes off the site grid
------------------------------

Detailed placement failed::

   [WARNING DPL-0008] Region placement check failed (3).
   [ERROR DPL-0033] detailed placement checks failed.

Three cells of the arbitration region straddled its east edge at x = 306.0 um, which is not on a site boundary, so the legalizer could not keep them inside.
The floorplan script now snaps every region box inward to the site and row grid, and detailed placement passes.

Credit-return pin outside its region
------------------------------------

The pin placer stopped in its default mode::

   [WARNING PPL-0102] Pin credit_return[0] is not placed in its constraint interval.
   [ERROR PPL-0107] Invalid pin placement.

With ``-annealing`` it finished, but the floorplan check then failed on the same pin::

   FAIL: ports on their edges and over their tiles (1 off: {credit_return[0] at 266.316 139.916})

The pin's only load is in the arbitration block in the middle of the spine, and the placer dropped its region constraint.
Each ``credit_return`` pin is now placed by the pin script at the end of its egress nearer the arbitration block, and the warp-link pins keep their region constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - ``check_setup`` warnings
     - 2
     - 0
   * - cells outside their region after legalization
     - 3
     - 0
   * - ports off their edge or tile
     - 1
     - 0

Not checked in these runs: timing against a real tile view, and global routing over the real tile's bands.
