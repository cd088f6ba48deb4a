Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the specification followed. Each fault below was
shown with a failing case, and the specification was changed for each. The last
column names the test or run that covers the case and its result so far.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Gaps on the tile stream or drops of drain_tready put a drain read on a lane
       update's read or write-back slot. With the drain served first, the update
       writes back seven cycles after its request and the hazard window moves.
     - High
     - A requested lane update owns its arbitrate and write-back slots. Refill and
       drain take free slots only and push back on their ports. The wait for a
       refill moves ahead of the request, onto the refill pointer.
     - Bench run gaps (random gaps on every stream) with the six-cycle write-back
       assertion in the bank unit. Murphi model of the bank pipeline.
   * - 2
     - The halo row loses the top-left neighbor of every window after the first in
       a window row. At fractions 32/64, output (320, 192) of window (5, 3) needs
       source (319, 191), which window (4, 3) has just overwritten.
     - High
     - The corner pixel, read with the previous window's top row, is kept as a 65th
       entry of the left-column history. The halo is zero for a tile's first window
       row.
     - Bench run corner at fx = fy = 32, compared with the reference model's
       window corners.
   * - 3
     - The macro rows do not fit the outline: 405.7 um of 403 in the south band and
       264.6 um of 242 in the west arm.
     - High
     - Macros stand in column pairs facing 10 um channels: a bank array of eight
       column pairs of 2 x 2 and a west array of four.
     - Floorplan run with the generated macro placement, check_placement, and the
       floorplan check in CI.
   * - 4
     - A 9 um channel less two halos leaves 210 um2 for two bank units, 98% full
       before taps, clock buffers and repair.
     - High
     - 10 um channels, each shared by four bank units, about 52% full.
     - Placement run record with channel density and legalization displacement.
   * - 5
     - A 40 ps SRAM clock lead leaves 20 ps of the 60 ps skew limit for all flops,
       and as buffer delay it shrinks at FF, where hold binds.
     - High
     - No planned lead. Delay buffers at the SRAM inputs repair hold, and the
       accumulate and write registers sit on their SRAM's leaf branch.
     - Clock tree run with the skew script over every core_clk sink at every
       corner, and hold at FF.
   * - 6
     - scan_en held constant in both modes leaves its tree untimed and hides every
       register behind a clock gate from timing.
     - Medium
     - scan_en is held at 0 in func only. In shift it is an input with a 1.0 ns
       budget.
     - Early check and full timing in shift mode.
   * - 7
     - A port's ready flop is reset at the tree's leaf, so a port accepts beats for
       d + 1 cycles after its reset pin falls and then discards them.
     - Medium
     - Port ready and valid flops enter reset from the tree's first stage and leave
       it after the last. The specification gives each reset's minimum length.
     - Bench runs reset_core, reset_cfg and reset_both.
   * - 8
     - Two tiles at full weight in an 80 px overlap with a 64 px ramp give a weight
       of 510 in 8 bits.
     - Medium
     - w = floor(wx x wy / 255) with ramps over F pixels, F no smaller than the
       largest overlap.
     - Bench run overlap (four tiles at a corner) and the workload's saturation
       bits.
   * - 9
     - Patches sent just ahead of the next tile's windows expose the 70,000-cycle
       correlation, and a second pair sent at once waits behind a busy buffer.
     - Medium
     - The next tile's patches come in the first half of the blend, both row passes
       run first, and a status bit shows the buffer free.
     - Bench run workload with the next tile's patches in the stream and
       FIGURE tile_cycles.
   * - 10
     - Six lanes drift against refill and drain every block row, and a tile takes
       766,656 cycles.
     - Medium
     - LANES is 8 or 4, whichever gives a count nearer 80,000 cells.
     - First synthesis at both values, recorded in runs/.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lane update that waited for a refill arbitrates while the refill write is
       still behind a drain read, reads the old word, and its write-back overwrites
       the refill.
     - High
     - Refill has priority over drain at the bank, the refill path has the lanes'
       three-cycle latency, and a lane beat issues only after its refill beat was
       accepted, so the refill always arbitrates first. Forwarding covers the case
       one cycle apart.
     - Murphi model of the bank pipeline with refill against drain, and bench run
       gaps.
   * - S2
     - Four tiles at A (0, 0), B (1793, 32), C (32, 1793), D (1825, 1825) with
       F = 255 give a weight of 258 at (1948, 1948), although every neighbor pair
       overlaps by 255.
     - Medium
     - F must be at least the largest x or y overlap of any two tiles, diagonal
       pairs included (287 here), and wx and wy round down.
     - Reference model and bench run overlap at F = 287.
   * - S3
     - A one-cycle core_clk event is missed by the register block at half of the
       clock phases, and a one-cycle cfg_clk command acts twice in core_clk.
     - Medium
     - Counts cross as levels, each saturation as an event that the engine holds
       for two core_clk cycles, and clear commands as toggles that the engine
       applies at the next core_clk edge, where a saturation at the write's edge
       keeps the flag set.
     - Bench run regs, the reset runs in each phase of cfg_clk, and the
       saturation bench (``make sat-clear``), which sweeps a saturation across
       the W1C write with the flag clear and set.
   * - S4
     - A flop behind a closed clock gate never sees the synchronous reset and keeps
       a stale valid.
     - High
     - Every functional clock-gate enable is forced on while the domain is in
       reset, and the minimum reset length covers the gated pipelines.
     - Bench reset runs from a random start state, and the sign-off command's
       gate-level runs from random starts.
   * - S5
     - Skew between the core_clk and cfg_clk ports is not budgeted, so hold can
       fail after a clean block sign-off.
     - Medium
     - The integration holds the port skew within 10 ps, and the constraints apply
       it as source latency on cfg_clk.
     - Timing in both modes with the source latency in the SDC.
   * - S6
     - A reset of cfg_clk alone changes the blend settings while the tile runs on.
     - Medium
     - A cfg_clk reset also resets the engine and closes its ports.
     - Bench run reset_cfg.

