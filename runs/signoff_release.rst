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
and runs/signoff.csv holds them. The run with ``--release`` was not made, and the
design fault of the row reset_sweep_event (the project's own row; the sign-off
command does not judge it) stays open.
