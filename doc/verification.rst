Verification
============

The top-level testbench ``pxd_tb`` instantiates ``pxd_top`` once, as ``dut``, and checks it at its ports against a reference model written from the interface specification.
The same bench serves both levels.
The tile configuration names ``dut.u_tile_0`` as the instance whose activity gives the tile's power.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/pxd_model_pkg.sv``
     - Reference model: hash, assembly register, end marks, flushes, configuration registers and link enables, one model per tile
   * - ``tb/pxd_bench_pkg.sv``
     - Row generators, credit model, link monitor and scoreboard, and the twelve runs (the last steps of ``test=config`` and ``test=reset`` also run alone as ``test=config_wait`` and ``test=reset_offer``)
   * - ``tb/pxd_tb.sv``
     - Clock, watchdog and the port connections
   * - ``tests/cases/merge_rows.hex``
     - Directed rows for the end-mark and merging cases, read with ``$readmemh``

Every input changes at the falling edge of ``clk``, and every output is read just before the rising edge that samples it.
Edge numbers in this document and in the bench's messages count rising edges from the start of the run, and edge 1 after a change of ``rst_n`` is the first rising edge after it, as in the interface specification.
A run passes when its last line is ``BENCH PASS``.
It prints ``ERROR`` with the edge for each failed check and ends with ``BENCH FAIL``, at the latest after 25 errors or 9000 edges.

Reference model
---------------

The model takes each tile's accepted rows in order and applies the rules of the interface specification's sections Screen tile to core, Warp assembly and End marks.
It gives each warp's 280 bits, its destination core and the row that issued it.
A configuration row on tile 0 writes tile 0 at once, so the row held behind it sees the new value.
The other nodes take the write when tile 0 raises ``depth_ready`` again, and until then the bench starts no screen tile on a tile that the write changes.

The idle flush depends on when earlier warps were issued, which the ports do not show while a queue is backed up.
The model therefore keeps two bounds on the idle count.
The upper bound counts every idle cycle since the last screen-tile row.
The lower bound counts only idle cycles after every earlier warp of the tile has been seen at its core and after any configuration round trip.
A row is offered only while the bounds agree on whether the partial warp has been issued.
A partial warp that reaches a core while the bounds still disagree is taken as the flush, and a partial warp that arrives while the upper bound is below ``flush_idle`` is an error.
The flush run removes the uncertainty and checks the exact edge.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - Warp contents
     - Each warp seen on link ``k`` from source tile ``t`` must equal the model's next warp for that pair, all 280 bits. Warps from different tiles may interleave freely.
   * - Loss and repetition
     - A warp that does not match fails. At the end every expected warp must have arrived, within a drain time-out.
   * - Beats
     - Beat 1 follows beat 0 on the same link at the next edge, with nothing else between. ``warp_data`` is zero while ``warp_valid`` is low.
   * - Credits
     - A beat 0 sampled at edge ``e`` needs a credit returned at edge ``e - 6`` or earlier that no earlier warp used. Returns count from edge 5 after ``rst_n`` rises.
   * - Credit audit
     - At the end each core returns no more credit and is sent exactly as many warps as it holds credits. All must arrive, so a lost credit fails.
   * - Disabled links
     - A link whose ``link_enable`` bit has been clear for a whole round trip must carry no beat.
   * - Reset
     - ``depth_ready`` and ``warp_valid`` are low from edge 5 after ``rst_n`` falls until edge 5 after it rises. At edge 6 after it rises every ``depth_ready`` is high. The bench changes ``rst_n`` at the falling edge of ``clk``, so the synchronizer's first stage always resolves at edge 1 and the late case (edge 6) is not produced. The first reset of a run is judged from edge 7.
   * - Round trip
     - After a configuration row accepted at edge ``c``, tile 0's ``depth_ready`` is low at edge ``c + 2`` and rises again within 80 edges. Two rows back to back take at least twice as long as one, less 3 edges, because one packet is on the ring at a time.

