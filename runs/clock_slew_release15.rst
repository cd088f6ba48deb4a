Clock-net slew under sign-off's extraction
==========================================

The specification bounds the transition on clock nets at 50 ps at every load
pin, at each corner. On the release 1.4 layout (final DEF md5 c3620cb5) one
pin is over it when the wires are read as sign-off extracts them:

``tigress_ste:electrical:slew/func/SS`` and ``slew/shift/SS``: 1 pin over,
``clkbuf_2_0_0__032434_/A`` at 0.05497 ns (at most 0.05).

The sign-off command installed here (1.6d) passes its electrical group on that
layout (``signoff run ... --only slack,electrical`` on the rebuilt release 1.4
layout): its slew items report no pin over and name a data pin,
``_139484_/A`` at 69.6 ps against 80 ps, as the worst. The own skew check passed the layout too, at
49.6 ps, because it read the flow's extraction.

Cause
-----

The pin is the input of a BUFx12f at the far end of a 72 um net on M5 to M7
(``clknet_1_0_0__032434_``, 17.3 fF), driven by a BUFx8 of a gated tree. The
flow's extraction and sign-off's give the net the same resistance (1,036 and
1,042 ohms in all) and nearly the same capacitance (17.1 and 17.3 fF), but not
the same shape. The place-and-route tool's extraction cuts the long wire into
pieces of about 50 ohms, each with its share of the capacitance. Sign-off's
extraction, OpenROAD's, keeps the wire as one resistor of 777 ohms, with half
of its ground capacitance and nearly all of its couplings at the far end. At
SS, with the functional constraints::

   reading                                   clkbuf_2_0_0__032434_/A
   flow's extraction (final.spef)             46.07 ps rise, 43.14 fall
   sign-off's extraction (its SS.spef)        55.02 ps rise, 52.70 fall
   lumped reading of the flow's extraction    61.58 ps rise

The cut resistances are not the cause. Sign-off sets the kit's cut resistances
before it extracts; the place-and-route tool's extraction with the same values
set in the database gave a SPEF whose net had the same 1,036 ohms and the same
46.07 ps as without them. The lumped reading that the final stage uses for data
pins (scripts/lump_spef.py) puts all of a run's capacitance at its far end and
reads 6.6 ps above sign-off here, so it would have grown drivers that sign-off
does not need.

The own skew check, run on the release 1.4 DEF with sign-off's SPEF of that
layout, fails on the same pin::

   check_skew: ss clock-net slew over 30728 pins: worst 55.0 ps (clkbuf_2_0_0__032434_/A), 1 over 50 ps
   check_skew: FAIL: ss clock-net slew 55.0 ps above 50 ps at 1 pins

Fix
---

* scripts/extract_spef.tcl extracts a routed DEF in OpenROAD as sign-off does:
  the kit's cut resistances (scripts/cut_resistance.tcl, which the hand-off
  extraction now shares) and the kit's only rule set. On the release 1.4 DEF
  its SPEF equals sign-off's SS.spef apart from the date line.
* The final stage, after its repair rounds, writes its layout as a DEF, reads
  it back through that extraction, and grows the driver of every clock pin
  over 48 ps there, four sizes at most in a pass, with a routing of the edits
  and a repair round after each pass (two passes at most). On the final DEF it
  writes final_signoff.spef the same way, and stops if any clock pin is over
  50 ps in it.
* The own skew check reads final_signoff.spef, and fails when it is missing.

Trials
------

Both trials ran the final stage alone on the release 1.4 ECO database (md5
bf3f655e, which the rebuilt ECO stage also gives).

.. list-table::
   :header-rows: 1

   * - Trial
     - Aim under sign-off's reading
     - Drivers grown
     - Flow setup, hold
     - Result
   * - S1
     - 46 ps
     - 16 in pass 1, 2 in pass 2, among them the bank 12 write-back leaf
       buffer ``clkbuf_leaf_3__032485_`` (BUFx4 to BUFx16f, 46.9 ps at its
       registers)
     - -17.7 ps, +11.9 ps
     - Rejected: the earlier clock edge at ``g_bank[12].u_bank_unit.wb_sum[55]``
       lost 20.6 ps on the memory's read path
   * - S2
     - 48 ps
     - 3 sizes on ``clkbuf_1_0_0__032434_`` (BUFx8 to BUFx10, BUFx12,
       BUFx16f); no pin over 48 ps in pass 2
     - +2.9 ps, +11.9 ps
     - Kept; no clock pin over 50 ps on the final layout under sign-off's
       reading

