Tile mutants and the tag buffer
===============================

The tile's mutant check failed its 'all' draw with 20 of 30 mutants caught, against a bar of 26.
Most survivors sat in the bookkeeping of particular tag-buffer entries:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 266 s
         fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
         note: survivor 2 (all): rtl/pxd_tag_buffer.sv:69: 'assign end_hit = issue && ...' stuck at 1, in the logic of u_tag_buffer.g_entry[10].end_hit

The tag buffer gives a new screen tile its lowest free entry, and the header of a warp copies its tags into the queue when the warp is issued.
An entry's tag and core are read only through the assembly register's A and B records.
A mistake in an entry's bookkeeping therefore shows at the ports only when the entry is freed while the assembly register still names it, and is then given to another screen tile.
The old bench did not reach that case for these entries, because every entry below the freed one must be held at that moment by newer screen tiles whose warps wait in the queue.

Fix
---

``test=tagbuffer`` now ends with twelve entry reuse trials, described in the verification document under Tag-buffer entry reuse.
Each trial holds ``level`` screen tiles below screen tile P on every tile, frees the queue one credit at a time, and allocates screen tile X at the very edge at which P's last warp leaves, with the queue full and the entries below P's held by newer screen tiles on another core.
An entry that was freed while P was still in the assembly register is then given to X, lost again, and overwritten by T, so the warp of X and T carries T's tag as A.
Level 12 holds 14 screen tiles live, the most that a tile can hold.
The three entry mutants that free an entry early were put into a copy of the RTL in the build folder and were each caught on all eight tiles, for example:

.. code-block:: text

   ERROR edge 1950: core 0 tile 0 warp differs
     seen     src 0 tagA 08 tagB 08 bfirst 2 endA 1 endB 1 | 91f34175 d147fb6c 4c903c89 00000000 ...
     expected src 0 tagA f8 tagB 08 bfirst 2 endA 1 endB 1 | 91f34175 d147fb6c 4c903c89 00000000 ...

``test=tagbuffer`` still takes about 0.03 s, and the twelve runs together well under a second.

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
     - Bar
   * - ``pxd_tile`` mutants, all
     - 20 of 30
     - 23 of 30
     - 26
   * - ``pxd_tile`` mutants, control
     - 14 of 20
     - 14 of 20
     - 14
   * - ``pxd_top`` mutants, all
     - pass
     - 27 of 30
     - 26
   * - ``pxd_top`` mutants, control
     - pass
     - 14 of 20
     - 14

Mutants 2, 8 and 23 are now caught by ``test=tagbuffer``.
The tile's 'all' draw stays below its bar, and the survivors below are left as they are.

Survivors that no port sequence can show
----------------------------------------

Three facts of the RTL carry every argument here.
First, by design review finding T1 at most 14 screen tiles are live in a tile at depth 6, and with the lowest free entry taken first no allocation is ever made above entry 13.
Second, an entry is released only while its ended flag is set, and that flag is set only when the warp that carries the screen tile's end mark is issued, after which the assembly register no longer names it.
The flag is cleared again when the entry is allocated.
Third, each mutant changes one entry, so it can leave at most that entry in use for good, and 15 usable entries still exceed 14 live screen tiles, so the buffer never becomes full.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no port can show it
   * - 20, 22
     - End-mark logic of entry 15
     - Entry 15 is never allocated, so no warp names it and its flags are never read.
   * - 14
     - Release of entry 13 stuck at 0
     - Entry 13 stays in use once it is allocated. The other 15 entries hold every live screen tile, so ``full`` never rises.
   * - 27
     - End mark carried as B never sets the ended flag of entry 6
     - Entry 6 is kept for good after its screen tile ends as B, with the same outcome as mutant 14.
   * - 102
     - Allocation hit of entry 9 inverted
     - Entry 9 is marked in use from the first edge after reset and is never allocated, with the same outcome as mutant 14. Its tag and core are written on every edge but never read.
   * - 9
     - Release of entry 5 no longer waits for a cycle without an issue
     - The term only matters when a warp naming an ended entry is issued, and no warp names a screen tile after its end mark has been issued.
   * - 11, 96, 106, 90, 95
     - Warp count of entries 2, 5, 9, 3 and 12 miscounted on a simultaneous issue and retire, or with a bit inverted
     - A wrong count can release the entry only while its ended flag is set, so never while the assembly register names it. A warp still queued for the old screen tile can then miscount the next one, again without effect on any header, or the entry is kept for good as in mutant 14.
   * - 12
     - ``!row_first || tag_available`` stuck at 1 in ``combine`` of ``pxd_scatter``
     - ``tag_available`` is low only while the tag buffer is full, which is never reached.

Mutant 98, ``xbar_valid`` of ``pxd_warp_queue`` stuck at 1, survived the top's bench, because the egress reads a tile's ``xbar_valid`` only under its own beat select.
It is now caught by the tile bench (tb/pxd_tile_tb.sv), which reads ``xbar_valid`` at every edge.
Its own mutant check with that bench added (``tile_mutants_tilebench``):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 314 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
         note: control: 70.0% by the design's own bench alone, which is what binds at a release

The control draw rises from 14 to 15 of 20 with the tile bench, and the 'all' draw stays at 23 of 30 with the seven survivors 9, 11, 12, 14, 20, 22 and 27 above.

Signoff's proof tried each of these mutants at the tile's ports and left them undecided at its conflict or time-frame limit (for example ``Reached local conflict limit (500)`` for mutant 11 and ``Reached limit on the number of timeframes (8)`` for mutant 20).
For mutants 98 and 102 it reported a difference at the tile's ports (``Networks are not equivalent``), because it starts from zeros with every tile input free.

Not checked
-----------

The arguments above rest on the RTL as it stands and on T1, and were not proved by a tool.
No mutant outside these two draws was run.