The RTL's own assertions run in every RTL simulation of both benches, and a failed assertion fails the run.
They check that the request mirror takes no token while it is full, that the scatter records a screen tile as B only behind an ended A and continues only the open screen tile, and that the warp queue is never granted while empty or on two consecutive edges and never written without room.
Each is armed once its module has sampled ``rst_n`` low at two edges in a row, so that every register that it reads, the tiles' request registers among them, has been through reset.

No output is judged before edge 7 of the first reset.
Around a reset the scoreboard keeps its expectations until edge 6 after ``rst_n`` falls, so a warp already granted may still arrive, and beat 0 alone is accepted in that window.
Rows accepted before the reset has reached the tiles are not given to the model.

Credits are returned by a model of each core's buffer.
A core returns its initial credits from edge 5 after the reset and one credit for each warp that it receives, after a delay drawn for each run.
A run may withhold a core's returns for a time.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``test=workload``
     - Every tile streams screen tiles of 32 rows of four quads to its own core, with eight credits returned one edge after each warp.
     - ``depth_ready`` stays high, and at least 32 quads a cycle arrive over 2000 edges. Prints ``quads_per_cycle``.
     - R2, S1, Latency and throughput
   * - ``test=latency``
     - Isolated warps from each tile, all tiles at once to different cores, and on each tile a row that flushes a partial warp for one core and completes its own for another.
     - Isolated warps arrive 7 edges after the completing row, the flushed warp 7 and the row's own warp 9. Prints ``warp_latency_cycles``.
     - R1, Latency
   * - ``test=virus``
     - Hash masks 0xFF, 0x3C and 0x66 written to every tile, so that a tag and its complement reach the same core. One four-quad row per tile, then a fully covered row every second cycle, each a new screen tile on the tile's own core. Primitive IDs and positions follow the pattern in Power virus below, and the tag is complemented in a 12-row pattern (0, 1, 0, 1, 0, 1, 1, 0, 1, 0, 1, 0). In every cycle in which a tile takes no row, the link carries the inverse of its previous cycle on ``depth_tag``, ``depth_primitive`` and ``depth_position``, with ``depth_end`` low and full coverage.
     - Every accepted row is a fully covered end row on the tile's own core. Against the row before, it inverts one parity of bits in every quad of lanes 0 to 3 and the other parity in lanes 4 to 7, and it is the complement of the row two before. In every warp in the window, slots ``s`` and ``s + 4`` are complements, every slot is the complement of the same slot in the tile's warp two before, and tags A and B are the complements of those six warps earlier. Every tile issues at least 0.45 warps a cycle, keeps ``depth_ready`` high for the whole window and has at least 450 idle cycles in it. Prints ``virus_start_ns`` and ``virus_end_ns``.
     - R7, S3
   * - ``test=random +seed=1``, ``+seed=2``
     - Random screen tiles (1 to 18 rows, 0 to 8 quads a row) to random cores, random gaps, random credit delays and withheld credits, configuration rows inside tile 0's stream, and writes to every tile at quiet times.
     - The checks of every run.
     - Warp assembly, End marks, Crossbar and credits, Configuration
   * - ``test=starved``
     - Random traffic while three cores withhold every credit for 500 edges.
     - Some tile holds ``depth_ready`` low for at least 50 edges, and nothing is lost once the credits return.
     - Row format and acceptance
   * - ``test=config``
     - ``hash_mask`` and ``core_map`` writes on tile 0 inside a screen tile and right before a first row, two configuration rows back to back, merging off and on, ``flush_idle`` changes, writes to tile 3 alone and to every node, writes that change nothing, and a configuration row while tile 0 holds a partial warp. Then the waiting first row on tile 3: six warps for core 3 wait for credit, A (tag 0x0B) ends with two quads held, and the first row of T (tag 0x12, core 2) waits behind them while a broadcast write moves T onto core 3, ``core_map`` 0xFAC6C8 as A's partial warp takes the first free entry, and in a second trial ``hash_mask0`` 0x11 after that warp has left (also ``+test=config_wait``).
     - Started screen tiles keep their core and the held row takes the new hash. The partial warp held over a round trip arrives at edge ``r + flush_idle + 6`` or ``+ 7``, with ``r`` the edge at which ``depth_ready`` is seen high again. Tile 3's warps in the waiting-row trials are judged outside the scoreboard against the two consistent outcomes, the value before the write (A alone on core 3, T on core 2) and the value after it (A and T in one warp with ``b_first`` 2 on core 3, then T's last two quads); a split decided with one value and a core taken from the other fails. T is offered to the scatter before the write, so the design gives the first.
     - R10, S4, Configuration
   * - ``test=reset``
     - A minimum reset in traffic with a broadcast write on the ring, rows offered from the rise, credits returned at edges 3 and 5 and during reset, resets at four phases of a warp on the links, a 20-edge reset, and a reset after random traffic. Then a four-quad row on every link in every cycle across resets of 4, 6 and 12 edges (also ``+test=reset_offer``).
     - The first row is accepted at edge 6. A core receives exactly one warp on the credit returned at edge 5, and none on credits returned in reset or at edge 3. Traffic after each reset uses reset values. With rows offered across the fall, no row is accepted from edge 5 after ``rst_n`` falls until the tiles leave reset, and every link takes its first row at edge 6 after the rise.
     - R5, Reset
   * - ``test=flush``
     - On every tile at once, ``flush_idle`` of 1, 16 and 40, with gaps of ``flush_idle - 1`` and ``flush_idle`` idle cycles. Then on tile 0 a partial warp held over a round trip for 16 and 40.
     - One idle cycle short keeps the rows in one warp. Exactly ``flush_idle`` idle cycles issue the partial warp before the next row, sampled at edge ``a + flush_idle + 8`` after the row accepted at ``a``. Cycles with ``depth_ready`` low do not count.
     - R10, Warp assembly
   * - ``test=tagbuffer``
     - Single-row screen tiles of one and of no quad on every tile, with no credit for 260 edges, then 500 edges on a trickle of credits with screen tiles of several warps among them. Then the entry reuse trials below, at levels 1 to 12 on every tile.
     - ``depth_ready`` falls, no more than 18 screen tiles are accepted and unfinished (16 entries and the two row registers), and nothing is lost. In the trials, the warp of X and T carries X's tag as A. Prints ``screen_tiles_in_flight``.
     - T1, Row format and acceptance
   * - ``test=cases``
     - The rows of ``merge_rows.hex``, 32 rows of four quads on all tiles at once, back-to-back rows behind a flush-and-complete row on each tile, and on every core four tiles asking for it at one edge, three times.
     - End-only warps for an end row with no quad at carry 0 and for empty screen tiles. Eight rows around a flush-and-complete row are taken within 9 edges. Grants for one core fall on every other edge, in round-robin order from the tile granted last.
     - R3, R4, S1, End marks
   * - ``test=links``
     - Warps for core 6 queued behind no credit on tiles 2 and 3, then ``link_enable`` cleared for core 6. Then a busy link switched off and on, twice, once by a broadcast write.
     - All 16 warps for core 6 are dropped, tiles 2 and 3 drain and other cores keep receiving. Warps are whole, the ones sent before a link is cut come first and the ones dropped before it returns come first.
     - R6, S2, Crossbar and credits

