Power recovery: release 1.2
===========================

Release 1.2 gates the clocks of the bank memories, the halo memories and the
pipeline stages that loaded on every edge (the specification, section Clock
gating). On the workload, sign-off's power group read 370.5 mW on the base
layout of the ungated RTL and 255.5 mW on the release layout, and the
standard cells' share fell from 88.5 to 68.4 mW.

Base layout
-----------

The flow now lays out the netlist of the RTL as it stands. Synthesis of the RTL
of release 1.1 gave 121,773 cells and met its own estimate by 2 ps. The
floorplan script still sized the outline from the netlist, which gave 426.600 x
284.472 um for this one, so it now keeps the frozen 426.168 x 284.040 um
rectangle (62.1% of the L). With the unchanged flow the layout reached, in ps
at SS and FF:

=================  =======  =======
Stage              Setup    Hold
=================  =======  =======
Placement          -8.3     -1.0
Clock tree         +4.8     +2.1
Route              +2.3     -1.5
ECO                0.0      +3.4
=================  =======  =======

Global routing had no overflow. ``make signoff THREADS=4 SIGNOFF_JOBS=4`` on a
checkout of commit 3990853 (02:45 to 04:24) ended SIGNOFF FAIL with 27 groups
passed::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.004418 ns (at least 0), drain_tready to
           u_update_crossbar.drain_tdata[103]$_DFFE_PP_/D; 6 of 60785 endpoints miss
   FAIL  rebuilt      1 of 3 items passed
   FAIL  record       16 of 17 items passed
           fail cell_area_um2: 25928, recorded as 25402 (within 508)
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed

Hold was +4.5 ps at FF, the rebuilt Liberty views were those of release 1.1,
and power was 370.46 mW. The base layout was not closed to the released margins
of +8.5 and +8.4 ps, and was not laid out again, because every change of this
release resynthesizes. Its failing path, the port's ready fanned out to the load
enables of 257 drain port flops behind hold buffers, is the same one that limits
the release layout.

The three faults of the earlier failed layout of this RTL (runs/fix_place_count.rst,
first attempt) were checked against these runs:

* The 87 ps synthesis miss on a path from the update crossbar into the row
  buffer did not come back. That netlist came from an intermediate RTL with the
  tile-count change alone, and this synthesis met its estimate. Its cause was
  not found.
* The clock-tree loss came back in the gated layouts, from two causes. The
  lanes' tile-parameter copies ran on the free clock and fed the products
  behind the lane gate (``g_lane[0].fy[3]`` to ``v5[12]`` launched 79 ps after
  its capture), and the bank gates behind the group gate made a second gate
  level and deepened the tree (latency 335 to 359 ps). The copies now run on
  the lane's gate, and the bank gates take the free clock beside the group gate
  (latency 284 to 311 ps in the release layout).
* The overflow came back in four of nine layouts at placement density 0.60 (up
  to 151% near (216.6, 93.5) um in the strip above the bank array, and near
  (70.7, 197.2) um beside the spectrum memories). At 0.57 the release layout
  had none.

Layouts of the gated RTL
------------------------

Each row is a full layout on its own build folder; slack is the flow's figure at
the end of the stage reached (ps, SS setup and FF hold), latency is the clock
tree's range at SS before derates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Clock tree latency
     - Clock tree
     - Route
     - ECO
     - Overflow
   * - g1
     - Bank gates behind the group gate
     - 335 to 359
     - -13.5 / +1.7
     - +2.5 / +4.4
     - +7.4 / +2.7
     - none
   * - g2
     - Refill gate from the port flops; SI timed at the shift period
     - 422 to 448
     - -22.5 / +2.3
     - stopped
     -
     - 148% near (163.0, 80.9)
   * - g4
     - Bank gates on the free clock
     - 310 to 333
     - -3.4 / +1.8
     - -88.5 / -25.8
     - stopped
     - 151% near (216.6, 93.5)
   * - g5
     - Drain port register behind a gate
     - 317 to 343
     - -57.3 / +1.0
     - -100.4 / -0.3
     - stopped
     - 145% near (160.7, 86.6)
   * - g7
     - Lane parameter copies on the lane gate
     - 319 to 350
     - -36.2 / +4.0
     - stopped
     -
     - none
   * - g9
     - Drain port gate taken out
     - 311 to 331
     - -14.8 / +5.6
     - stopped
     -
     - 147% near (70.7, 197.2)
   * - g10
     - As g9, placement density 0.57
     - 284 to 311
     - -18.9 / +10.0
     - -22.3 / -1.4
     - +4.5 / +5.3
     - none

The sign-off power of g1 was 253.23 mW (macros 187.15, clock 16.13, sequential
25.19, combinational 24.76 mW), and its timing passed at +0.8 ps setup and +2.6
ps hold, on refill_tdata ports and on bank drain data. The drain port gate of g5
moved the port's ready onto the gate's enable, whose clock pin sits 173 ps ahead
of the reference register, and lost 36 ps at the clock tree (g7), so it was
taken out again. Runs g3, g6 and g8 were stopped early and are not listed: g3
and g8 timed SI at the func period at density 0.60 (-38.6 and -72.5 ps at the
clock tree), and g6 tried output constraints for the stand-alone reading (see
below).

Release layout
--------------

The release layout is g10: the RTL of commit f2d9866, placement density 0.57,
setup into SI timed at the shift period up to the ECO stage, and a final stage
that repairs on the routed database. The stages up to the ECO stage gave the
same DEF files byte for byte when run again. The final stage took four tries:

.. list-table::
   :header-rows: 1

   * - Final stage
     - Flow setup / hold (ps)
     - Sign-off
   * - No repair (ECO database as is)
     - +4.5 / +5.3
     - setup -16.8 ps at SS on scan_in[5] to the SI of g_lane[1].a2[10], 5 ends;
       slew 83.6 ps on u_tile_ingress.rx_data[44]
   * - SI timed at the func period, repair rounds
     - +1.0 / +5.2
     - setup +2.8 ps (tile_tdata[21] to rx_data[21]), hold +3.4 ps (a scan
       shift path between bank drain registers); slew still 83.6 ps on
       rx_data[44] and 81.1 ps on the buffer before it (electrical FAIL)
   * - As above, with every net repaired at a 25% slew margin first
     - -112.1 / +4.8
     - not run: the repair rebuilt the drain_tready tree
   * - As above, with only the drivers of data pins over 60 ps and clock pins
       over the clock limit upsized (791 drivers) first
     - +8.6 / +5.5
     - setup +1.4 ps (tile_tdata[21] to rx_data[21]), hold +4.8 ps at FF; the
       same two slew misses (electrical FAIL), and the own skew check 65.7 ps at
       SS, 60.4 at TT and 57.2 at FF against 60 (max at
       ``g_bank[6].drain_data[63]``, behind its drain gate)

A fifth try, which buffered every wire over 80 um before the upsizing (2,462
buffers in 1,956 nets), still had 1,325 router markers after 13 minutes of
detailed routing and was stopped; the release keeps the fourth.