Review of the clock-gating plan
-------------------------------

The clock-gating plan for power at the workload (the specification, section
Clock gating) was reviewed before its RTL, against the requirements and the
specification, by working cases through it cycle by cycle: the six-cycle bound,
forwarding, a refill granted two cycles after a lane update, reset entry and
exit, scan shift and capture, a refill or drain after an idle stretch, the halo
memories at window and tile edges, and the timing of each enable. The cases
that hold are listed under the table. The first five rows are the plan's own
findings, made when it was set up.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A power goal of 290 mW is met by the memory gates alone, so the
       registers behind no enable and the placement repairs would keep their
       power.
     - Medium
     - Two goals: at most 260 mW in all and at most 72 mW for the standard
       cells (clock, sequential and combinational power).
     - Both are goals of the sign-off configuration; the release run judges them.
   * - G2
     - A new layout of the RTL with the count fixes had failed once (-38.9 ps
       after the clock tree, overflow at spectrum memories 4 to 6), so every
       re-synthesis risks the closure.
     - High
     - The flow lays out the netlist of the RTL as it stands, with the frozen
       outline, before any power change, and the base layout is signed off
       first.
     - Base layout run (runs/power_release.rst, section Base layout).
   * - G3
     - Synthesis gates only registers that have an enable, and the bank stages
       and crossbar word registers load on every edge.
     - Medium
     - Each stage gets its own gate and loads as a whole on its own valid.
     - Unit bench of the banks; gate-level power of the release run.
   * - G4
     - The window FIFO memory is accessed in 95% of cycles, so a gate saves
       nothing and adds latency.
     - Low
     - It stays on the row buffer's gate.
     - Power table of the release run.
   * - G5
     - The new enable flops lengthen the scan chains.
     - Low
     - The chains are stitched after the floorplan and stay balanced by count;
       the order after the clock tree keeps each chain's flops.
     - Scan check of the release run (chain lengths).
   * - G6
     - Read literally, a request gate set a cycle ahead from the lane take is a
       cycle late: after an empty lane head a stale request is sent again and
       the real one is lost (a port collision at cycle 31 of a unit run).
     - High
     - The request gate reads lane 0's valid flop itself.
     - Crossbar assertion req_gate_covers_take; bench runs.
   * - G7
     - A stage-2 quad gate whose enable flop runs on the group clock misses the
       first request after the group gate closes (banks 0 to 3 wrote address 5
       in place of 6).
     - High
     - The enable flop runs on the free clock, and the gate waits for the group
       gate's enable too.
     - Crossbar assertion s2_gate_covers_words; unit bench run gaps4 and the
       broken-enable target.
   * - G8
     - The stage-1 refill gate, set from ``refill_tvalid``, adds a path from an
       input pin to a flop far from it.
     - Low
     - The gate reads the refill port's valid and ready flops.
     - Bench runs refill_slow and gaps.
   * - G9
     - Three gates on the memory, accumulate and write-back stages put the
       memory's read path on separate clock branches, about 6 ps of setup on the
       worst bank path, and a gate behind the group gate deepens the tree.
     - Medium
     - The bank gates take the free clock beside the group gate, one gate below
       the root.
     - Clock tree and sign-off timing of the release run.
   * - G10
     - The plan says shift and capture clock every flop, but in capture the
       gates follow their scanned enable flops.
     - Low
     - The specification says so.
     - Text.
   * - G11
     - The drain data register holds its word behind its gate alone, so a gate
       that opens on a spare edge loses the word while the collection waits.
     - Medium
     - The specification names it as the one exact gate; its enable is the
       drain grant.
     - Bank-alone unit bench (drain check) and the broken-enable target.
   * - G12
     - Mutants that make an enable open more often change only power, so no
       test can catch them.
     - Low
     - None in function; such survivors are listed with the mutants.
     - Mutant run of the release.