``merge_rows.hex`` holds one row a line as five hex fields, tile, gap before the row, end, tag and lane mask.
The tag's bits 2:0 name the core under the reset configuration, and the coverage, primitive IDs and positions are drawn by the bench.

Power virus
-----------

The virus must draw at least the sustained workload's power in each tile and in the spine.
A fully covered row fills one warp, and a tile issues one warp every two cycles, so the virus moves as many warps as the workload and differs from it only in the values that it moves.

With the four-quad row that starts the run, every warp holds lanes 4 to 7 of one row in slots 0 to 3 (beat 0) and lanes 0 to 3 of the next row in slots 4 to 7 (beat 1).
A wire of a tile's beat bus therefore carries bit ``b`` of lane ``l + 4`` and of lane ``l`` in turn, one row apart.
The tile's row registers and scatter switch when a bit changes from one row to the next, while the beat buses that cross the spine to all eight egresses switch when it changes from one beat to the next.
For one wire, a bit that changes on every row changes on only every second beat, and a bit that changes on every beat never changes from row to row.
Complementing whole rows keeps the scatter busy but switches each beat-bus wire on only half the beats, the rate of the workload's random slots, which also switch the coverage bits that fully covered rows hold constant.

The virus therefore inverts, from one row to the next, the even bits of every primitive ID and position in one half of the row and the odd bits in the other half, and swaps the parities on the next row.
Lanes 0 to 3 run one row ahead of lanes 4 to 7.
Every quad changes on every row, each row is the complement of the row two before, the two halves of a warp are complements, and each beat-bus wire changes on three beats of four.
Because a row is the complement of the row two before, a warp is also the complement of the warp two before and of the warp six before, so every queue entry changes on every write.

