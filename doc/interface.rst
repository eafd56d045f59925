Interface specification
=======================

The pixel compaction dispatcher (PXD) packs the occupied quads of eight visible-pixel streams into dense 32-thread warps and delivers each warp to the shader core that owns its screen tile.
This document specifies what is seen at the ports of ``pxd_top`` and ``pxd_tile`` and in the configuration registers, cycle by cycle where the order matters.
Everything here is synchronous to the rising edge of ``clk``.
A transfer on a valid/ready link takes place at a rising edge at which both signals are high.

Conventions
-----------

A quad is a 2 x 2 pixel group.
A row is eight quads (lanes 0 to 7) of one screen tile, which is 32 x 32 pixels, or 16 x 16 quads.
A quad is occupied when its coverage mask is not zero.
A warp is eight quad slots (32 threads).
Edge numbers count rising edges of ``clk``, with edge 0 at the event named.
Per-link fields of the top ports are packed, with link ``i`` in the ``i``-th slice (``depth_tag[8*i+7:8*i]``, for example).
Link ``i`` of the depth side is served by tile ``i``, and link ``k`` of the warp side is shader core ``k``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - The only clock. It must run during reset.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous to ``clk``.
   * - ``depth_valid``
     - in
     - 8
     - Row offered on depth link ``i``.
   * - ``depth_ready``
     - out
     - 8
     - Tile ``i`` accepts a row at the next edge. Driven by a register.
   * - ``depth_end``
     - in
     - 8
     - The row is the last of its screen tile.
   * - ``depth_config``
     - in
     - 1
     - The row on link 0 is a configuration row.
   * - ``depth_tag``
     - in
     - 64
     - Screen-tile tag, 8 bits a link.
   * - ``depth_coverage``
     - in
     - 256
     - Coverage masks, 4 bits a quad, 32 bits a link.
   * - ``depth_primitive``
     - in
     - 1280
     - Primitive IDs, 20 bits a quad, 160 bits a link.
   * - ``depth_position``
     - in
     - 512
     - Quad positions within the screen tile, 8 bits a quad, 64 bits a link.
   * - ``warp_valid``
     - out
     - 8
     - A beat is on warp link ``k``.
   * - ``warp_last``
     - out
     - 8
     - The beat is beat 1 of its warp.
   * - ``warp_data``
     - out
     - 1120
     - Beat contents, 140 bits a link.
   * - ``credit_return``
     - in
     - 8
     - Core ``k`` returns one warp buffer, once for each cycle high.
   * - ``scan_enable``
     - in
     - 1
     - Scan shift. Held low in functional operation.
   * - ``scan_in``
     - in
     - 36
     - Scan chain inputs. Chains ``4*i`` to ``4*i+3`` are in tile ``i``, chains 32 to 35 in the spine.
   * - ``scan_out``
     - out
     - 36
     - Scan chain outputs, in the same order.

Within a link, quad ``q`` of the coverage, primitive and position fields occupies bits ``4*q+3:4*q``, ``20*q+19:20*q`` and ``8*q+7:8*q`` of the link's slice.
The position is ``{y[3:0], x[3:0]}`` of the quad within its screen tile.
The block does not interpret positions or primitive IDs; it carries them.

Tile ports
----------

``pxd_tile`` has the depth-link ports of one link under the same names (``depth_valid``, ``depth_ready``, ``depth_end``, ``depth_config``, ``depth_tag[7:0]``, ``depth_coverage[31:0]``, ``depth_primitive[159:0]``, ``depth_position[63:0]``), and the following.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the spine, active low.
   * - ``tile_id``
     - in
     - 3
     - Tile number, tied at the top.
   * - ``xbar_request``
     - out
     - 1
     - A warp has entered the warp queue (one cycle a warp).
   * - ``xbar_request_core``
     - out
     - 3
     - Destination core of that warp.
   * - ``xbar_grant``
     - in
     - 1
     - The spine grants the queue's oldest warp (one cycle a grant).
   * - ``xbar_valid``
     - out
     - 1
     - A beat is on ``xbar_data``.
   * - ``xbar_last``
     - out
     - 1
     - The beat is beat 1.
   * - ``xbar_data``
     - out
     - 140
     - Beat contents, in the warp link format.
   * - ``ring_in_valid``, ``ring_in_address``, ``ring_in_data``
     - in
     - 1, 16, 32
     - Configuration ring from the west neighbour.
   * - ``ring_out_valid``, ``ring_out_address``, ``ring_out_data``
     - out
     - 1, 16, 32
     - Configuration ring to the east neighbour.
   * - ``scan_enable``
     - in
     - 1
     - Scan shift.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The tile's four scan chains.