Cases that hold: the six-cycle bound with every gated load meeting an open
gate; forwarding one cycle after the refill of the same word; a refill of word
B granted two cycles after a lane update of word A is written as its refill
word alone, because the accumulate stage loads again with ``acc_read`` low;
reset entry and exit of both clocks, with the bank gates forced a cycle after
the group gate, which the 16-cycle minimum covers; a refill or drain after 286
and 316 closed cycles; the halo enables at window, column and tile edges, which
need both the window-end term and the beat before the last row; and memory
read data held by a stopped clock, which the design never reads.

Status of the covering runs
---------------------------

The runs below were made on the RTL with LANES = 4. Results that depend on the
layout are from the closed layout of commit 1a52f76.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Result
   * - 1, S1
     - Murphi models of the slot protocol and the bank pipeline (``make model``);
       bench runs gaps and refill_slow; the bank unit's assertion that a lane
       update seen in crossbar stage 1 writes back in cycle 5
     - Models pass, and the three configurations that must fail stop on their
       assertions. The bank unit bench checked 4,460,544 write-backs at six
       cycles. Both bench runs pass under the sign-off command.
   * - 2
     - Bench run corner at fx = fy = 32 against the reference model's corner blocks
     - Pass: 768 words of the first two corner-block rows match.
   * - 3
     - Floorplan run and ``make check-floorplan``
     - Pass: all 48 memories in column pairs, R0 or MY, 61.94% of the L.
   * - 4
     - Placement record (runs/floorplan_place.rst)
     - Placed; channel density and legalization displacement are not recorded yet.
   * - 5
     - ``make check-skew`` over every core_clk sink, hold at FF in the route stage
     - Pass on the closed layout (commit 1a52f76): 35.4 ps of skew at SS, 32.0 ps
       at TT and 30.7 ps at FF over all 27,945 sinks, the 48 memories among them,
       with the final parasitics; hold met in the fourth whole sign-off run (worst
       +8.4 ps). The layout of commit 2762194 had 52.1 ps at SS, and the first
       clock tree, with RVT clock buffers, 99.7 ps.
   * - 6
     - Early check in both modes on the placed design; the first whole sign-off
       run in func and shift
     - Pass: sdc, constrained and exceptions in both modes. In the fourth whole
       run, setup and hold in both modes, with scan_en as a timed input in shift
       mode, passed at every corner (36 of 36 slack items), and slew passed in
       both modes.
   * - 7, S4, S6
     - Bench runs reset_core, reset_cfg and reset_both; ``make check-xcheck``
     - Pass, and the RTL bench passes from random starts (seeds 1 to 3) since the
       units' assertions wait for their own reset. The reset sweep at the
       minimum lengths passes across the register command crossing and fails at
       one offset of the position-record event crossing, a listed design fault
       (signoff/pending). The gate-level check passed 22 of 22 in the fourth whole
       sign-off run.
   * - 8, S2
     - Reference model (highest combined weight 226 in the overlap at F = 287)
       and bench run overlap
     - Pass: pixel (1948, 1948) reads a sum of 12,000,000 over a weight of 200,
       and no saturation bit is set.
   * - 9
     - Bench run workload with the next tile's patches in the stream
     - Pass: FIGURE tile_cycles 1,117,707 at four lanes, 558,854 normalized to
       eight, against 600,000.
   * - 10
     - First synthesis at both lane counts (runs/synth_lanes.rst)
     - 124,969 cells at eight lanes and 104,252 at four; four lanes chosen.
   * - S3
     - Bench run regs; the register block's unit bench
     - Pass.
   * - S5
     - Early check of the SDC with the source latency on cfg_clk
     - Setup (+8.2 ps) and hold (+8.4 ps) with the source latency met in both
       modes at every corner in the fourth whole sign-off run.
