Crossbar protocol model
=======================

The request, grant, credit and ``link_enable`` protocol of the crossbar is model-checked in Murphi with Rumur.
Two models are kept in ``model/``.
``pxd_xbar_messages.m`` describes the protocol as messages between tiles, request mirrors, core arbiters, egresses and shader cores.
``pxd_xbar_pipeline.m`` describes the same protocol register by register, one clock edge per rule firing, with the edges of the latency table in the interface specification.
``make model`` generates, compiles and runs both, one after the other on two threads, and fails when a model reports an error or runs past five minutes.

Message model
-------------

Each agent reacts to one message at a time, in any order.
A tile enqueues a warp and sends a request token.
The request mirror takes the token, and the core arbiter grants by round robin when the tile and the core are free and a credit is held or ``link_enable`` is clear.
The grant goes to the tile, which sends both beats of its oldest warp, and a select carrying the send-or-drop decision goes to the egress.
The egress takes the two beats from the selected tile and forwards or drops them.
The core takes beats from its link and returns a credit for each warp that it has consumed.
A ``link_enable`` write reaches the spine node at any time.

The two-cycle occupancy of a tile output and of a core link is modelled as a busy flag in the spine, set at the grant and cleared when the egress has taken beat 1.
A message that its receiver does not expect is an ``error`` statement: a token at a full mirror, a grant for an empty queue or a busy tile output, a select at a busy egress, a beat for another core, beat 0 while beat 1 is due, beat 1 without beat 0, a warp at a full core buffer and a credit at a full counter.

Pipeline model
--------------

Every register of the path is a state variable, and one rule firing is one clock edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - tile warp queue entry and request token register
   * - 2
     - request mirror
   * - 3
     - arbiter grant register (tile and send-or-drop), credit count, round-robin pointer
   * - 4
     - grant register at the tile, first egress select delay
   * - 5
     - tile output register (beat 0) and beat 1 hold register, queue entry freed, second select delay
   * - 6
     - warp link output register (beat 0), tile output register (beat 1), third select delay
   * - 7
     - beat 0 sampled by the core

The arbiter follows the grant rules of the specification and nothing more: no tile or core granted at the previous edge, a count of at least 1 or a clear ``link_enable`` bit, and the first qualifying tile after the last one granted.
``credit_return`` is registered and counted one edge later.
There is no bypass around the queue, the mirror or the credit counter, and no stall other than those rules and a full queue.

Every edge takes a free choice of inputs: each tile may enqueue a warp for either core when its queue has room, each core may return a credit when it holds a consumed warp or a credit not yet advertised, and ``link_enable`` of core 1 may change.
Core 0's link stays enabled, which loses nothing because the cores are symmetric.

Size
----

Both models are built at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Tiles
     - 2
   * - Cores
     - 2
   * - ``WARP_QUEUE_DEPTH`` and mirror depth
     - 2
   * - Core buffer and credits per core
     - 1
   * - Credit count after reset
     - 0, the core advertises its buffer by returning credits

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - A grant finds an ungranted warp in the tile queue at the mirror's head, and the tile sends only a granted warp for the granting core. The mirror holds exactly the tokens of ungranted warps. In the pipeline model, every beat in a tile output register is taken by exactly one egress select.
   * - data
     - Each beat reaches the core of its warp. Beat 1 follows beat 0 of the same warp on the next cycle (pipeline) or as the next beat (messages). A core never sees half a warp.
   * - order
     - A warp may carry an end mark, which stands for the last warp of a screen tile. When the core takes its beat 0, no other warp from that tile to that core may still be waiting.
   * - credits
     - A core buffer never overflows, and a counter never passes the buffer size. For every core, enabled or not, the count plus a sampled return plus credited grants in flight plus warps held by the core plus credits not yet advertised equals the buffer size.
   * - deadlock
     - Invariants on progress, with no new warps and ``link_enable`` held at any value.

The end mark is a checker field that the logic never reads.
To keep one reference point, only one marked warp is in flight at a time, and its tile sends nothing more to that core until the marked warp has arrived.

Deadlock freedom is checked by invariants rather than Murphi liveness, because Rumur's liveness pass did not finish in five minutes on the message model.
In the message model, every state that is not drained must enable a protocol step that needs neither a new warp nor a ``link_enable`` write.
Those steps only move warps and credits forward, so they cannot repeat forever, and the queues drain.
In the pipeline model, the state after one idle edge (no new warp, ``link_enable`` unchanged, every core returning a credit as soon as it can) must have a lower drain measure than the state before, unless everything is drained.
The measure weighs each ungranted warp at 100, and each granted warp, credit and token by the edges left until it reaches the core or the counter, so it reaches zero within a bounded number of edges.

Results
-------

Rumur 2025.02.02, two threads, from ``make model``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``pxd_xbar_messages.m``
     - 3,300,024
     - 19,802,096
     - 49 s
     - no error
   * - ``pxd_xbar_pipeline.m``
     - 661,096
     - 8,199,400
     - 128 s
     - no error

A scratch copy of the pipeline model whose egress took the send-or-drop decision from ``link_enable`` at the egress instead of the grant failed in 8 s (260,686 states).
A grant made while ``link_enable[1]`` was clear took no credit, the bit was set again two edges later, and the egress forwarded the warp.
Core 1 then held a warp that no credit covered, and the credit invariant failed one edge after the write.

Omissions
---------

Both models hold one credit per core.
With two credits, the pipeline model had explored 2.4 million states, with 0.6 million still queued, when it was stopped at five minutes.
With one credit, an enabled core never receives two warps back to back, because its credit loop is longer than a warp.
Back-to-back grants to one core are covered only while its link is disabled, where both warps are dropped.
Two consecutive warps on one enabled link are therefore left to the testbench.

The models also leave out:

* the row input, scatter, tag buffer and end-only warps, which only decide when a warp enters the queue;
* the warp contents, of which only the destination core, the source tile and the end mark are kept;
* reset and the first edge at which a returned credit counts;
* the configuration ring, so a ``link_enable`` write simply lands at one edge;
* starvation, since round robin is applied but a bound on a tile's wait is not checked.

Decisions not stated in the specification
-----------------------------------------

The models fix the following points, which the RTL must follow.

* A request mirror of ``WARP_QUEUE_DEPTH`` entries never overflows, because it holds only the tokens of ungranted warps.
* A queue entry freed at an edge is not written again at that edge. The tile sees room only from the next cycle.
* The round-robin pointer moves on every grant, whether the warp is sent or dropped.
* A grant uses the ``link_enable`` value held before its edge. A write that lands at the grant edge applies to later grants only.
* The send-or-drop decision travels with the delayed egress select, and the egress never reads ``link_enable``.
* A core with a disabled link may still return credits for warps that it holds, and they are counted. The credit balance then holds for every core at all times, and a re-enabled link starts with a correct count.
* A core buffer is taken when beat 0 is sampled, and a credit is returned only for a warp whose beat 1 has arrived.