Every tile input but ``clk``, ``scan_enable`` and ``rst_n`` is captured in a register at the tile's edge before any logic, and every tile output but ``scan_out`` is driven straight from a register.
``rst_n`` is captured in the tile's reset register and also clears the ``depth_ready`` register at the same edge, so that no row is accepted at the edge at which the tile's registers clear.
``scan_enable`` reaches the scan flops and the clock gates' test enables without a register, because a register on it would be in the chains that it controls.
Until scan is stitched, ``scan_out`` is tied low in the RTL.

Row format and acceptance
-------------------------

A row is accepted at an edge where ``depth_valid`` and ``depth_ready`` are both high.
``depth_ready`` comes from a register, so it does not depend on ``depth_valid`` in the same cycle.
The source may raise or drop ``depth_valid`` in any cycle, and may change the row while it is not accepted.
A row is the first row of a screen tile when it is the first accepted screen-tile row after reset, or when the previous accepted screen-tile row had ``depth_end`` high.
Configuration rows are not screen-tile rows and do not change which row comes first.
The tag of a screen tile is the tag of its first row; the tags of its later rows are ignored.
Tags need not be unique: each screen tile is tracked separately, and two screen tiles in flight may carry the same tag.

A tile holds ``depth_ready`` low in these cases, and raises it in the cycle after the last of them ends:

* in reset, from the edge that captures the tile's ``rst_n`` low, and in the cycle after the tile leaves reset;
* while its skid register holds a row;
* for tile 0, from the cycle after a configuration row is accepted until that packet has returned around the ring;
* while every tag-buffer entry is in use.

A row that is not processed at the edge after it is accepted moves to the skid register then, so one more row can be accepted at that edge.
The row accepted at that edge is held in the input register while the skid register is full.
Rows with up to four occupied quads on average over any 16 consecutive rows are accepted at one a cycle while every warp that the tile issues is full and granted without delay.
A row is never lost or repeated.

Screen tile to core
-------------------

The core of a screen tile is computed once, from the tag of its first row and the tile's configuration in the first cycle in which that row is offered to the scatter (on tile 0, after the round trip that holds it), and is kept until the screen tile's last warp has left the tile.
A first row that waits at the scatter keeps that core and the ``merge_enable`` of the same cycle until it is taken, and both decide its case under Warp assembly.

.. code-block:: text

   index = { ^(tag & hash_mask2), ^(tag & hash_mask1), ^(tag & hash_mask0) }
   core  = core_map[3*index+2 : 3*index]

With the reset values, the core is ``tag[2:0]``.

Warp assembly
-------------

Each tile keeps one assembly register of eight slots, which holds the partial warp.
Its fill count ``n`` (0 to 7) is the carry.
The occupied quads of an accepted row are taken in lane order.
The occupied quad with ``p`` occupied quads in lower lanes goes to slot ``(n + p) mod 8``, in the current warp while ``n + p < 8`` and in the next warp otherwise.
When the current warp's eighth slot is filled, the warp is complete and enters the warp queue, and the quads beyond it form the new partial warp.
Empty slots have every bit zero.

A warp carries quads of at most two screen tiles, called A and B.
Slots ``0`` to ``b_first - 1`` hold A's quads and slots ``b_first`` to 7 hold B's.
A screen tile is recorded in the assembly register from its first row until the warp that carries its end mark leaves the assembly register, even while it has no quad there.
At the first row of a screen tile T, with core ``c``:

1. If the assembly register records no screen tile, T becomes A.
2. If the assembly register records one screen tile, which has ended, T becomes B when ``merge_enable``, as taken with T's core, is 1 and A's core is ``c``. ``b_first`` is then ``n``.
3. Otherwise (merging is off, the core differs, or A and B are both recorded) the partial warp is issued first, and T becomes A of an empty assembly register.

A partial warp is also issued when ``flush_idle`` idle cycles have been counted and the assembly register holds at least one quad.
An idle cycle is a cycle in which the tile's ``depth_ready`` is high and ``depth_valid`` is low, sampled at the tile's input register.
Cycles in which the tile holds ``depth_ready`` low do not count.
The count restarts at every accepted row, a configuration row included, and at every issue of a warp.
Counting starts again with the idle cycle sampled at the edge after an accepted row, or at the edge at which a warp enters the queue.
A row that issues a warp at the edge after it is accepted therefore leads to the same flush edge as a row that does not.
The partial warp enters the warp queue ``flush_idle + 1`` edges after the edge that samples the first of those idle cycles, or later if the queue is full.
While a due partial warp waits for room, accepted rows do not restart the count, which is compared with the current ``flush_idle`` in every cycle.
A tile writes at most one warp an edge into its queue, in order, each at the first edge at which an entry is free.
An accepted row joins the assembly register only when the queue can take the warps it completes.
With ``flush_idle`` at 1, an idle cycle counted while such a row waits can issue the partial warp ahead of it, and the row's quads then start the next warp.
Quad order is kept either way.

The header of an issued warp names the screen tiles recorded in the assembly register when it is issued, as A and B, including one that has no quad in the warp.
After any warp is issued, the screen tiles whose end it carries are no longer recorded.
A screen tile that has not ended stays recorded as the assembly register's A, with no quads.

End marks
---------

Every screen tile's end mark travels in exactly one warp: the warp that holds its last quad, or an end-only warp.
``end A`` is set in the warp that holds A's last quad, when A has ended by the time that warp leaves the assembly register.
``end B`` likewise for B.
When the end row of a screen tile fills the current warp exactly, that warp carries the end mark, and no further warp is issued for the screen tile.
When a screen tile's end row adds no quad while the assembly register holds no quad at all, the tile issues an end-only warp: every slot empty, tag A and ``end A`` set, ``b_first`` zero.
An end-only warp takes a queue entry and a credit like any other warp.
A screen tile recorded as B with no quads and then ended is carried as B of the partial warp, with ``end B`` set and ``b_first`` equal to the number of A's quads, so it needs no end-only warp.

Warp link format
----------------

A warp is 280 bits, sent as two beats of 140 bits on consecutive cycles.
A slot is 32 bits:

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Field
   * - 31:28
     - coverage
   * - 27:8
     - primitive ID
   * - 7:0
     - position

The header is 24 bits:

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 2:0
     - source tile (``tile_id``)
   * - 10:3
     - tag A
   * - 18:11
     - tag B, zero when the warp holds no B
   * - 21:19
     - ``b_first``, the first slot of B, zero when the warp holds no B
   * - 22
     - ``end A``
   * - 23
     - ``end B``

A warp holds a B exactly when ``b_first`` is not zero.

.. list-table::
   :header-rows: 1

   * - Beat bits
     - Beat 0 (``warp_last`` low)
     - Beat 1 (``warp_last`` high)
   * - 31:0
     - slot 0
     - slot 4
   * - 63:32
     - slot 1
     - slot 5
   * - 95:64
     - slot 2
     - slot 6
   * - 127:96
     - slot 3
     - slot 7
   * - 139:128
     - header 11:0
     - header 23:12

Beat 1 always follows beat 0 in the next cycle on the same link, and ``warp_valid`` is low between warps unless another warp's beat 0 follows at once.
The same format is used on ``xbar_data``.
``warp_data`` is zero while ``warp_valid`` is low; ``xbar_data`` is not defined while ``xbar_valid`` is low.

Crossbar and credits
--------------------

A tile sends a request token (``xbar_request`` with the core on ``xbar_request_core``) for each warp, written at the same edge as the warp's queue entry, in queue order.
The spine keeps the tokens of each tile in a request mirror and grants the tile's oldest token.
On ``xbar_grant``, the tile sends the oldest warp of its queue: beat 0 in the cycle after the edge that captures the grant and beat 1 in the next.

