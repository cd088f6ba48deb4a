Release 1.0
===========

Release 1.0 of Tigress-STE is the layout of the frozen netlist (120,044 cells,
LANES = 4) built by the flow of the release commit, tagged ``v1.0``. The views
that chip integration takes are built with ``make handoff`` and described in the
integration notes; the LEF abstract and the SS and FF Liberty models are
committed in views/.

Verdict
-------

The whole sign-off run on this layout (the fourth, runs/signoff_release.rst)
passed every check that had something to judge except record, whose recorded
figures were those of the previous layout. A fifth whole run with ``--record``
was started on the release commit to renew runs/signoff.csv and give the
verdict of that commit; runs/signoff_release.rst holds its result. The run with
``--release`` was not made: it takes a further whole run, and the open design
fault below stands in signoff/pending. Release 1.0 is therefore not signed off
by the release bars.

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
