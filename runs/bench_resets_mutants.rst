Bench: random start, reset sweep and mutant survivors
=====================================================

The testbench was run on the RTL from random register contents, given a sweep of
resets across the register crossings, and given tests for the nine survivors of
the last mutant check. The design was not changed. Only assertions and the flops
that qualify them were added to the units, and the netlist stayed the same.

Random start
------------

From a random start the bank units' schedule assertions failed in the first
cycles of every run, before the reset had reached them::

   [1000] %Error: bank_unit.sv:214: Assertion failed in tigress_ste_tb.dut.g_bank[7].u_bank_unit.drain_overrun: 'assert' failed.

A first fix, which judged a unit from the first cycle in which its leaf reset was
low, still failed at ``early_take``: a random start can hold the leaf low for a
cycle while the crossbar beside it still holds its start state. Every unit with
assertions (bank unit, blend lane, block sequencer, phase correlator, position
solver, tile row buffer, update crossbar) now judges them only after its leaf
reset has been low for eight cycles in a row. Every run then passed from random
starts with seed 1 (``make bench-verilator``) and seeds 2 and 3 (its binary with
the same start option and ``+verilator+seed+N``).

``make BUILD=build/h-tests synth`` on the changed RTL wrote a netlist identical
to ``build/synth/tigress_ste.v`` byte for byte (``cmp`` found no difference),
with 120,044 cells.

Reset sweep
-----------

``+test=reset_sweep`` holds each reset alone and both together for the minimum
length and steps the first sampled edge one core_clk cycle at a time, 24
placements across the W1C command crossing (from four cycles before the toggle
edge to three after) and 12 across the position-record event crossing (from two
before the take to one after). The first transfers after release came at the
same latency at every offset::

   cycle 493: command crossing, core reset: tile_tready 5 cycles after release
   cycle 1021: command crossing, cfg reset: tile_tready 10 and axil_arready 8 cycles after release
   cycle 1549: command crossing, both reset: tile_tready 10 and axil_arready 8 cycles after release

The command crossing passes. The event crossing fails at one offset::

   cycle 103643: event, core reset at -1: record taken, IRQ_STATUS 0
   ERROR cycle 103643: event, core reset at -1: IRQ_STATUS 0 with the record taken
   BENCH FAIL: 1 errors in test reset_sweep

With ``core_rst_n`` first sampled low at edge a, the position port takes the
record at a + 1, ``pos_taken`` rises, ``place_count`` steps to 1 at a + 2 and the
solver's leaf reset clears it at a + 3. The count is 1 for a single core_clk
cycle, and when the edge that ends it is not a cfg_clk edge the register block
never sees the change: the record left the block, but neither ``PLACE_COUNT`` nor
``IRQ_STATUS.placement`` showed it. The
other offsets, and every cfg_clk reset, gave the expected status. A trace of a
copy of the testbench that read the internal counter (outside the repository)
showed the single-cycle count. The failing run, ``+test=reset_sweep
+crossing=event``, stays in the testbench and out of the plusargs list, and the
fault is a row of signoff/pending.

A fix was tried on a copy of the working tree: the solver's ``place_count`` and
the block sequencer's ``tile_count`` are cleared by a register that follows the
leaf reset one cycle later, so an event at the reset's arrival stays counted for
two core_clk cycles. With the event run in the list, the bench built and passed
every run from a random start (the event crossing in 7.8 s, all twelve runs in
43.3 s). Synthesis of that RTL gave 120,708 cells (28,139 registers) against the
frozen netlist's 120,044, so the outline, which the floorplan script derives
from the netlist and which is frozen, and the closed layout would both have to
be redone. The fix is therefore not in this release.

Mutant survivors
----------------

Each mutant was written by hand into a copy of the RTL under
``build/h-tests/mut``, and the testbench was built against it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run on the mutated RTL
     - Last mutant check
     - Now
   * - ``blend_lane`` ``d1[1]`` inverted while held
     - ``+test=refill_slow +seed=4``
     - survived
     - ``BENCH FAIL: 3463 errors in test refill_slow``
   * - ``position_solver`` ``take_left`` inverted for ``threshold_tile``
     - ``+test=correlate``
     - survived
     - fails: record 3 is a fallback (x 19205, y 98620) where the top candidate (x 17988, y 99388) was due
   * - ``position_solver`` ``take_left`` stuck at 1 for ``step_y_tile``
     - ``+test=correlate``
     - survived
     - fails: record 3 has y 112188 where 99388 was due
   * - ``position_solver`` bit 18 stuck at 0 in the mean
     - position solver unit testbench
     - survived
     - fails: record 13 is 016401d015033fff, not 016401d01505bfff
   * - ``update_crossbar`` ``pass_take[1]`` stuck at 1
     - ``+test=refill_slow``, ``+test=gaps`` (testbench before the sweep)
     - survived
     - both runs pass; no test (unreachable compare)