The core arbiter of core ``k`` may grant at an edge a tile whose oldest token names ``k`` when all of these hold:

* neither that tile nor core ``k`` was granted at the previous edge;
* core ``k``'s credit count before the edge is at least 1, or ``link_enable[k]`` is 0.

Among the tiles that qualify for core ``k``, the first one after the tile last granted for ``k``, in increasing tile order from 0 to 7 and round again, is granted.
After reset the search starts at tile 0, as if tile 7 had been granted last.
Every grant, credited or dropped, moves the search on.
A tile's tokens name one core at a time, so no two cores grant the same tile at one edge.
At the top ports, warps to one core from one tile arrive in the order that the tile issued them.
Warps from different tiles to one core are interleaved in grant order, which the specification leaves free beyond the round-robin rule.

Each core's credit count is 6 bits wide, resets to 0, and at each edge gains 1 if ``credit_return[k]`` was sampled high at the edge before and loses 1 if a credited grant for ``k`` is made at that edge.
A return and a grant at one edge leave the count unchanged.
A core must never hold more than 63 credits in the count.
A core returns a credit only for a warp that it has received whole, after beat 1.
Returns from a core whose link is disabled still count.
Credit returns are counted from edge 5 after ``rst_n`` rises (see Reset): a return sampled at edge 5 or later counts, one sampled at edge 3 or earlier is ignored, and one sampled at edge 4 counts only when the synchronizer's first stage resolved at edge 1.
For full rate, a core must hold at least five credits, enough to cover its credit loop.

``link_enable[k]`` is sampled once, at the grant, with the value it held before the grant edge; a write that lands at that edge applies to later grants.
The egress never reads ``link_enable``: the decision travels with the delayed select.
A grant made while the bit is 1 takes a credit, and both beats of that warp are sent on link ``k``, even if the bit is cleared before they leave.
A grant made while the bit is 0 takes no credit and needs none, and both beats are dropped at the egress, even if the bit is set before they would leave.
A dropped grant occupies its tile and the core arbiter for two cycles like any other, so no queue blocks behind a disabled core.

Latency
-------

With no contention and credits available, a row that completes a warp or issues an end-only warp and is accepted at edge 0 gives that warp's beat 0 sampled by the core at edge 7.
A row that issues a partial warp and completes a warp of its own gives the two warps' beats 0 at edges 7 and 9.
The specification's bound is 10 edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
   * - 0
     - tile row register
   * - 1
     - warp queue entry, request token
   * - 2
     - spine request mirror
   * - 3
     - grant, credit taken
   * - 4
     - grant register at the tile
   * - 5
     - beat 0 in the tile output register, beat 1 in the hold register
   * - 6
     - beat 0 in the warp link output register
   * - 7
     - beat 0 sampled by the core

Configuration
-------------

Configuration is written through tile 0's depth link.
A row on link 0 with ``depth_valid`` and ``depth_config`` high is a configuration row.
Its address is ``depth_position[15:0]`` and its data ``depth_position[47:16]`` of link 0; its other fields are ignored.
``depth_config`` must be low on the rows of screen tiles.
Address bits 15:12 name the node (0 to 7 the tile with that ``tile_id``, 8 the spine, 15 every node), and bits 11:0 the register.
A packet to any other node, or to a register that the node lacks, changes nothing.
There is no read path.

Tile 0 launches each configuration packet onto the ring one edge after the row reaches its ring node, writing its own registers as it launches.
The packet passes tiles 1 to 7, the spine's ring stages and the spine node, and returns to tile 0, which removes it.
Each node writes the packet as it passes.
Tile 0 keeps ``depth_ready`` low from the cycle after it accepts a configuration row until the packet has returned.
Because ``depth_ready`` is a register, one more row can be accepted at the edge after a configuration row.
That row is held in the tile and not processed (its hash is not computed) until the packet has returned, so it sees the new configuration.
If it is itself a configuration row, it is launched as the next packet then.

