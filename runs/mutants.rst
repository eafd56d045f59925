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

Third attempt: the facts under the arguments
--------------------------------------------

The arguments for the seven survivors rest on three facts of the RTL: at most 14 tag-buffer entries are valid, no warp written to the queue names an entry whose ended flag is set, and ``tag_available`` never falls.
They are now stated as assertions on the tile's RTL in ``formal/pxd_tile_formal.sv`` (``live_bound``, ``issue_a_open`` and ``issue_b_open``, ``tag_available``), with the invariants that k-induction needs, as the verification document describes under Formal checks.
The only assumption is ``scan_enable`` low.
Every other input is free, so resets in any cycle, grants held low for any time, partial screen tiles and back-to-back end rows are all among the sequences that the checks consider.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Check
     - Command
     - Engine
     - Result
   * - Three facts and their invariants, unbounded
     - ``make proofs``
     - SBY ``smtbmc z3``, k-induction, depth 3
     - Base case passed in 2 s; the induction step was still undecided on its first query after 60 min, the default ``PROOF_SECONDS``, and was stopped by hand because the run had started before that limit was added, so ``make`` failed
   * - Same assertions to depth 40
     - ``sby -f pxd_tile.sby bounded`` in ``formal/``
     - ``abc bmc3``
     - No assertion fails in the first 40 steps from reset (27 min 52 s)
   * - Bound lowered to 13
     - ``make proofs-bad-bound``
     - ``abc bmc3``, trace by ``z3``
     - ``live_bound`` fails at step 18 with a trace, as required (5 min 23 s)
   * - Entry 14 never valid
     - ``sby -f pxd_tile.sby entry_14`` in ``formal/``
     - ``abc bmc3``, trace by ``z3``
     - ``entry_14_unused`` fails at step 18 with a trace (5 min 3 s)

.. code-block:: text

   SBY [.../pxd_tile_bad_bound] summary: engine_0 (abc bmc3) returned FAIL
   SBY [.../pxd_tile_bad_bound] summary:   failed assertion pxd_tile_formal.live_bound at pxd_tile_formal.sv:365.7-365.41 step 18
   SBY [.../pxd_tile_entry_14] summary:   failed assertion pxd_tile_formal.entry_14_unused at pxd_tile_formal.sv:375.7-375.50 step 18

The counterexample for 13 takes a one-row screen tile at nearly every edge from edge 2 after reset, with ``xbar_grant`` low.
Two such screen tiles on one core share each warp as A and B, both with end marks, so six warps fill the queue by edge 15, and the assembly register records two more screen tiles at edge 17, which makes 14 valid entries.
The counterexample for entry 14 goes on from the same state: the first row of the next screen tile is taken at the edge at which the oldest warp leaves and frees entries 0 and 1, so entry 14 is allocated while entries 2 to 13 stay valid.
The second attempt's statement that no allocation is ever made above entry 13 is therefore wrong.
No survivor sits in entry 14, and entry 15 still needs 15 valid entries before it can be allocated, so the arguments for the survivors stand.

The unbounded proof did not finish.

.. code-block:: text

   ##   0:00:03  Trying induction in step 2..
   ##   0:30:03  waiting for solver (30 minutes)
   SBY 13:02:54 [.../pxd_tile_prove] engine_0.induction: terminating process
   make: *** [formal/proofs.mk:7: proofs] Error 1

A first form of the invariants counted all 16 entries against all six queue entries in one state, and a standalone combinational check of that counting step alone was still unsolved by ``z3`` after 10 minutes.
The count of ended entries is therefore kept as a chain of prefix counts and a counter of end marks issued less those retired, so that each step compares neighbours, and the sums over all entries are checked one edge late.
The induction step was still undecided in that form.
``abc pdr``, run by hand on the conjunction of all assertions in the model that SBY writes for the proof, had 14,000 clauses in frame 6 after 4 minutes and was stopped, which suggests that the set still lacks an invariant.

Proof by a split induction step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No invariant was missing.
Each group of assertions passes its own induction step at depth 1 when every other assertion is assumed one edge earlier, so the assertions already form an inductive invariant, and only the single step with all of them as goals is too hard for the solvers.
The runs below were made on the tile with the nine cut points of the verification document (Formal checks), except the first, which has the whole tile.
``yices`` was used only to find where the time goes and decides nothing.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Induction step, all assertions as goals
     - Engine
     - Result
   * - Whole tile, sums one edge late, depth 2
     - ``smtbmc z3``
     - Undecided after 5 min, stopped
   * - Sums one edge late, depth 2
     - ``smtbmc z3``
     - Undecided after 11 min, stopped
   * - Sums in the same state, depth 1
     - ``smtbmc yices``
     - Undecided after 3 min, stopped
   * - All assertions as one output, ``scan_enable`` tied low and no constraint left
     - ``abc pdr``
     - 7,717 clauses in frame 6 after 97 s, stopped

The totals follow quickly from the other assertions in the same state, so they are now checked in that state rather than one edge late, and the induction step is split into ten SBY tasks as the verification document describes under Proof.
The first form of the split left SBY's ``assume_early`` at its default, which bypasses the registers that delay an assumption, so every group assumed the others in the same state and the passes proved nothing.
A scratch three-bit counter from 0 with the goal ``c != 4`` and the lemma ``c < 4`` shows it: the step passes with ``assume_early`` on and fails with it off, as it must. The counter is not kept in the repository.
In that form the step with the ended-entry chain and the two end-mark counters as goals together was still undecided after 11 min, so it was split into ``step_chain`` and ``step_ends``.
The proof tasks now set ``assume_early off``, and every figure below is from that form.

