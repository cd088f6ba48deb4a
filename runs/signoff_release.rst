Sign-off of the closed layout
=============================

The layout was rebuilt from the frozen netlist with the closure changes (commit
4287153: ports, clock tree, scan chains, routing from M2, setup repair at global
route) and is unchanged up to the release commit; the clean clone of commit
1a52f76 that the test command built gave the same floorplan, placement, clock
tree, route and ECO DEF files byte for byte (``make ci``, 41 minutes, ci: PASS).

Fourth whole run
----------------

``signoff run signoff/tigress_ste.toml -j 10``, in the checkout, on that layout,
before the views were committed and before the pending list and the testbench
took their final form (108 minutes)::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 250 of the die's 1247 windows; --seed draws others
           note: 193369 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.008218, recorded as -0.019834 (within 0.0138)
   SIGNOFF FAIL tigress_ste (not signed off): 28 passed; failed: record

Every group that had something to judge passed except record, whose recorded
figures were those of the layout of commit 2762194. The figures of the run:
setup slack +8.2 ps, hold slack +8.4 ps, 150,500 timed ends, power 368.6 mW,
die 121,049 um2, wire 1,390,100 um, blend time 558,850 cycles normalized to
eight lanes.

Against the third whole run (layout of 2762194):

=======================  ===================  ====================
Figure                   Third run            Fourth run
=======================  ===================  ====================
Setup at SS, func        -19.8 ps, 124 ends   +8.2 ps
Hold                     +4.1 ps              +8.4 ps
V0.M1.AUX.3 markers      4                    0 (drc passes)
Skew at SS (own check)   52.1 ps              35.4 ps
Trunk on M5 to M7        95.1%                98.0%
SLVT share               8.1%                 9.8%
Hold buffers             14,416               11,179
=======================  ===================  ====================

The DRC deck checks 250 of the 1,247 windows, so a rule without a marker there
is clean in those windows only. The router draws no M1 wire or patch on the whole
die (no M1 wire piece in the final DEF), which removes the cause that the four
markers of the third run had.

Release run
-----------

The fifth whole run, ``signoff run signoff/tigress_ste.toml -j 10 --record``, ran
on commit 1a52f76 with the views committed and listed under ``[[rebuilt]]``
(98 minutes)::

   PASS  rebuilt      the views that make handoff built equal the committed ones
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           VDD 1.33% (9.33 mV), VSS 1.19% (8.31 mV)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tigress_ste: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal the fourth run's (setup +8.2 ps, hold +8.4 ps, power 368.6 mW),
and runs/signoff.csv holds them.

Run with the release bars
-------------------------

The sixth whole run, ``signoff run signoff/tigress_ste.toml --release -j 8``, ran
in the checkout of the release commit 56f6ee0 (tag ``v1.0``) on the same layout
and views (84 minutes)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=368.62 period_ns=0.6896 setup_slack_ns=0.008218 hold_slack_ns=0.008389 ...
   SIGNOFF PASS tigress_ste: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars found nothing open. The row reset_sweep_event of signoff/pending
is the project's own row: the bench run that fails
(``+test=reset_sweep +crossing=event``) is not in the sign-off's bench list, so
the sign-off command judges nothing that fails, and the design fault stays open
as a known limitation of release 1.0. ``make signoff`` from a clean checkout of
the release commit was not run in this session; the clean clone of commit
1a52f76 that ``make ci`` built gave the same stage DEF files byte for byte, and
the release commit changes no input of the layout since.

Hand-off reports
----------------

``make handoff-reports`` collected the reports of this run and of the own checks
(build/handoff/reports, not committed). Excerpts, worst slack of each mode and
corner with the long-life derates (cell 1.1235 late and 0.9215 early, nets 1.05
and 0.95, memories 1.177 and 0.873) and uncertainties (20 ps setup, 8 ps hold,
10 ps of cfg_clk source latency either way) in force::

   func SS  setup         pass  0.008218 ns, scan_in[24] to g_lane[0].u_blend_lane.wy_part2[2][13]$_DFFE_PP_/SI
   func SS  hold          pass  0.02859 ns, u_update_crossbar.s1_refill_words[174]$_DFF_P_/QN to ...s2_refill_words[41]$_DFFE_PP_/SI
   func SS  output_setup  pass  0.067805 ns, u_update_crossbar.drain_tvalid$_SDFFE_PP0P_/QN to drain_tvalid
   func TT  setup         pass  0.099124 ns, pos_ready to u_position_solver.pos_taken$_SDFF_PP0_/D
   func FF  hold          pass  0.008389 ns, u_update_crossbar.s1_refill_words[150]$_DFF_P_/QN to g_bank[8].u_bank_unit.drain_data[46]$_DFFE_PP_/SI
   func FF  output_hold   pass  0.031514 ns, u_cfg_regs.axil_rdata[28]$_DFFE_PP_/QN to axil_rdata[28]
   shift SS setup         pass  1.6134 ns, scan_en to g_bank[0].u_bank_unit.drain_data[7]$_DFFE_PP_/SE
   shift FF hold          pass  0.008389 ns (the func FF path)