On the S2 layout the own skew check at SS with final_signoff.spef reads skew
56.3 ps and a worst clock-net pin of 47.0 ps (``clkbuf_leaf_3__032415_/A``),
none over 50 ps. Skew under sign-off's extraction reads 56.3 ps on the release
1.4 layout as well; the flow's extraction had read 54.9 ps there.

Rebuilt layout
--------------

``make gds THREADS=8`` with commit 4aac81f rebuilt the layout from
synthesis. Its ECO database equals release 1.4's (md5 bf3f655e), and its final
DEF equals trial S2's (md5 bbc95eb1). ``signoff run ... --only
slack,electrical`` on it passed both groups, with setup +7.4 ps at SS and hold
+11.7 ps at FF; ``make check-skew check-trunk`` passed (skew 56.3, 43.7 and
43.4 ps at SS, TT and FF, worst clock-net pin 47.0, 43.2 and 42.0 ps; trunk
99.4% of 5,406.1 um). ``make check-skew`` on release 1.4's DEF with no
final_signoff.spef beside it fails (``check-skew: FAIL: no parasitics``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit 3d98c03 (views of the 4aac81f
build), with build/ linked to an empty folder, ran from 19:31 to 20:54 (83
minutes) and exited 0. Final DEF md5 bbc95eb1, as above. Its sign-off run
ended::

   SIGNOFF PASS tigress_ste: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Figures of its report (build/signoff/tigress_ste/report.json), and lines of its
IR-drop report and of the run's log::

   setup_slack_ns=0.007417
   hold_slack_ns=0.011749
   power_mw=252.76767637856557
   standard_cell_power_mw=65.61413458786676
   macro_power_mw=187.1535417906708
   clock_power_mw=15.533459672234073
   sequential_power_mw=25.01157090794326
   combinational_power_mw=25.06910400768943
   ir_drop_pct=1.1014285714285708
   mutants_percent=90.0
   control_mutants_percent=90.0
   cell_area_um2=26507.2419
   wire_length_um=1496628.612
   VDD  pass  1.1014 % (at most 2), 7.71 mV at hold368110 (304.263, 66.69)
   VSS  pass  0.894 % (at most 2), 6.26 mV at rebuffer43465 (304.209, 66.96)
   PASS  electrical   13 of 13 items passed, 844 s
   PASS  record       18 of 18 items passed, 0 s

The own checks of the same build (the run's log)::

   check_skew: PASS: ss skew 56.3 ps within 60 ps, clock-net slew 47.0 ps within 50 ps
   check_skew: PASS: tt skew 43.7 ps within 60 ps, clock-net slew 43.2 ps within 50 ps
   check_skew: PASS: ff skew 43.4 ps within 60 ps, clock-net slew 42.0 ps within 50 ps
   check_trunk: PASS: 99.4% of 5406.1 um on M5 M6 M7, at least 95% required
   check_slvt: PASS: SLVT 25142 of 197270 standard cells = 12.7%, limit 32%
   scan_flush: PASS: 32 chains, 28374 flops, 96 bits through each after its length, polarity as traced
   check_views: func outputs: build/checks/outputs/flat_ss.tsv: worst output setup under the stand-alone SDC +8.829 ps (pos_data[1], any)
   check_views: func outputs: build/checks/outputs/flat_ff.tsv: worst output hold under the stand-alone SDC +11.901 ps (axil_rdata[21], any)
   check_views: PASS: func outputs: every output meets setup and hold under the stand-alone SDC

Equivalence of the routed netlist: EQUIVALENT. ``signoff run --only lock`` on a
checkout of the same commit passed (3 of 3). The CI dry run (``.ci/run`` on a
clean clone of 3d98c03, empty HOME, THREADS=4, beside the release run) ended
``ci: PASS`` in 48 minutes.
