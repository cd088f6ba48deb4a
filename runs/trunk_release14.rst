Clock trunk on M5 to M7
=======================

The specification asks for at least 95% of the clock trunk's routed wirelength
on M5 to M7. The release 1.3 layout held 94.1% of 5,361.3 um in its final DEF
(md5 da04e5c4), and its route stage 94.4%. Release 1.4 holds 99.4%.

Cause
-----

The trunk check (scripts/check_trunk.py) counts every net of the core_clk
network whose loads are all buffers, inverters or clock gates, from the port down
to the last level ahead of the leaf buffers and the gates. On the release 1.3
layout 314 um of it lay on M2 to M4: 230 um in the 130 nets into clock gates and
85 um in the 127 nets that feed buffers alone. The router takes the clock layer
range (M5 to M7) only for a clock net that reaches no register clock pin, and a
clock gate's CLK pin counts as one, so the nets into the gates were free to use
every signal layer. A net between neighbouring buffers that lies inside one
routing cell gets no global route, and the detailed router then laid it on M2 or
M3. The six worst nets, 11 to 17 um into clock gates, lay almost wholly on M3 and
M4::

   off M5-M7  length  net                      loads
     16.7 um  16.7 um  clknet_leaf_29_core_clk  2 buffers, 1 clock gate
     16.5 um  53.4 um  clknet_leaf_101_core_clk 5
     15.0 um  15.0 um  clknet_leaf_123_core_clk 3

Fix
---

The route stage now holds every trunk net to M5 to M7 through a per-net layer
range of the router (scripts/clock_trunk.tcl, clock_trunk_net_names, which walks
the network as the check does). Only the way into a pin leaves those layers. The
range is kept in the database: the routed database read back held it on all 267
nets, and the ECO and final stages' routing keep to it.

The first trial passed the net list to the router's command as separate words,
and the router took the first net alone: the route stage read 94.4% again. With
the list as one argument, the route stage from the release 1.3 clock tree read
99.4% of 5,391.8 um with no router markers. The router's own report of the 267
trunk nets of both clocks found four off their layers after global routing (5.1
um at most) and none after detailed routing.

Final stage
-----------

The first full layout with the fix (commit d20912c) held 99.4% of 5,399.0 um in
its final DEF, with flow setup +9.0 ps and hold +11.9 ps, but the skew check
failed on clock-net transition: 69.5 ps at SS on
``g_bank[4].u_bank_unit.drain_data[49]`` and 19 pins over 50 ps. The timing on
the new trunk wires put a third memory read path (bank 14) within the final
stage's setup margin, so the stage grew a third memory clock driver to BUFx12,
beside bank 12's, in the full channel over bank 4's drain registers.
Legalization on the routed layout then moved the drain register 49.6 um from its
leaf buffer::

   [WARNING DPL-9537] On the routed layout 4 cell(s) moved over 12 rows,
   g_bank\[4\].u_bank_unit.drain_data\[49\]$_DFF_P_ by 49.6 um, since no
   place was free nearer.

.. list-table::
   :header-rows: 1

   * - Final stage
     - Flow setup (ps)
     - Flow hold (ps)
     - Result
   * - Edits legalized freely (commit d20912c)
     - +9.0
     - +11.9
     - drain register moved 49.6 um, clock pin 69.5 ps at SS
   * - Registers and clock gates held
     - -24.7
     - +9.9
     - bank 12's grown driver moved 50.0 um
   * - Drivers grown only into free sites beside them
     - -10.0
     - +11.9
     - no free site beside any of the three; bank 12 misses
   * - Registers held, grown driver moved to the nearest free place within 15 um (commit 9cbcbb9)
     - +2.9
     - +11.9
     - bank 3's driver moved 3.35 um; banks 12 and 14 keep BUFx4

The final stage now holds registers and clock gates in place while it legalizes
its edits, and moves a grown memory clock driver to the nearest free place that
holds it within 15 um, or takes it back to its size. On that layout ``signoff
run --only slack,electrical`` passed with setup +5.7 ps and hold +11.7 ps, and
the skew check passed at 54.9, 43.1 and 40.8 ps at SS, TT and FF, with the worst
clock pin at 49.6 ps at SS (``g_bank[12].u_bank_unit.wb_carry[5]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Commit 9cbcbb9
   * - Trunk on M5 to M7 (own check)
     - 94.1% of 5,361.3 um
     - 99.4% of 5,406.1 um
   * - Trunk on M2, M3, M4
     - 59.4, 136.8, 118.0 um
     - 9.8, 6.7, 16.1 um
   * - Setup and hold at sign-off
     - +8.3 ps, +3.4 ps
     - +5.7 ps, +11.7 ps
   * - Skew at SS, TT, FF (own check)
     - 59.1, 48.2, 46.0 ps
     - 54.9, 43.1, 40.8 ps
   * - Worst clock pin at SS (own check)
     - 46.5 ps
     - 49.6 ps

Release run
-----------

The views were rebuilt by ``make handoff`` on the build of commit 9cbcbb9 (LEF
abstract unchanged) and committed as e8b0059. ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8 HANDOFF_THREADS=8`` on a clean
clone of commit e8b0059 (01:43 to 03:09, 86 minutes, beside a CI dry run)
rebuilt synthesis, the layout (final DEF md5 c3620cb5, equal to the trial's) and
the views, and its sign-off run ended::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=26507 wire_length_um=1.4966e+06 power_mw=252.77
     setup_slack_ns=0.005701 hold_slack_ns=0.011749 standard_cell_power_mw=65.614
   SIGNOFF PASS tigress_ste: 29 passed; not applicable: lock, frozen, antenna, levels, faults

IR drop read 1.10% on VDD and 0.89% on VSS, and the mutants 27 of 30 and 18 of
20. The record passed without renewal: the cell area fell 0.6% with 981 fewer
hold buffers, and the standard cells drew 65.6 mW against 66.4 mW recorded. The
own checks of that build passed::

   check_trunk: PASS: 99.4% of 5406.1 um on M5 M6 M7, at least 95% required
   check_skew: PASS: ss skew 54.9 ps within 60 ps, clock-net slew 49.6 ps within 50 ps
   check_slvt: PASS: SLVT 25142 of 197270 standard cells = 12.7%, limit 32%
   scan_flush: PASS: 32 chains, 28374 flops, 96 bits through each after its length, polarity as traced
   Verdict: EQUIVALENT (exit 0)
   check_views: PASS: func outputs: every output meets setup and hold under the stand-alone SDC

The outputs' worst were +5.9 ps of setup at SS (``pos_data[1]``) and +11.9 ps of
hold at FF (``axil_rdata[21]``). ``signoff run --only lock`` on a checkout of the
same commit beside the locked copies passed (3 of 3). The SLVT share fell from
16.1% on release 1.3; which cells left SLVT was not traced.

The CI dry run of commit 9cbcbb9 (``.ci/run`` on a clean clone, empty HOME,
THREADS=4, beside the release run) ended ``ci: PASS`` in 44 minutes, with the
trunk check on its final DEF (md5 c3620cb5) passing.

The clock report of that layout (``make clock-report CLOCK_STAGE=final``) reads
the registers' insertion delay at SS at 300.4 to 350.0 ps without derates (mean
322.8), still over the specification's 320 ps, and 334.8 to 389.7 ps with them.