The position solver's unit testbench, as it was, passed with each of the three
solver mutants. With its new case it fails with each of them (``make BUILD=build/h-tests
unit-position-solver`` passes on the design's RTL). The reasons why no
test can catch the other four survivors are given in the specification's
Verification section. The ``d1`` mutant survived because the linear pixel pattern
makes the interpolation's low bits land where a change of 2 in the top-left
neighbor never moves the result: a probe in a copy of the mutated RTL counted
13,393 odd-length lane stalls that changed ``d1``, all rounded away, while the
same stalls with bit 10 gave 10,357 errors. ``+test=refill_slow`` now hashes the
source pixels.

Times
-----

``signoff run signoff/tigress_ste.toml --only lock,design,bench --out
build/h-tests/signoff-bench`` passed twice. Run A had ``+test=correlate`` with three
epochs on a lightly loaded machine. Run B had the final testbench, in which the
left-equality epoch is folded into the first, while another sign-off loaded the
machine (load average 16 on 15 cores)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        15 of 15 items passed, 133 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_tile_cycles=1.1177e+06 bench_lanes=4

.. list-table::
   :header-rows: 1

   * - Run
     - A, wall time (s)
     - B, wall time (s)
   * - ``+test=workload``
     - 17.31
     - 23.83
   * - ``+test=gaps +seed=3``
     - 1.94
     - 3.08
   * - ``+test=refill_slow +seed=4``
     - 3.86
     - 5.27
   * - ``+test=corner``
     - 2.15
     - 2.98
   * - ``+test=overlap``
     - 5.39
     - 8.94
   * - ``+test=correlate``
     - 4.08
     - 3.26
   * - ``+test=reset_core +seed=1``
     - 1.64
     - 2.14
   * - ``+test=reset_cfg +seed=2``
     - 0.50
     - 1.27
   * - ``+test=reset_both +seed=2``
     - 0.94
     - 1.69
   * - ``+test=regs``
     - 0.81
     - 0.91
   * - ``+test=reset_sweep +crossing=command``
     - 0.04
     - 0.09
   * - Sign-off's total
     - under 40 (no note)
     - 47

Run A stayed within the bench's 40 seconds. The last whole sign-off run, before
these changes, gave 43 seconds. The final testbench passed every run from random
starts with seeds 1, 2 and 3, in the same way. The event crossing
run, outside the list, took 4.8 s.

Mutant check
------------

``signoff run signoff/tigress_ste.toml --only lock,design,bench,mutants,coverage
-j 4 --out build/h-tests/signoff-mutants`` ran twice, first with three correlate
epochs and then with the final testbench, and both drew the same mutants as the
last whole sign-off run. The second run's log::

   PASS  bench        15 of 15 items passed, 230 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  mutants      2 of 2 items passed, 984 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Last whole sign-off run
     - First run
     - Final testbench
   * - All modules
     - 26 of 30 caught (86.7%)
     - 27 of 30 caught (90%)
     - 27 of 30 caught (90%)
   * - Control logic
     - 15 of 20 caught (75%)
     - 17 of 20 caught (85%)
     - 17 of 20 caught (85%)
   * - Line coverage
     - 97.03%
     - 97.09%
     - 96.91%
   * - Branch coverage
     - 94.85%
     - 94.96%
     - 94.81%

The ``d1`` mutant is now caught by ``test=refill_slow,seed=4`` and both
``take_left`` mutants by ``test=correlate``. The six that survive are those that
the specification's Verification section gives a reason for: ``pass_take[1]``,
the correlator's ``patch_request`` reset, the solver's bit 18 in the mean (caught
only by the unit testbench), ``read_fire``, the bank-group request and
``cross_feed``.

Not checked
-----------

* The event crossing fails, as described above.
* The new runs were not run at gate level, and the rtl and equiv groups were not
  run on the RTL with the new assertion flops.
* The reasons for the survivors without a test rest on reading the RTL. None of
  them was proved equivalent, and the sign-off's proofs did not decide them.
* ``TILE_COUNT`` was not swept against a reset, because a tile takes over a
  million cycles. Whether it can step and be cleared within one cycle, as
  ``PLACE_COUNT`` can, was not checked.
* The machine was loaded by another sign-off during the final runs, so their bench
  times (47 s and 50 s) are above those of run A.