``make -j2 proofs`` passed in 5 min 10 s on two cores, with every task's induction succeeding at depth 1:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Task
     - ``smtbmc z3``
     - Goals
   * - ``step_queue``
     - 11 s
     - 3
   * - ``step_slots``
     - 45 s
     - 30
   * - ``step_order``
     - 67 s
     - 72
   * - ``step_assembly``
     - 11 s
     - 5
   * - ``step_entries``
     - 71 s
     - 16
   * - ``step_marks``
     - 27 s
     - 32
   * - ``step_chain``
     - 202 s
     - 16
   * - ``step_ends``
     - 56 s
     - 2
   * - ``step_issue``
     - 12 s
     - 2
   * - ``totals``
     - 20 s
     - 6

.. code-block:: text

   SBY 14:20:12 [.../pxd_tile_totals] summary: successful proof by k-induction.
   SBY 14:21:43 [.../pxd_tile_step_chain] summary: successful proof by k-induction.
   SBY 14:21:43 [.../pxd_tile_step_chain] DONE (PASS, rc=0)

The split fails where it should.
With ``count_matches_queue`` removed from the assertions, ``step_marks`` fails its induction step in 9 s on ``ended_end_queued`` of entry 11.
With the bound at 13 in the ``totals`` task alone, its induction fails at once with a state of 13 valid entries, 12 of them ended with 12 end marks in a full queue and one open as A, from which a new screen tile recorded as B makes 14.
Both runs ended as ``ERROR`` rather than ``FAIL``, because ``smtbmc`` stopped on a sort error in the SMT-LIB model while writing the Yosys witness file after the VCD trace.
Either status fails ``make proofs``.
``make proofs-bad-bound`` still fails ``live_bound`` at 13, now at step 17 because the bound is no longer sampled one edge late (9 min 44 s while sharing two cores with the step tasks):

.. code-block:: text

   SBY 14:10:04 [.../pxd_tile_bad_bound] summary:   failed assertion pxd_tile_formal.live_bound at pxd_tile_formal.sv:345.7-345.57 step 17

``entry_14`` still fails at step 18.
With ``PROOF_SECONDS=20``, ``make proof-step_chain`` stops the undecided task and fails (``Error 124``).
The ``bounded`` task on the changed file found no failing assertion in 35 min, the first 14 of them shared with ``entry_14``, and was stopped after its log reached ``22 + :``, so it covers about 22 steps from reset rather than 40. The proof covers every depth.

Port sequences
~~~~~~~~~~~~~~

No new sequence was found that shows a survivor, and none was added to the bench.
For each survivor, the sequence needs one of the states below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Mutant
     - What a port sequence must reach
     - Status
   * - 9
     - A warp naming entry 5 issued at the edge at which entry 5's last warp retires with its ended flag set
     - Ruled out by ``issue_a_open`` and ``issue_b_open``
   * - 11, 14, 27
     - The buffer full with one entry (2, 13 or 6) kept for good, which takes 16 valid entries
     - With the kept entry this needs 15 live screen tiles, ruled out by ``live_bound``
   * - 12
     - The first row of a screen tile taken with a flush while the buffer is full
     - Ruled out by ``tag_available``
   * - 20, 22
     - A warp naming entry 15, which is allocated only with entries 0 to 14 valid
     - Ruled out by ``live_bound``

The status column holds because the three facts are proved for every state reached from reset (``make proofs``).

Tile bench idle bound
~~~~~~~~~~~~~~~~~~~~~

The tile bench's lower idle bound was not tested at its limit (verification document, Tile bench).
The bench now fails an idle flush whose two bounds share one restart edge, one ``flush_idle`` value and no settling write, but still span more than one edge.
With the lower bound's comparison weakened from ``>=`` to ``>`` in a copy of the bench, six of the seven tile runs fail, for example:

.. code-block:: text

   +test=random +seed=1: ERROR edge 79: idle flush due from edge 81 to 82, where both idle bounds give one edge
   +test=flush +seed=5: ERROR edge 133: idle flush due from edge 135 to 136, where both idle bounds give one edge
   +test=stream +seed=4: BENCH PASS

The bench as committed passes all seven runs.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
     - Bar
   * - ``pxd_tile`` mutants, all
     - 23 of 30
     - 23 of 30
     - 26
   * - ``pxd_tile`` mutants, control
     - 15 of 20
     - 15 of 20
     - 14

The run ``tile_mut`` (``signoff run signoff/pxd_tile.toml --only lock,design,bench,coverage,mutants -j 2``, on two cores while a proof took the third) gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 121 s
   OPEN  mutants      1 of 2 items passed, 416 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The survivors are the same seven, 9, 11, 12, 14, 20, 22 and 27, and the control draw keeps its five (90, 95, 96, 102 and 106).
``signoff run --only lock,design,bench`` passes at both levels with the changed bench (runs ``tile_fn`` and ``top_fn``).

Not checked
~~~~~~~~~~~

The three facts are proved without a bound, but the survivors' arguments from them to each mutant are still reasoning, and the mutants themselves were not run under the formal checks.
The proof's soundness rests on the argument that joins its ten tasks, not on one SBY run, and on the cut points being free inputs.
``make proofs`` is not in the landing checks.
