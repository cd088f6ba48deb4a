Release 1.0
===========

Release 1.0 of Tigress-STE is the layout of the frozen netlist (120,044 cells,
LANES = 4) built by the flow of the release commit, tagged ``v1.0``. The views
that chip integration takes are built with ``make handoff`` and described in the
integration notes; the LEF abstract and the SS and FF Liberty models are
committed in views/.

Verdict
-------

The whole sign-off run with ``--record`` on commit 1a52f76, whose layout and
views the release carries, ended SIGNOFF PASS (29 groups passed, the rebuilt
views among them). The whole run with ``--release`` on the release commit
56f6ee0 ended SIGNOFF PASS too (30 groups passed, 84 minutes at -j 8;
runs/signoff_release.rst, with excerpts of the hand-off reports). The design
fault below stays open in signoff/pending as the project's own row: its failing
bench run is kept out of the sign-off's bench list, so the release bars judge
nothing that fails. ``make signoff`` from a clean checkout of the release commit
was not run; the clean clone of commit 1a52f76 that the test command built gave
the same stage DEF files byte for byte.

Known limitations
-----------------

* A position record that the SoC takes in the cycle in which a core_clk reset
  closes the position port is counted for one core_clk cycle only, so
  ``PLACE_COUNT`` and ``IRQ_STATUS.placement`` may miss it (signoff/pending, row
  reset_sweep_event). The fix is described in the specification, section
  Verification, and waits for the next netlist. Do not rely on the count of a
  record that meets a core_clk reset.
* Paths through the memories are timed on their typical-only views with derates
  of 1.177 and 0.873, so their figures are estimates.
* The DRC deck ran on 250 of the die's 1,247 windows.
* The Liberty views cover func mode only, and their delay arcs take the top's
  derates. The stand-alone SDCs time the outputs 36 to 71 ps tighter than the
  block's sign-off, which counts port budgets from a register inside the block
  (runs/handoff.rst).
* Six mutants survive the block bench; the specification, section Verification,
  gives the reason for each.
* Only the R0 orientation was signed off.