The sign-off groups of the second row ran with ``--record`` (bench, size,
placement, routing, power, slack, exceptions, constrained, goals, electrical,
clocks) and renewed runs/signoff.csv; every figure of the last row lies within
its tolerance of those.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` ran on a clean clone of commit e945173 from an empty build
folder, from 06:08. Synthesis, the layout and the GDS took 15 minutes, and the
final DEF equals the development build's byte for byte. The hand-off views
followed, then the sign-off run::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_tile_ingress.rx_data[44]$_DFF_P_/D
           0.0836 ns (at most 0.08), load_slew1537/A 0.08109 ns (at most 0.08)
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 250 of the die's 1247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL tigress_ste (not signed off): 29 passed; failed: electrical;
   not applicable: frozen, antenna, levels, faults

Setup was +1.4 ps at SS (tile_tdata[21] to rx_data[21]) and hold +4.8 ps at FF
(a bank's acc_read to crossbar stage 2). Power was 255.5 mW from the instance
powers (114.03 mW of Liberty power, 68.38 of it in standard cells, plus the
configured 141.5 mW of the memories), with IR drop 1.05% on VDD and 0.97% on
VSS. Mutants were caught at 90% and 85%, with the six survivors of the
specification's table. The sign-off run took 57 minutes, the whole command 82.
Because the sign-off failed, make stopped before the own checks, which then ran
on the same build folder by ``make -k checks equiv``:

=====================  ==========================================  =======
Check                  Result                                      Verdict
=====================  ==========================================  =======
Long-life set-up       2 SDC files carry the derived figures       PASS
Reset X check          four-state reset                            PASS
SLVT share             17.0% of 204,379 standard cells             PASS
Trunk on M5 to M7      91.1% of 6,354.8 um, 95% required           FAIL
Skew, all sinks        65.7 ps SS, 60.4 ps TT, 57.2 ps FF          FAIL
Scan flush             32 chains, 28,310 flops                     PASS
Own equivalence        EQUIVALENT                                  PASS
=====================  ==========================================  =======

The latest sink is ``g_bank[6].drain_data[63]`` (371.3 ps late at SS) behind
its drain gate, and the earliest a row-buffer register (305.6 ps). With 186
gates hanging from the root, the trunk grew from 4,218 to 6,355 um and more of
it lies below M5. Neither was fixed in this release.

The power table of this layout is runs/power_release_table.rst at commit 171f8e4.


Bench and mutants
-----------------

The released bench passes unchanged on every form of the gated RTL (12 runs in
the Verilator build, 49 to 61 s in all, and gaps, refill_slow, corner and the
reset runs in the four-state simulator). ``bench_tile_cycles`` stays 1,117,707
(558,854 normalized to eight lanes). A run of the bench, coverage and mutant
groups on the RTL of commit bf92873 (the drain port gate still in; it came out
in f2d9866) passed: 90% of the first draw and 85% of the control draw caught,
with one new survivor, a memory-gate enable term stuck at 1, which changes only
power (the specification, section Mutants). The unit bench of the banks adds
a bank-alone bench of the refill granted two cycles after a lane update and of
every gate's edges, and ``make unit-banks-bad`` sees nine broken enables fail.

Outputs under the stand-alone reading
-------------------------------------

A register of the SoC shares none of the block's tree, so the SoC times each
output against the clock port and loses the credit that the mean-arrival
reading gives for the shared tree (65 to 71 ps of setup and 36 to 43 ps of hold
on release 1.1). Run g6 timed every output in the flow with 75 ps more setup and
45 ps more hold behind the built tree. At the clock tree ``pos_data[63]`` missed
by 78.5 ps and 9,090 ps in all, so the attempt was stopped and the constraint
taken out. The outputs are closed under the mode's reading only, and the
integration notes give the stand-alone figures.

Slew on long wires
------------------

The two slew misses of the first release run sit on the parallel wires of
``tile_tdata[44]`` (net1492, from ``load_slew1492`` to ``rx_data[44]``) and of
the buffer chain beside it (net1536). Sign-off's parasitics of that layout hold
net1492 as seven resistors, one of them 1,175.7 ohms for the long straight run,
with 21.1 fF of coupling to net1536 and its neighbour at the run's far end; the
flow's extraction of the same database (read again on its own, with and without
the via resistances that sign-off sets, which changed nothing) cuts the run into
24 pieces of 49 ohms with the capacitance spread along it. A distributed line
gives the load a faster edge than one resistor with the capacitance behind it.

``scripts/lump_spef.py`` writes that lumped reading from the flow's SPEF: each
run of pieces of 45 ohms or more becomes one resistor, and the capacitance along
it, coupling included, moves to its far end. On the first release layout the
timer read, at SS:

=================================  ==================  ==================
Pin                                Sign-off            Lumped reading
=================================  ==================  ==================
``rx_data[44]`` D                  83.61 ps            84.53 ps
``load_slew1537`` A                81.11 ps            81.98 ps
data pins over 80 ps               2                   2 (the same)
data pins over 70 ps               6                   49
=================================  ==================  ==================

The flow's timer on sign-off's own SPEF gave 83.61 and 81.11 ps, sign-off's
figures, so the difference lies in the wires and not in the timers. The final stage now reads its
extracted wires that way twice: before the upsizing it puts one repeater
(``BUFx6f_ASAP7_75t_L``, halfway from the driver to the farthest pin over the
aim) on each net with a data pin over 72 ps, and after the repair rounds it does
so again and runs one more round that routes them; at the end it stops if any
data pin is over 80 ps. ``make lump-spef-selftest`` runs the reading on a small
case and sees a cut file, an unparsed resistor and a stray coupling line fail.

Final-stage trials on the ECO database of the release layout (each a run of the
final stage alone, from the same eco.odb; flow slack on extracted wires at SS
setup and FF hold, skew from the flow's timer at SS unless noted):

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow setup / hold (ps)
     - Result
   * - f1: repeaters, then early clock buffers made one threshold voltage
       slower (SLVT to LVT to RVT, 8 buffers over 3 rounds, skew 61.9 to
       48.2 ps), then the repair rounds
     - -23.5 / +3.7
     - every repair round undone; the stage then stopped on 22 data pins over
       80 ps in the lumped reading, since the rounds had moved wires. The
       early branches were early for the setup of the paths that leave them.
   * - f2: the same slower buffers at the start of the ECO stage (skew 61.2 to
       47.5 ps), then the ECO and final stages with repeaters
     - +0.6 / +4.7
     - the ECO stage ended at +9.8 / +5.1, the final stage lost it again and
       stopped on 1 data pin over 80 ps
   * - f1b: repeaters before the upsizing (4) and after the rounds (3), no
       change to the clock
     - +7.6 / +5.1
     - 0 data pins over 80 ps in the lumped reading. ``signoff run --only
       electrical,slack,clocks`` on it: slack PASS (setup +1.5 ps, hold
       +4.1 ps), clocks PASS, electrical failed only on the pending slew row,
       under which nothing failed any more. This is the final stage of the
       flow from commit a85f5b7 on; a clean rebuild of commit d1ed44e gave
       the same final DEF, byte for byte.
   * - f3: as f1b, with buffers made slower after the rounds only where the
       registers below keep 10 ps of setup from them and of hold into them,
       and two routed rounds after
     - +3.8 / +4.9
     - flow skew 70.9 to 66.5 ps; the guard kept most early branches
   * - f4: as f1b, with the late net derate raised from 1.05 to 1.15 on data
       nets during the repair rounds, so that long wires look as slow as in
       the lumped reading
     - +3.6 / +5.1
     - no gain: the rounds reached +7.0 under the raised derate, and the last
       round lost it
   * - f5: as f3 in both directions: late gated branches' clock gates one
       threshold voltage faster (RVT to LVT) and early buffers slower, with
       guards of 10 ps on setup and 3 ps on hold; 24 cells changed over three
       rounds (run at 4 threads, the others at 8)
     - +3.8 / +5.3
     - own skew check on its final DEF and SPEF: 60.0 ps at SS (FAIL, by a
       fraction), 56.3 at TT and 56.7 at FF (PASS). The latest sink is
       ``g_bank[6].drain_data[50]`` behind its drain gate, whose faster gate
       the 10 ps setup guard kept out (6.9 ps into its registers).

A layout with the clock tree's skew limit at 40 ps in place of 50 (g11) built
the same tree, byte for byte up to the routed database, and was stopped.

The trial f5 ran ``scripts/clock_trim.tcl`` from the final stage, with these
lines after the first ``pnr_repair_routed`` call and with the later round's
condition widened to ``[llength $long_pins] || $trimmed``::

   source [file join $repo_dir scripts clock_trim.tcl]
   set trimmed [clock_trim core_clk 50.0 12.0 3 10.0 3.0]

It is not in the flow: it costs about 4 ps of flow setup slack, which sign-off
(about 6 ps below the flow on the tile input paths) would not leave.

Where the skew comes from: at the clock tree stage the tree builder reported
27.0 ps with 21.9 ps more expected from routing; on the routed and extracted
database the derated arrivals at SS spread over 61.2 ps (305.6 to 366.8 ps),
and the repair rounds of the ECO and final stages, which may move clocks to
mend setup, took the latest sink to 371 to 377 ps. The earliest sinks are the
row buffer's and the position solver's; the latest are behind four gates of
banks 5, 6 and 12 (drain, write-back, arbitration and accumulate).

Where the trunk's low wiring comes from: of 566 um below M5 on the 431 trunk
nets of the first release layout, 254 um are on the nets from the last trunk
buffers to the 186 clock gates (short nets whose pin access runs on M2 to M4),
and 75 um on one net, ``clknet_5_2__f_core_clk``, that the detailed router laid
as a staircase of M4 and M5 pieces over the bank array.

Views and the second release run
--------------------------------

A release run of commit d1ed44e on a clean clone rebuilt the layout (final DEF
equal to f1b's) and the hand-off views; ``signoff run --only rebuilt`` on that
build then failed on both Liberty views, whose table templates differ from the
committed ones of the earlier layout, while the LEF abstract stayed equal. The
run was stopped, and commit 35a5598 carries the views of this layout. The
whole release run of that commit was started and stopped unfinished at the end
of the working session, so no sign-off verdict of the layout with the
repeaters exists beyond the three groups of trial f1b above.

Second release run
------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit 0d5ed8b with an empty build
folder (15:47 to 17:19) rebuilt the layout (final DEF equal to trial f1b's) and
the views, and its sign-off run ended SIGNOFF PASS: 30 groups passed, frozen,
antenna, levels and faults not applicable. Setup +1.467 ps at SS (tile_tdata
into ``u_tile_ingress.rx_data``), hold +4.138 ps at FF (bank arbitration words
into the crossbar's stage 2), power 255.58 mW, clock slew 37.53 ps (the
registers' clock pins at TT). The own checks then failed on the trunk (91.1% on
M5 to M7), and make stopped there, so skew, scan flush and equivalence were not
run in it; the sign-off target now runs every own check and fails at the end.
The own skew check on that build's final DEF and SPEF read 71.4 ps at SS,
against 61.9 ps on its ECO database: the final stage had upsized three tree
buffers whose input pins were over the 50 ps clock limit, and the subtree of
bank 6's drain gate came out 9.5 ps later.

The specification bounds the transition on clock nets at 50 ps. Sign-off's
clock slew item reads the registers' clock pins only, at TT, and its slew
report holds the tree's buffer inputs to the 80 ps data limit; on this layout
both it and the flow's timer read 74.4 ps at ``clkbuf_leaf_4__032369_/A``. The
skew check now also reads the worst transition at every load pin of every clock
net (30,610 pins) at its corner: 74.4 ps at SS on this layout, 10 pins over.

Clock nets into the gates
-------------------------

The router keeps a clock net on M5 to M7 only while it reaches no clock pin of
a register, and a clock gate's clock pin is one, so the nets into the 186 gates
may take every signal layer. The trunk rule (double width and spacing on M5 to
M7) takes three tracks there and one on M2 to M4, and the global routes of
those nets went low: on the release tree their guides had 1,246 um on M2 to M4,
against 462 um with the rule taken off. The same rule also lay on the upper
nets of the gated trees (clock_trunk_rule walked through the gates), where its
wide wires crowded M6 in the strip over the bank array and some were laid on M3
and M4; the resistance there slowed the gated branches and gave the slow
buffer inputs above.

Trials of the routing stage alone, each from the clock-tree database of the
release layout (route stage at 3 threads; a run at 8 threads gave the same DEF),
own checks on the routed DEF and SPEF at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - Trunk on M5 to M7
     - Skew at SS
     - Setup / hold after detailed route
   * - base
     - on all 886 nets of the rule
     - 90.7%
     - 61.2 ps
     - -22.3 / -1.4 ps
   * - nondr
     - off all 886
     - 94.7%
     - 61.0 ps
     - -21.9 / +6.7 ps
   * - icgnondr
     - off the 178 nets into the gates
     - 93.1%
     - 56.4 ps
     - +11.6 / +0.9 ps
   * - icg_ndr4
     - off the nets into the gates, and on M4 to M7 on the rest
     - 92.8%
     - 56.9 ps
     - +10.3 / 0.0 ps

Layouts from the clock-tree stage through the final stage (flow slack on
extracted wires, setup at SS and hold at FF; own skew and clock-net slew checks
on the final DEF and SPEF):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow setup / hold
     - Skew SS / TT / FF
     - Clock-net slew at SS
     - Trunk
   * - E1
     - icgnondr, ECO hold margin 8 ps
     - +2.7 / +8.0 ps
     - 58.2 / 51.4 / 47.4 ps
     - 58.8 ps, 2 pins over
     - 93.1%
   * - E2a
     - icgnondr, clock drivers up to BUFx24, hold margin 5 ps
     - +2.6 / +5.2 ps
     - 56.8 / 49.5 / 46.0 ps
     - 49.2 ps
     - 93.0%
   * - E2b
     - as E2a, hold margin 6.5 ps
     - +2.5 / +6.8 ps
     - 57.7 / 51.3 / 47.7 ps
     - 55.0 ps, 2 pins over
     - 93.1%
   * - E3
     - the rule only on the trunk nets that feed buffers alone (130 nets),
       hold margin 6.5 ps
     - +8.3 / +7.5 ps
     - 58.1 / 49.4 / 44.3 ps
     - 51.1 ps, 1 pin over
     - 94.4%
   * - E4
     - E3, and three times the spacing on M3 and M4 for the nets into the gates
     - stopped: 768 router markers after the final stage's repair
     - 
     - 
     - 95.1% at route
   * - E5
     - E3, and clock drivers sized on to a 46 ps aim, two sizes more at most
     - +8.4 / +7.0 ps
     - 58.3 / 49.6 / 45.8 ps
     - 49.0 ps
     - 94.4%
   * - E6
     - E5, and twice the spacing on M3 and M4 for the nets into the gates
     - +5.1 / +7.0 ps
     - 57.5 / 49.1 / 46.0 ps
     - 53.0 ps, 1 pin over
     - 95.2%
   * - E7
     - E6, and a clock buffer halfway on the two nets still over the aim
     - +4.9 / +7.0 ps
     - 75.0 / 63.2 / 57.1 ps
     - 51.7 ps, 1 pin over
     - 95.2%

``signoff run --only slack,clocks,electrical`` passed on E2a (setup +4.7 ps on
``scan_in[11]`` into its chain's first flop, hold +1.8 ps on bank 22's
accumulate words into the crossbar's stage 2) and on E6 (setup +4.8 ps on
``scan_in[2]``, hold +4.1 ps on the same kind of path). Sign-off read hold on
these bank-to-crossbar paths 3 to 3.4 ps below the flow.

E6 is the flow from commit 0ed06ec on. The buffer that E7 put on the gated
tree of ``032377`` delayed its registers by 17 ps, the latest of the block, and
was not kept. The one clock pin over 50 ps in E6,
``clkbuf_leaf_3__032353_/A``, lies 84 um west of its BUFx24 on M6; 27 ps of its
53.0 ps leave the driver. The scan inputs' paths into their chains' first
flops, which run through five or six hold buffers, bind setup at sign-off;
whether a larger ECO hold margin would take setup from them was not tried on
the E3 to E6 flow (E1 and E2a, at 8 and 5 ps, ended within 0.1 ps of each
other there).

Third release run
-----------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit 5c70529 with an empty build
folder (18:58 to 20:33) rebuilt synthesis, the layout (final DEF equal to trial
E6's, md5 e9cc2bf6) and the views. Its sign-off run ended SIGNOFF PASS: 30
groups passed, frozen, antenna, levels and faults not applicable, with the
rebuilt views equal to the committed ones. Figures of that run:

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Setup at SS                            +4.787 ps (``scan_in[2]`` into its chain's first flop)
Hold at FF                             +4.057 ps (bank accumulate words into the crossbar's stage 2)
Power in the workload                  255.72 mW, of which 68.58 mW standard cells
Clock, sequential, combinational       17.86, 24.97, 25.75 mW
Sign-off clock skew, clock slew        55.7 ps, 37.1 ps (registers' clock pins at TT)
Static IR drop                         1.02% on VDD (7.15 mV), 1.08% on VSS (7.54 mV)
DRC, router violations                 0, 0
Mutants                                90% all, 85% control
=====================================  ===========================================

The own checks of the same build: long-life set-up PASS, four-state reset PASS,
SLVT 16.3% PASS, trunk 95.2% of 6,329.0 um on M5 to M7 PASS, scan flush PASS
(32 chains, 28,310 flops), equivalence of the routed netlist EQUIVALENT. The
skew check passed on skew at every corner (57.5 ps at SS, 49.1 at TT, 46.0 at
FF) and failed on one clock pin at SS: ``clkbuf_leaf_3__032353_/A`` at 53.0 ps
against 50 ps (48.7 ps at TT, 47.0 at FF). The power table of this run is
runs/power_release_table.rst at commit e6ccec8.

Margins, outputs and the last clock pin
---------------------------------------

Release 1.2 left setup and hold at sign-off at +4.8 and +4.1 ps against the +5
ps aimed at, one clock pin at 53.0 ps against the 50 ps on clock nets, and the
outputs unmeasured under the stand-alone reading. A probe of its final layout
with the credit for the shared clock path switched off (which is what the
stand-alone constraints take away) read the outputs at +1.1 ps of setup at SS
and -6.3 ps of hold at FF (``axil_rdata[30]``, 7 outputs short); the new own
check, ``make check-outputs``, read the same build at +1.8 ps and -7.5 ps with
the hand-off's own parasitics. The scan inputs' paths into their chains' first
flops, which bind setup, each held five or six hold buffers, with +32 ps of hold
to spare at FF on ``scan_in[2]``; the timing repair adds and sizes cells but
never takes a hold buffer out.

Trials, each started from a database of the release 1.2 build (route stage from
its clock-tree database for E8; ECO and final stages from its routed database
for E9, E10 and E14; the final stage alone from its ECO database for E11 to E13,
and from E14's for E15 to E23). Flow figures are the final stage's, on
extracted wires; own checks on the final DEF and SPEF. From E10 on, the final
stage's false path on the register ends stayed in force after its round on the
outputs, so these flow figures time outputs and scan inputs alone
(runs/mends_release13.rst, section The final stage's false path); the sign-off
figures time every endpoint.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow setup / hold
     - Own checks at SS
     - Result
   * - E8
     - trunk rule on the 45 gated-tree nets with a load 60 um or more from the
       driver; ECO hold margin 9 ps
     - stopped
     - trunk 93.7%, skew 65.6 ps, clock-net slew 69.1 ps at 5 pins
     - the wide nets took M5 to M7 from others (a trunk net ran 52 um on M2 to
       M4); 2,052 hold buffers of the last round left 62 pins over 80 ps under
       the lumped reading
   * - E9
     - extraction that prices every net exactly; a round on the outputs under
       the stand-alone reading; hold buffers traded back
     - stopped
     -
     - 5,196 router markers: the repeaters of the last long-wire pass stayed
       unrouted when that repair call undid its round
   * - E10
     - ECO hold margin 8 ps; hold buffers traded back
     - +12.2 / +8.1 ps
     - skew 56.1 ps, one clock pin at 51.8 ps
     - sign-off (slack, clocks, electrical) passed: setup +12.9 ps, hold +5.1 ps
   * - E11
     - E9's final stage on the ECO database of release 1.2 (margin 6.5 ps)
     - +13.4 / +7.0 ps
     -
     - sign-off slack: setup +9.9 ps, hold +4.1 ps; exact extraction read hold
       as the default one did
   * - E12
     - E11, and clock drivers moved to the middle of their loads
     - stopped
     -
     - 1,488 router markers: the last repair call found nothing to mend and
       routed nothing
   * - E13
     - edits routed at once in a window of incremental global routing; two
       BUFx24 moved to the middle of their loads
     - +12.5 / +7.0 ps
     - skew 80.8 ps, clock-net slew 58.6 ps at 4 pins
     - the BUFx24 moved 29 um from the clock gate that feeds it slowed bank 7's
       tree
   * - E14
     - margin 8 ps, edits routed at once, the outputs' round (with slew repair)
       ahead of the main rounds, only buffer-fed drivers moved (none was)
     - +13.6 / +8.4 ps
     - skew 56.1 ps, clock pin 50.0 ps (over)
     - sign-off slack FAILED, -27.7 ps on ``u_phase_correlator.word1[87]``:
       slew repair in the outputs' rounds strung three BUFx2 on a long net,
       which sign-off read 41 ps slower than the flow
   * - E15
     - E14, with the drivers of pins over 46 ps moved
     - +12.9 / +8.4 ps
     - skew 62.7 ps, clock pin 58.2 ps
     - the moved net was routed again with 14 um on M4
   * - E16
     - E14, with the trunk rule on the two slow nets instead
     - not judged
     -
     - both nets were routed again on M2 to M4 (136 um and 103 um there)
   * - E17
     - E14; a clock pin whose driver is a BUFx24 grows the driver's feeder
       (two passes)
     - +13.2 / +8.5 ps
     - skew 56.4 ps, clock pin 50.0 ps (within)
     -
   * - E18
     - E17 with four passes
     - +14.8 / +8.4 ps
     - skew 56.2 ps, clock pin 49.8 ps
     -
   * - E19
     - E18; the outputs' round mends timing alone
     - +12.5 / +8.3 ps
     - skew 56.6 ps, clock pin 50.0 ps (over); trunk 95.2%
     - sign-off slack passed: setup +13.6 ps, hold +5.4 ps; probe: the main
       rounds' hold repair left ``scan_out[8]`` 5.0 ps short of setup under the
       stand-alone reading
   * - E20 to E22
     - the outputs' round after the main rounds; clock buffers moved up to
       12 um towards their drivers
     - E20 stopped on an output port in the long-wire pass
     - E21 skew 67.5 ps; E22 (leaf buffers only) clock pin 61.7 ps
     - a clock net routed again in the final stage went low each time
   * - E23
     - E19 with the outputs' round after the main rounds and long-wire
       repeaters before output ports
     - +11.5 / +8.5 ps
     - skew 56.2 ps, clock pin 50.5 ps (over); trunk 95.2%
     - probe: outputs at +7.7 ps of setup at SS and +14.8 ps of hold at FF
       under the stand-alone reading

E23 is the flow from commit dd86413 on. Every edit of a clock net's route in the
final stage (a moved driver, a moved load, a wider rule) was routed partly on
M2 to M4 and ended slower than the net it replaced, so the one pin of gate
032353's tree stays at the mercy of its 84 um single-width M6 wire: 49.8 to
50.5 ps at SS over E17 to E23, against 53.0 ps on release 1.2.

``signoff run --only slack,electrical`` on E23 passed both: setup +8.1 ps at SS
(``drain_tready`` into ``drain_tdata[56]``), hold +5.5 ps at FF (bank 12's
``acc_forward[0]`` into bank 0's ``drain_data[43]`` SI). ``make gds`` and ``make
handoff`` on a clean clone of dd86413 rebuilt E23's final DEF byte for byte (md5
8be59fd5), and ``make check-outputs`` on that build passed: worst output setup
+9.5 ps at SS (``drain_tdata[201]``), worst output hold +13.6 ps at FF
(``axil_rdata[30]``), where the build of 5c70529 read +1.8 and -7.5 ps with 7
outputs short.

Fourth release run
------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit 0af29af with an empty build
folder (23:50 to 01:20, 90 minutes) rebuilt synthesis, the layout (final DEF
equal to trial E23's, md5 8be59fd5) and the views. Its sign-off run ended
SIGNOFF PASS: 29 groups passed, with lock, frozen, antenna, levels and faults not
applicable, and the rebuilt views equal to the committed ones. The lock group
had nothing to compare because that clone lay out of reach of the locked
copies; ``signoff run --only lock`` on a checkout of 0af29af beside them passed
3 of 3 items. Figures of that run:

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Setup at SS                            +8.083 ps (``drain_tready`` into ``drain_tdata[56]``)
Hold at FF                             +5.472 ps (bank 12's ``acc_forward[0]`` into bank 0's ``drain_data[43]`` SI)
Power in the workload                  255.83 mW, of which 68.69 mW standard cells
Clock, sequential, combinational       17.86, 24.97, 25.86 mW
Sign-off clock skew, clock slew        54.2 ps, 35.3 ps (registers' clock pins at TT)
Static IR drop                         0.95% on VDD (6.65 mV), 1.08% on VSS (7.57 mV)
DRC, router violations                 0, 0
Mutants                                90% all, 85% control
=====================================  ===========================================

The flow's own final report of the same layout read setup +11.5 ps and hold
+8.5 ps. The own checks of the same build: long-life set-up PASS, four-state
reset PASS, SLVT 16.2% of 207,245 cells PASS, trunk 95.2% of 6,331.3 um on M5 to
M7 PASS, scan flush PASS (32 chains, 28,310 flops), equivalence of the routed
netlist EQUIVALENT, outputs under the stand-alone SDCs PASS (worst setup +9.5 ps
at SS on ``drain_tdata[201]``, worst hold +13.6 ps at FF on ``axil_rdata[30]``).
The skew check passed on skew at every corner (56.2 ps at SS, 49.0 at TT, 45.9
at FF) and failed on one clock pin at SS: ``clkbuf_leaf_3__032353_/A`` at
50.5 ps against 50 ps (46.4 ps at TT, 44.7 at FF). ``make signoff`` therefore
ended with a failure after every check had run. The power table of this run is
runs/power_release_table.rst at commit 666ad99; the clock report of the final layout
(``make clock-report CLOCK_STAGE=final``) gives the insertion delays in the
integration notes.

Clock pins, scan order and placement repairs
--------------------------------------------

Release 1.2 at commit 0af29af left one clock pin at 50.5 ps at SS against the
50 ps on clock nets, the trunk at 95.2% against the 97% aimed at, and the
placement repairs and the scan order (steps 3c and 3d) untouched. Trials E24 to
E32 started from the placement database of that release build; E28, E29 and E32
from the clock-tree database of E27 (E32 from E29's). Flow figures are the final
stage's; own checks on the final DEF and SPEF at SS unless named.

Each of the slow clock pins lay on a gated tree (below a clock gate, where the
nets run on single-width wires) at the far end of a net whose load the tree
builder had left 75 to 90 um from its driver. On the release build the net of
gate 032353's buffer ``clkbuf_3_1__f__032353_`` (BUFx24 after the final stage's
upsizing) ran 84 um to the leaf buffer ``clkbuf_leaf_3__032353_`` (50.5 ps) and
16 and 31 um to its other two loads (30 ps); gate 032377's BUFx24 reached 49.4
ps at 88 um. Twelve more gated-tree loads lay 72 to 80 um out, at 24 to 49 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow setup / hold
     - Own checks at SS
     - Result
   * - E24
     - a buffer halfway to each gated-tree load over 70 um (19 nets)
     - +11.2 / +8.4 ps
     - clock pins 47.6 ps worst; skew 81.1 ps; trunk 95.1%
     - the far branches, already the latest, gained 25 ps: bank 0's
       ``drain_data[53]`` at 385.2 ps late against 359.8 ps on the release
   * - E25
     - gated-tree buffers over 70 um moved to 60 um from their drivers (22
       buffers, some in cascade)
     - +7.4 / +8.6 ps
     - clock pins 46.4 ps; skew 62.0 ps; trunk 95.3%
     - a BUFx4 moved 15 um drove its 17 registers 4 ps later
       (``clkbuf_2_0__f__032361_``, bank 5's drain stage, the latest sinks)
   * - E26
     - over 80 um, towards 62 um, no farther than keeps the buffer's own loads
       within 80 um, grown to BUFx8 (7 buffers)
     - +10.1 / +8.1 ps
     - clock pins 46.8 ps; skew 56.8 ps; trunk 95.0% (below)
     -
   * - E27
     - E26 with the scan chains reordered after the tree by leaf net
     - +12.3 / +10.4 ps
     - clock pin 50.8 ps on bank 2's ``drain_data[55]``; skew 57.4 ps;
       trunk 95.1%
     - the routing stage's setup repair had placed ten drain-data registers of
       banks 2, 10, 12 and 14 afresh, 48 to 94 um from their leaf buffers
   * - E28
     - E27's tree; the routing stage's setup repair moves no cells
     - route stage +1.8 ps
     -
     - the registers moved all the same (16 cells over 5 um)
   * - E29
     - E27's tree; the routing stage's setup repair rebuilds no cones of
       logic
     - +12.1 / +9.6 ps
     - clock pins 45.4 ps; skew 58.7 ps (50.0 TT, 45.0 FF); trunk 94.96%
       (below); SLVT 16.8%; scan flush PASS
     - no register moved; sign-off slack +10.958 / +5.683 ps, electrical
       passed; its netlist is not equivalent to the RTL (below)
   * - E30
     - E29 with the loads of every trunk net under 10 um moved beside their
       driver (507 buffers)
     - +13.7 / +10.3 ps
     - trunk 93.4% of 5,765 um
     - the short nets kept their pin access off M5 to M7 and lost their
       runs on it
   * - E31
     - E29 with the trunk rule's spacing doubled on M3 and M4 too
     - +16.2 / +11.1 ps
     - skew 56.5 ps; trunk 94.8% (74.7 um on M4)
     -
   * - E32
     - E29's tree with the trunk rule off the 92 trunk nets that span under
       15 um
     - +8.8 / +9.0 ps
     - skew 59.4 ps; trunk 94.9%
     -
   * - E33
     - E29 with the scan order's fix at the scan_out ports (below)
     - +4.2 / +10.0 ps
     - clock pins 45.7 ps; skew 58.9 ps (50.4 TT, 45.2 FF); trunk 95.1%;
       SLVT 17.2% of 195,683; scan flush PASS
     - equivalence of the ECO and final netlists EQUIVALENT

Between E27 and E28 four runs of the routing stage's setup repair alone, on
E27's clock-tree database, found what moved the registers: with the repair's
cell moves off, with its placing again off, and with copied registers off,
``g_bank[10]``'s ``drain_data[59]`` still went from (210.4, 27.3) to
(161.7, 72.4) um; with its rebuilt cones off it stayed, at +2.0 ps against +2.2
ps. The repair places the cells of a rebuilt cone anew, registers included.

Scan order. The chains are stitched on the placement, by location, before there
is a clock tree. Trial E27 takes each chain's flops as placed and orders them
by leaf net (the groups in the order in which the chain first meets them, the
flops of a group in their placed order), wires each SI to its new
predecessor's QN, and takes away the 2,138 buffers and inverters that then
drive nothing. Wedges, ports and lengths stay. Leaf changes along the chains
went from 14,593 to 2,603; the clock-tree stage's hold repair found 3,604
failing ends and added 6,775 buffers, against 9,665 and 14,137 in E26; the
final layout of E29 holds 12,439 cells named as hold buffers against 28,096 on
release 1.2 (by kind, the cell account counts 25,381 on release 1.2),
and 193,769 standard cells against 207,245.

Trunk. Of the 318.2 um off M5 to M7 on E29 (6,313.8 um of trunk, 431 nets),
236.0 um lie in the 311 trunk nets under 10 um, which run 679.2 um in all: 233
of them have a single load, 142 a clock gate and 91 a buffer, in a neighbouring
row, and their wiring is the pin access of two cells. The 100 buffer-fed nets of
10 um or more hold 62.9 um off in 4,433 um, 0.63 um a net, again at their pins.
Over E25 to E32 the length off ranged from 300.6 to 318.2 um at some 6,330 um,
95.3% to 94.8%, with the same trunk before routing: the share sits on the
requirement's 95% and moves with the routes of the rest. The 97% aimed at would
need 190 um off or less, under what the short nets alone hold; it needs a tree
with fewer trunk pins, which was not tried. Moving loads beside their drivers
(E30) and pricing M3 and M4 up (E31, E32) lowered the share.

Placement repairs (step 3c), probed on the floorplan database of release 1.2
with the placement stage's own settings:

* P1, global placement and port buffers: 12,109 nets have a driver transition
  over 80 ps at SS. 9,456 of them (78%) are driven by a x1 cell (2,912 scan
  flops' QN, 3,449 inverters, 1,781 OAI22, 1,131 NAND2), at a median fanout of 2
  and half-perimeter of 29 um; a x1 cell at SS with the aging derate does not
  drive 30 um within 80 ps. ``scan_en`` reaches its 28,310 loads unbuffered.
* P2, after the design repair: 5,755 failing ends, WNS -678.8 ps, TNS -652 ns;
  by unit the row buffer 2,218 (worst -216.4 ps), the lanes 1,934 (-500.6), the
  crossbar 401 (-678.8), the correlator 557 (-432.6), the banks 241 (-176.7),
  tile ingress 227 (-237.6). Each of the 401 worst paths holds five or more of
  the design repair's load-slew buffers (median 10, 616 ps), all RVT BUFx2 to
  BUFx5 at 55 to 73 ps each, strung in series along a wide enable: the worst,
  ``drain_tready`` into the load enables of the 256 ``drain_tdata`` registers,
  passes eleven of them, 660 ps.
* P3, the design repair with a gain-based fanout option: the tool marks the
  option as without effect; -676.7 ps, 22,442 buffers.
* P4, the design repair with RVT buffers barred: WNS -472.8 ps, TNS -293 ns,
  3,621 failing ends.
* P5, the whole placement stage with only LVT buffers in the design repair:
  4,471 failing ends at setup repair (6,407 on the release), but setup repair
  still inserted 40,547 buffers and removed 6,963 (39,568 and 7,398), and the
  area stayed at 68,432 um2 (68,433). Not adopted.

The repair buffers come from setup repair of wire-bound paths, after the design
repair, and the design repair's slew chains are only their start. Fanout trees
for the wide enables in the RTL or in synthesis, which would address the cause,
were not made in this release.

A release run of E29's flow, and the scan order's fault
-------------------------------------------------------

E29's flow was committed (742ec26), its views rebuilt on a clean clone (2e0717d;
final DEF md5 cca418bf, equal to E29's; LEF unchanged), and ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8 HANDOFF_THREADS=8`` started on a
clean clone of 2e0717d with an empty build folder. Its sign-off run FAILED on
equivalence: with ``scan_en`` at 0, 132 of 28,346 registers' next states (lane
0's ``a1``, ``a2``, ``ba2`` among them) and the output ``axil_rdata[30]``
differed from the synthesized netlist; power and ir could not run, since the
workload on the final netlist hung (watchdog at cycle 1,600,001). Slack,
electrical, lvs, macros and the groups before them had passed. The run was
stopped there, and a dry run of the CI's test command on the same commit failed
on the equivalence of the ECO netlist (INCONCLUSIVE, no relation found between
the registers). The own checks run on E29 (skew, trunk, SLVT and scan flush)
cannot see such a fault, and its equivalence had not been run: only equivalence
sees it.

The reorder had moved the input of the cell on the old last flop's QN net that
led to the scan_out port. That cell can be a repair buffer that also drives
logic, and the logic then came along to the new last flop. Since commit 61f75c2
the port is fed again through the sink that serves it alone: the port itself,
or the head of the chain of buffers and inverters that drives nothing but the
port. Trial E33 is E29 with that fix; the project's equivalence check (``make
equiv-layout``) found its ECO and its final netlists EQUIVALENT, and its scan
flush passed. It holds 11,794 hold buffers and 195,683 standard cells (25,381
and 207,245 on release 1.2, runs/cell_account.rst). ``signoff run --only slack,electrical`` on it
passed both: setup +8.002 ps, hold +6.575 ps. ``make gds`` and ``make handoff``
on a clean clone of 61f75c2 rebuilt its final DEF byte for byte (md5 b0829eac),
and the views of commit 45ce2d8 are that build's.

Whole sign-off run of the newer layout
--------------------------------------

``signoff run signoff/tigress_ste.toml --release -j 8`` on the clean build of
commit 45ce2d8 (the build of the views; final DEF md5 b0829eac), 06:21 to 07:18,
followed by the own checks (``make -k signoff-run checks equiv check-outputs``):
28 groups passed, lock, frozen, antenna, levels and faults were not applicable,
and the record FAILED on one figure, the cell area, 25,998 um2 against the
26,830 um2 recorded for release 1.2's layout (within 537 allowed). Figures of the
run: setup +8.002 ps, hold +6.575 ps, power 254.47 mW of which 67.38 mW in
standard cells (255.83 and 68.69 on release 1.2). ``signoff
run --only placement --record`` on the same build renewed the cell area in
runs/signoff.csv (commit 90ca00b). The own checks of that build passed on the
long-life set-up, the four-state reset, SLVT, the trunk (95.1%), skew (58.9 ps
at SS, 50.4 at TT, 45.2 at FF, clock pins 45.7 ps worst), scan flush,
equivalence and the outputs under the stand-alone SDCs (worst setup +11.7 ps at
SS on ``drain_tdata[241]``, worst hold +10.4 ps at FF on ``axil_rdata[8]``).

A first start of this run, at 06:07, stopped in drc when the disk filled ("No
space left on device" while writing a DRC window), and a CI dry run of commit
61f75c2 stopped in the clock-tree stage for the same reason. The trial folders
of earlier sessions were deleted and both ran again: the CI dry run of commit
40b19a4 (clean clone, empty HOME, four threads) ended ``ci: PASS`` in 29 minutes.
