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
     - Events cross as levels (counters and sticky flags), and clear commands as
       toggles that the engine turns into one-cycle pulses.
     - Bench run regs and the reset runs in each phase of cfg_clk.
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