A tile that is offered a row on every cycle takes one every second cycle.
The skid register then holds one row while the input register holds the next with its clock gated off, and the scatter sees each row for two cycles.
The virus instead offers a row on every second cycle, so ``depth_ready`` stays high and the input register loads the idle cycle's inverse row between two rows.
The input register and the scatter behind it then switch on every edge, which makes up in the tile for the bits that no longer change on every row.
Because the queue is not backed up, the spine's request tokens come and go as under the workload.

Tag-buffer entry reuse
----------------------

The tag buffer gives a new screen tile its lowest free entry, and an entry that is freed too early only shows at the ports when it is given to a new screen tile while the assembly register still names it.
Because a warp holds at most two screen tiles and the queue holds 6 warps, at most 14 screen tiles are live in a tile, so entry 15 is never used and the buffer is never full.
Entry 14 is used: with 14 entries live, the first row of a screen tile can be taken at the edge at which the oldest warp leaves and frees two entries, and it is then given entry 14.
Each trial of ``test=tagbuffer`` starts from a reset and runs on every tile at once, tile ``t`` using core ``t`` for its own screen tiles and core ``t + 1`` (modulo 8) for the newer ones.
Credits are returned one at a time by the bench, so that each step below waits on a known warp.

#. ``level`` older screen tiles fill five warps (six at level 12) and are held in the queue, and screen tile P takes the entry above them with its first warp queued behind theirs.
#. The older warps leave, P's end row leaves three quads in the assembly register, and P's first warp leaves after that.
#. A first row on core ``t + 1`` issues P's last warp alone, and ``level`` newer screen tiles on that core, which has no credit, fill the queue behind it and take the entries below P's.
#. Screen tile X on core ``t`` waits for a queue entry, and is allocated at the edge at which P's last warp is granted its credit and leaves. Its end row leaves quads held, and screen tile T joins X as B.
#. Every core is given credits and the queue drains.

With correct bookkeeping X takes the entry above P's and T takes P's.
If P's entry is freed while P is still held in the assembly register, X is given P's entry and loses it again as P's last warp leaves, so T overwrites it and the warp of X and T is seen with T's tag as A.
Level 12 reaches 14 live screen tiles, so entry 13 is used.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Figure
     - Run
     - Meaning
   * - ``quads_per_cycle``
     - ``test=workload``
     - Occupied slots of the warps whose beat 0 is sampled in a 2000-edge window, over all links, per edge
   * - ``warp_latency_cycles``
     - ``test=latency``
     - Largest number of edges from the row that issues a warp to the core sampling beat 0
   * - ``virus_start_ns``, ``virus_end_ns``
     - ``test=virus``
     - The 1000-edge window that gives the power
   * - ``screen_tiles_in_flight``
     - ``test=tagbuffer``
     - Largest number of screen tiles of one tile whose first row was accepted and whose end mark had not yet reached its core

Tile bench
----------

