Project checks: four-state reset, SLVT share and IR source points
==================================================================

Four-state simulation after reset
---------------------------------

``scripts/xcheck.sh`` simulates ``pxd_top`` in Icarus Verilog with every register starting unknown, applies the minimum reset of 4 edges, and from edge 6 after the release checks ``depth_ready``, ``warp_valid``, ``warp_last`` and ``warp_data`` for unknown bits over 40 cycles with every input held at a known value.
The kit's clock gate is simulated by the project's own behavioural model, tb/cells/ICGx1_ASAP7_75t_L.v.

On the committed RTL it printed ``XCHECK PASS`` in under a second.
On a copy of the RTL without the reset of the row input's ``skid_valid`` it failed, as it should:

.. code-block:: text

   ERROR cycle 39: warp_last unknown (xxxxxxxx)
   ERROR cycle 39: warp_data unknown
   XCHECK FAIL: 102 unknown outputs

A copy without the reset of the egress's ``warp_valid`` register still passed, because that register is loaded every cycle from the egress select, which is reset, so it holds a known value one edge after reset ends.

SLVT share
----------

``scripts/check_vt_share.tcl`` counts the cells of type CORE in a database (taps, fill and decap aside) and fails above 35% SLVT.

.. list-table::
   :header-rows: 1

   * - Database
     - SLVT cells
     - Share
     - Result
   * - tile, 6_final.odb of ``tile_route``
     - 1,554 of 14,757
     - 10.5%
     - pass
   * - the same with 6,000 LVT cells swapped to SLVT in a scratch copy
     - 7,554 of 14,757
     - 51.2%
     - fail

IR source points of the top
---------------------------

``make top-sources-check`` writes the top's IR source points from its floorplan (``make top-power-sources``, flow/pxd_top/power_sources.tcl) and compares them with the copy in signoff/pxd_top.toml with scripts/check_power_sources.py, which fails on any point that differs, on a missing net and on a file it cannot read.
On the floorplan of run ``top_spine_38`` with the copy written for it, it printed ``PASS: VDD: 135 points, as generated`` and the same for VSS.
On the 48 um spine's floorplan (run ``top_spine_48``) with that same copy, before the copy was written again, it failed, as it should:

.. code-block:: text

   FAIL: VSS: 135 points configured, 135 generated, 135 missing, 135 not on a bump
     missing M9 21.810 64.065
     missing M9 21.810 70.065
     missing M9 21.810 76.065
     extra M9 21.810 58.935
     extra M9 21.810 64.935
     extra M9 21.810 70.935

VDD failed the same way. With the copy written again from that floorplan it passes for both nets.