Static IR drop, with the macro powers of the workload plus each macro's
configured power (fakeram_256x64 6.27 to 6.47 mW, fakeram_256x128 4.47 to
8.07 mW, fakeram7_128x64 1.63 mW)::

   VDD  pass  1.3324 % (at most 2), 9.33 mV at load_slew15027 (119.313, 43.47)
   VSS  pass  1.187 % (at most 2), 8.31 mV at clkbuf_leaf_41__032173_ (404.784, 43.74)

Skew over all 27,945 core_clk sinks (27,897 registers and 48 memories), own
check on the final parasitics::

   ss late 27945 sinks: min 325.9 ps, max 361.2 ps, skew 35.4 ps   PASS within 60 ps
   tt late 27945 sinks: min 248.2 ps, max 280.3 ps, skew 32.0 ps
   ff late 27945 sinks: min 206.7 ps, max 237.4 ps, skew 30.7 ps

Clock-trunk wirelength by layer, from the root to the last buffer level ahead of
the leaf buffers and clock gates (90 trunk nets)::

   M2 16.6 um 0.4%   M3 22.1 um 0.5%   M4 46.7 um 1.1%
   M5 341.9 um 8.1%  M6 2254.7 um 53.5%  M7 1536.1 um 36.4%
   check_trunk: PASS: 98.0% of 4218.1 um on M5 M6 M7, at least 95% required

Release 1.1
-----------

Each run below is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
THREADS=8`` on a clean clone with an empty build folder: synthesis of the RTL and
of the released netlist, the layout to GDS with the fix stage, the hand-off views,
the whole sign-off run with the release bars, the own checks and the hand-off
reports.

The seventh whole run, on commit fbcc778 (the position count's fix only), ended
SIGNOFF PASS with 31 groups passed in 47 minutes of sign-off (setup +8.5 ps,
hold +8.4 ps, power 368.6 mW, synth_cells 1.2195e+05 as printed). Its own skew check failed,
98.7 ps at SS, because ``make signoff`` gave the skew check no parasitics and it
estimated them from placement. Run again with ``CHECK_SPEF=build/layout/final.spef``
on the same layout it passed with 35.4 ps at SS, 32.0 ps at TT and 30.7 ps at FF,
so the check now reads the layout's own SPEF by default.

The eighth whole run, on commit f7a707d (both fixes), failed the parasitics check
on 12 nets of the tile count's ECO whose names clashed with their cells'
(runs/fix_place_count.rst) and was stopped after the routing group. The 14
other groups that had ended by then passed (lock, rebuilt, size, bench,
placement, design, coverage, grid, lvs, electrical, slack, corners, macros,
routing).

The ninth whole run, on the release commit 4cf8252 (tag ``v1.1``), ended
SIGNOFF PASS (2,945 s of sign-off; the whole ``make signoff``, from 22:10 to
23:18 with the own checks and reports, took 68 minutes)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: ... synth_cells=1.2172e+05 power_mw=368.64 period_ns=0.6896 setup_slack_ns=0.008549 hold_slack_ns=0.008392 ...
   SIGNOFF PASS tigress_ste: 31 passed; not applicable: antenna, levels, faults

Mutants: 27 of 30 caught (90%) and 17 of 20 in control logic (85%). The own
checks of the same ``make signoff`` passed::

   check_longlife: PASS: 2 SDC files carry cells 1.1235/0.9215, nets 1.05/0.95, macros 1.177/0.873, transitions 80/50 ps
   reset_xcheck: PASS
   check_slvt: PASS: SLVT 18322 of 187458 standard cells = 9.8%, limit 32%
   check_trunk: PASS: 98.0% of 4218.1 um on M5 M6 M7, at least 95% required
   check_skew: PASS: ss skew 35.4 ps within 60 ps (27947 sinks)
   scan_flush: PASS: 32 chains, 28139 flops, 96 bits through each after its length, polarity as traced
   eqcheck: Verdict: EQUIVALENT (the own equivalence of final.def against the RTL)

Hand-off reports of this run (``make handoff-reports``)::

   func SS  setup   pass  0.008549 ns, pos_ready to u_position_solver.pos_taken$_SDFF_PP0_/D
   func SS  hold    pass  0.028589 ns, u_update_crossbar.s1_refill_words[174]$_DFF_P_/QN to ...s2_refill_words[41]$_DFFE_PP_/SI
   func FF  hold    pass  0.008392 ns, u_update_crossbar.s1_refill_words[150]$_DFF_P_/QN to g_bank[8].u_bank_unit.drain_data[46]$_DFFE_PP_/SI
   VDD  pass  1.3324 % (at most 2), 9.33 mV at load_slew15027 (119.313, 43.47)
   VSS  pass  1.187 % (at most 2), 8.31 mV at clkbuf_leaf_41__032173_ (404.784, 43.74)

The test command on a clean clone of the same commit (``.ci/run`` with an empty
HOME and THREADS=4) passed in 27 minutes, the tile crossing in 48 s of it.