``tb/pxd_tile_tb.sv`` instantiates one ``pxd_tile`` as ``dut`` and plays the depth unit and the spine, so that outputs which the top's egress never reads are checked too.
It keeps the tile's request tokens in order, grants the oldest at random legal edges, and compares each warp with the same reference model's single-tile model.
Every output is read at every edge after reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - Beats
     - For a grant captured at edge ``G``, beat 0 is read at edge ``G + 3`` and beat 1 at ``G + 4``, with ``xbar_last`` low and then high. ``xbar_valid`` is low at every other edge.
   * - Request tokens
     - In model order, with the model's core, at the exact edge where the specification fixes it (an uncontended row, an idle flush).
   * - ``depth_ready``
     - Low after the edge that samples the tile's ``rst_n`` low and through reset, high at the first edge after ``rst_n`` is sampled high, low behind a configuration row on tile 0 until the packet returns, low with both row registers full. The bench offers no row at an edge at which the tile samples ``rst_n`` low, so the rule that no row is accepted in reset is checked by the top bench's ``test=reset``.
   * - Ring
     - Tiles 1 to 7 pass a packet on unchanged two edges later. Tile 0 launches each configuration packet once, after the previous one returned, and never forwards a returned packet.

The runs are ``test=random`` (seeds 1 and 2, tiles 0 and 5), ``test=backpressure`` (rare grants, tile 3), ``test=stream`` (four-quad rows at one a cycle), ``test=flush`` and ``test=reset`` (resets of 3 to 20 edges at every phase of a grant and of a ring round trip).
With ``flush_idle`` at 1 the bench offers no screen-tile row while a warp is still due, because the issue of the partial warp ahead of a waiting row (interface specification, Warp assembly) is not modelled; ``+offer_waiting`` lifts that guard and the run then fails on the model, not on the tile.
The bench runs in signoff's mutant check as an extra bench of the tile.
When both idle bounds restart at the same edge and count against one ``flush_idle`` value, with no configuration write still settling, the specification fixes the edge of the idle flush, and the bench fails any idle flush that it would accept over more than that one edge.
This holds the lower idle bound to its limit.
With the bench's comparison of that bound weakened from ``>=`` to ``>`` in a copy, six of the seven tile runs fail, and only ``test=stream`` still passes.

Formal checks
-------------

The tile bench cannot show that the tag buffer never fills, because the ports look the same whether or not an entry is left in use.
``formal/pxd_tile_formal.sv`` therefore states the facts that the tag buffer's bookkeeping rests on as SystemVerilog assertions on the tile's own RTL, through hierarchical references from a wrapper that instantiates ``pxd_tile``.
The checks start at the first edge with the tile in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Assertion
     - Rule
   * - ``live_bound``
     - At most 2 x (``WARP_QUEUE_DEPTH`` + 1) = 14 entries are valid, at queue depth 6.
   * - ``issue_a_open``, ``issue_b_open``
     - A warp written to the queue names no entry whose ended flag is set, unless that entry is allocated again at the same edge.
   * - ``tag_available``
     - ``tag_available`` is never low.

Every input is free except ``scan_enable``, which is assumed low as in functional operation (interface specification, Scan).
Rows, configuration rows, grants, ring packets and ``rst_n`` may change in any cycle, which covers resets in mid-traffic.
The clock gates are read through the kit cell's behavioural model in ``tb/cells``, and ``formalff -declockgate`` turns each gated register into a register with an enable on ``clk``.
The script fails if a latch or a second clock is left.

The three facts are not inductive alone, and they are proved together with the rules below.
Each ended entry has exactly one end mark in the queue, so the count of ended entries is kept as a chain of prefix counts, each checked against its neighbour, and matched against a counter of end marks issued less those retired.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Rules
   * - Warp queue
     - Pointers in range and consistent with the occupancy. A queued warp names valid entries, and different ones as A and B. Its end marks name ended entries, and no younger queued warp names an entry after its end mark.
   * - Assembly register
     - The A and B records name valid entries without the ended flag, B only behind an ended A. ``row_first`` is set exactly when no open screen tile is recorded, and a nonzero fill has an A.
   * - Entries
     - An entry's warp count equals the queued warps that name it. A valid entry with the ended flag has its end mark queued, and one without it is recorded as A or B.
   * - Totals
     - At most the A and B records are open, the ended entries equal the queued end marks, the queue holds at most 12 end marks, and the valid entries are the open ones plus the ended ones.

Proof
~~~~~

