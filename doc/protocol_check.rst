Protocol model checks
---------------------

Two Murphi models check the slot protocol and the bank update pipeline by
explicit state enumeration with Rumur (Debian package ``rumur``). Run them with
``make model``. Each configuration is translated to C, compiled with
``cc -O2 -mcx16`` and run with two threads in ``build/model/``. The target fails
when a configuration that must pass finds an error, when a configuration that
must fail does not stop on its expected assertion, and on a time-out of 300 s.
Rumur has no command-line option that drops idle fields from the state, so the
models clear them with the Murphi ``undefine`` statement (the address of an
empty pipeline stage, the words of a free slot, unused channel entries).
After the models, the target runs the self-test of the Python reference model
(``model/tigress_model.py --selftest``) and regenerates the vectors of
``model/gen_cases.py`` into ``build/model/cases/``, failing when they differ from
those in ``tests/cases/``.

Slot protocol model
~~~~~~~~~~~~~~~~~~~

``model/murphi/slot_protocol.m`` holds the block sequencer, the lanes, the refill
and drain ports and the banks of one slot ring. It has 4 slots of 2 words (one
refill beat a word), ``blk_seq`` modulo 8 as in the design, and an endless
sequence of tiles whose length is chosen from 1 to 9 blocks. Nine blocks is the
shortest tile that reuses every slot twice and whose last ``blk_seq`` wraps to 0,
like the 1,089 blocks of a 33 x 33 tile.

The messages are the refill word, the lane update and the drain read, each sent
to the bank of its word, and the slot free message from the drain port to the
sequencer. A message that arrives in a state where it is not expected stops the
check. The model checks:

* ownership: a refill word writes only a stale word of a slot in refill or active,
  a lane update only a refilled word of its own block, a drain read only an
  updated word of a slot in drain, and a slot is freed only with all its words
  drained,
* data: every drained word carries the refill of its own tile and block plus
  exactly one contribution,
* order: the lanes never run ahead of the refill, and the refill never runs more
  than three blocks ahead of the block the lanes are on,
* progress: no deadlock, and from every state the current tile can end (a Rumur
  liveness property).

Bank pipeline model
~~~~~~~~~~~~~~~~~~~

``model/murphi/bank_pipeline.m`` is one bank unit, cycle by cycle. A rule firing
is one core_clk cycle in which the environment may send a lane update, a refill
word and a drain request into the bank. The lane update passes the request
register, crossbar stages 1 and 2 and the arbitrate, accumulate and write-back
stages. The refill word passes the port register and two stages into the refill
register, the drain request two stages into the drain register. The grant order,
the forwarding from write-back to accumulate and the single SRAM port follow the
specification, section Bank update pipeline, and nothing else stalls or bypasses.

The bank has 3 words, each standing for one slot. A word cycles through refill,
one lane update, drain read and free. Its contents are abstracted to the
generation of the refill that wrote it and the count of updates added, so a
stale read or a lost write shows at the drain. The environment follows these
rules, taken at their tightest:

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``LANE_SPACING``
     - 8 (16 with four lanes)
     - Least cycles between two lane updates of this bank
   * - ``PORT_SPACING``
     - 8
     - Least cycles between two refill words, and between two drain reads, of this bank
   * - ``DRAIN_GAP``
     - 6
     - Least cycles from a word's lane request to its drain request
   * - ``LANES4``
     - false or true
     - With four lanes a sibling update for the other half of the quad passes crossbar stage 1 in the cycle before or after this bank's update
   * - ``QUAD_XBAR1``
     - true
     - The refill grant looks at crossbar stage 1 of the whole quad, as written

A lane update may be requested in the cycle after its word's refill was accepted
at the earliest, and a word is refilled again in the cycle after its drain read
was granted at the earliest. The model checks that every lane update writes back
exactly six cycles after its request, that no two operations use the SRAM port in
one cycle, that a refill word waits at most one cycle and a drain read at most
``DRAIN_WAIT_MAX`` cycles, that the refill and drain registers never hold two
words, and that every drain read returns its word's refill plus exactly one
update.

Results
~~~~~~~