A write to tile 0 or to every tile takes effect in tile 0 before the row behind the configuration row is processed.
A write reaches the other nodes at some cycle within the round trip.
On tiles 1 to 7, a screen tile whose first row is first offered to the scatter during a round trip takes either the old or the new value of a register written by that packet.
Which one is free, but the same value sets both its core and its case under Warp assembly.
Every node has taken the new value once tile 0 raises ``depth_ready`` again.

.. list-table::
   :header-rows: 1

   * - Node
     - Register
     - Address bits 11:0
     - Bits
     - Reset value
     - Function
   * - tile
     - ``hash_mask0``
     - 0x000
     - 7:0
     - 0x01
     - hash of new screen tiles
   * - tile
     - ``hash_mask1``
     - 0x001
     - 7:0
     - 0x02
     - hash of new screen tiles
   * - tile
     - ``hash_mask2``
     - 0x002
     - 7:0
     - 0x04
     - hash of new screen tiles
   * - tile
     - ``core_map``
     - 0x003
     - 23:0
     - 0xFAC688
     - entry ``i`` in bits ``3*i+2:3*i``, reset value ``i``
   * - tile
     - ``flush_idle``
     - 0x004
     - 7:0
     - 16
     - idle cycles before a partial warp is issued; a write of 0 stores 1
   * - tile
     - ``merge_enable``
     - 0x005
     - 0
     - 1
     - carry a partial warp across screen tiles
   * - spine
     - ``link_enable``
     - 0x010
     - 7:0
     - 0xFF
     - bit ``k`` enables warp link ``k``

Data bits above a register's width are ignored.
A new ``hash_mask``, ``core_map`` or ``merge_enable`` value applies to screen tiles whose first row is first offered to the scatter after the write.
A screen tile whose first row was offered before the write keeps the values of that row's first cycle, even while that row still waits.
A new ``flush_idle`` applies to the next comparison with the idle count.

Reset
-----

``rst_n`` is synchronized in the spine by a two-stage synchronizer and then passes through one register stage to the spine's logic and to each tile's ``rst_n``, which the tile registers once more.
Assertion and release both pass through these registers, so the whole block is reset synchronously.
Edge 1 is the first edge after ``rst_n`` changes.
The synchronizer's first stage resolves the change at edge 1, or at edge 2 when it goes metastable.
Counting from the edge at which the first stage resolves, the second stage follows one edge later, the spine's reset register one edge after that, and each tile's reset register one edge later still (edges 2, 3 and 4 when the first stage resolves at edge 1).
The registers behind each reset register change at the next edge, but ``depth_ready`` falls at the same edge as the tile's reset register.

The minimum reset is ``rst_n`` low across 4 rising edges of ``clk``.
That covers a first stage that resolves late, and every register of the block is cleared by edge 6 after ``rst_n`` falls.
Reset clears every queue, the assembly registers, the tag buffers, the request mirrors, the credit counts, the ring and the egress registers, and sets every configuration register to its reset value.
Warps and configuration packets in flight are discarded; a core may see beat 0 of a warp without its beat 1 when reset falls between them, and must discard that beat.

After ``rst_n`` falls, ``depth_ready`` is low from edge 5 (6 when the first stage resolves late), because the tile's ``rst_n`` clears it at edge 4 (5), the edge that captures the reset.
No row, a configuration row included, is accepted once the tiles are in reset, and the rows that the tiles hold then are discarded.
The spine's egress registers clear at edge 4 (5), so a beat can still be sampled at edge 4 (5), and none later.
``credit_return`` is ignored while the spine is in reset.
After ``rst_n`` rises, ``depth_ready`` rises at edge 5 (edge 6 when the first stage resolves late), so the first row can be accepted at edge 6 (7).
Credit returns count from edge 5, as given under Crossbar and credits.

Scan
----

Every flip-flop is a scan flop, and every clock gate passes the clock while ``scan_enable`` is high.
Each chain shifts one bit a cycle from ``scan_in`` to ``scan_out`` while ``scan_enable`` is high; the chain lengths and the inversion along each chain are given by the scan netlist.
With ``scan_enable`` high the functional outputs are not defined.