All 184 assertions together form one inductive invariant, which holds after reset because every assertion waits for ``reset_seen``.
The proof model leaves out the RTL's own assertions in the scatter and the warp queue, so the invariant is the wrapper's alone, because the warp queue's expect legal grants from the spine and the wrapper leaves them free.
Its induction step is split over ten SBY tasks in ``formal/pxd_tile.sby``, because ``z3`` did not decide the step with every assertion as a goal within an hour, while each group alone takes seconds to minutes.
Each task keeps one group as its goals and turns every other assertion into an assumption:

- In the nine ``step_`` tasks the other assertions are delayed by one edge (``chformal -delay 1``), so they constrain only the state before the edge. The task's k-induction at depth 1 then shows that its group holds after any edge before which every assertion held.
- The ``totals`` task keeps the totals and the three facts as goals and assumes the other assertions in the same state. It shows that they hold in any state in which the other assertions hold and before which every assertion held.

Together the tasks show that when every assertion holds at one edge, every assertion holds at the next, so the invariant holds in every state reached from reset.
The split is sound only as this whole: a task that passes alone proves nothing, because its assumptions are proved by the other tasks.
The proof tasks set ``assume_early off``, because SBY otherwise bypasses the registers that delay an assumption (``chformal -early``), which would let each group assume the others in the same state and make the split circular.
``make proofs`` also fails if a step task's model has lost those registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Task
     - Goals
   * - ``step_queue``
     - ``occupancy_range``, ``read_pointer_range``, ``pointers_agree``
   * - ``step_slots``
     - ``slot_a_live``, ``slot_b_live``, ``slot_a_b_differ``, ``end_a_ended``, ``end_b_ended``
   * - ``step_order``
     - ``end_a_last``, ``end_b_last``
   * - ``step_assembly``
     - ``fill_has_a``, ``first_row_opens``, ``a_live``, ``b_after_ended_a``, ``b_live``
   * - ``step_entries``
     - ``count_matches_queue``
   * - ``step_marks``
     - ``ended_end_queued``, ``open_is_recorded``
   * - ``step_chain``
     - ``ended_step``
   * - ``step_ends``
     - ``ends_in_queue``, ``ends_in_buffer``
   * - ``step_issue``
     - ``issue_a_open``, ``issue_b_open``
   * - ``totals``
     - ``open_fits``, ``ended_fits``, ``marks_fit``, ``live_split``, ``live_bound``, ``tag_available``

The proof tasks make ten tile signals free in every cycle (``cutpoint``): the configuration values ``hash_mask0`` to ``hash_mask2``, ``core_map``, ``flush_idle`` and ``merge_enable`` as the tile reads them, the row's ``row_occupied``, ``row_core`` and ``row_merge``, and ``a_core``, the A record's core read from the tag buffer.
They only choose how many quads a row adds, which core a screen tile goes to, and whether a split or an idle flush is due.
A free value lets the proof consider every sequence that the tile can make and more, so a pass holds for the tile, and the registers that only feed them drop out of the model (the ring, the configuration registers, the row's coverage and tag, the waiting row's held core and merge rule, and the entries' cores).
The bounded tasks keep the whole tile.

``make proofs`` runs the ten tasks (SBY, ``smtbmc z3``) and fails unless every task reports a pass within ``PROOF_SECONDS`` (one hour by default), and ``make -j2 proofs`` runs two at a time.
``make proofs-bad-bound`` runs the same file with the bound at 13 as a bounded check (``abc bmc3``, replayed with ``z3``) and passes only when ``live_bound`` fails with a counterexample trace.
``cd formal && sby -f pxd_tile.sby bounded`` checks every assertion at the real bound to depth 40 from reset (``abc bmc3``).
``cd formal && sby -f pxd_tile.sby entry_14`` checks in the same way that entry 14 is never valid and is kept to show the opposite with a counterexample.
The landing checks run ``make -j2 proofs``.
The results are recorded in ``runs/mutants.rst``.

Running
-------

``signoff run signoff/pxd_top.toml --only design,bench`` builds the bench with Verilator and runs every entry of the design file.
A single run can be repeated from the project's root with the built binary and its plusargs, for example ``+test=random +seed=2 +period_ns=1``.
``+trace`` adds one line per edge with the handshakes and credit returns.