The figures come from one ``make model`` run (Rumur 2025.02.02, two threads).
Time is the verifier's run time, compilation excluded.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Expected
     - States
     - Time
   * - ``slot_ring``
     - pass
     - 1,627,615
     - 27.6 s
   * - ``slot_ring_no_pointer_reset``
     - lane update to a slot not in refill or active
     - 20,997
     - 0.1 s
   * - ``bank_lanes8``
     - pass
     - 136,999
     - 2.3 s
   * - ``bank_lanes8_drain_wait3``
     - drain read waits too long
     - 4,436
     - 0.1 s
   * - ``bank_lanes8_no_forwarding``
     - drain read sees a stale refill
     - 325
     - 0.0 s
   * - ``bank_lanes4``
     - pass
     - 331,337
     - 5.4 s
   * - ``bank_lanes4_quad_check``
     - refill word waits too long
     - 47
     - 0.0 s
   * - ``bank_lanes4_quad_check_data``
     - drain read does not see exactly one update
     - 256
     - 0.0 s

``bank_lanes8_no_forwarding`` removes the forwarding and shows that the data
check catches a stale read. The other expected failures are the counterexamples
below. By hand, with one constant changed in the 3-word bank model, lane spacings
of 4 to 7 and port spacings of 5 to 7 passed, while a lane spacing of 3 made a
drain read wait five cycles, a lane spacing of 2 made a refill word wait two, a
port spacing of 4 made a drain read wait five cycles, and
port spacings of 1 to 3 put two words into the drain register. With 2 words,
``DRAIN_GAP`` 1 to 3 passed and 0 lost an update. With 4 words the 8-lane bank
model passed with 2,051,977 states in 68 s.

Counterexamples
~~~~~~~~~~~~~~~

Refill pointer across tiles. The refill pointer keeps the last refilled block
(``refill_seq``, ``refill_beats`` = 512) after a tile ends. When the tile had
1 mod 8 blocks, such as 33 x 33, its last ``blk_seq`` is 0, so lane beats of the
next tile's block 0 pass the pointer check before any refill beat of that block
has been accepted and update the drained words of the old block. The
specification must state that ``refill_seq`` and ``refill_beats`` are set to 0
when a tile starts (``tile_active`` rising). ``slot_ring`` passes with this rule.
Bench test: two tiles of 33 x 33 blocks, the refill of the second tile's first
block held back for several hundred cycles. The lanes must stall and every drained
word must equal refill plus contribution.

Drain wait. A drain read can wait four cycles, not three: a lane update
arbitrates in cycle t, a refill word that was waiting is granted in t + 1, and the
two write-backs take the port in t + 2 and t + 3. The data stays correct, and the
drain register still never holds two reads. The specification (Bank update
pipeline) and the interface (Where requests meet) must say "a drain read at most
four", and the drain collection of the update crossbar must absorb a skew of four
cycles between the banks of a quad. Bench test: a refill beat accepted while a
drain read of another slot waits at the same quad, with the lane update of the
refilled word requested in the next cycle. The drained beat must be complete and
correct.

Crossbar stage 1 check with four lanes. With four lanes the two halves of a quad
are updated in consecutive cycles. A refill word held by the other half's update
in crossbar stage 1 is then held again by this bank's own lane update, which
reads the SRAM before the refill is written. The refill then lands after the
update, and the contribution is lost. The refill grant must look at crossbar
stage 1 for this bank (the word mask of the update), not for the whole quad.
``bank_lanes4`` passes with that rule, and a refill word then waits at most one
cycle. Bench test, four lanes: each refill beat delivered one cycle before the
first half of the matching lane beat, every drained word compared with the
reference model.

Decisions
~~~~~~~~~

These points are open in the specification and were decided in the models:

* A slot becomes active when its last refill beat is accepted. Refill words can
  still be on their way to the banks then, so a bank accepts a refill word in the
  refill or the active state.
* The block sequencer starts the drain of block n when all its updates are
  written back. With the fixed six-cycle latency this is the same as the last
  update being written back, which the bank model checks.
* The drain of a block starts after the last drain beat of the previous block
  has been taken.

Limits
~~~~~~

The slot model has no cycle timing. Its banks take their messages in the order
sent, which the bank model shows for the refill word and the lane update of one
word, the only pair whose order matters. It omits the drain collection across the
banks of a quad, clock gating, reset and saturation. The bank model holds one bank
with three slot words and one sibling bank for the four-lane case. It does not
model the arbitrary data values, the refill pointer (the lane request follows the
accepted refill at the earliest allowed cycle) or a stalled drain port.
