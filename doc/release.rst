Releases
========

Release 1.2
-----------

Release 1.2 of Tigress-STE, commit 5c70529, recovers power at the workload on the
outline, pins and pin order of release 1.1. Each bank memory and each halo
memory of the row buffer has its own clock gate, and so have the bank units'
arbitrate, accumulate, write-back and drain data stages and the crossbar's
request, stage-1 and stage-2 word registers and drain skid register (the
specification, section Clock gating). Each gate is enabled from a flop set one
cycle ahead, forced on in reset and opened by ``scan_en``. The function,
throughput and port timing are those of release 1.1, and the released bench
passes unchanged.

The layout is built from the netlist of the RTL as it stands (117,730 cells);
the ECO route of release 1.1 is gone from the flow. Since the first release
commit of 1.2 (e945173) the final stage buffers long wires that sign-off's
lumped reading puts over the slew limit, and the clock nets route under a
narrower rule: the double-width, double-spacing rule stays on the trunk nets
that feed buffers alone, the nets into the clock gates get twice the spacing on
M3 and M4, and the gated trees below the gates carry none (the specification,
section Clock tree; runs/power_release.rst, section Clock nets into the gates).
The committed LEF abstract is unchanged, and the Liberty views are rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power in the workload
     - 368.6 mW
     - 255.7 mW
   * - Standard cells (clock, sequential, combinational)
     - 86.6 mW
     - 68.6 mW
   * - Setup and hold at sign-off
     - +8.5 ps, +8.4 ps
     - +4.8 ps, +4.1 ps
   * - Skew over all core_clk sinks at SS (own check)
     - 35.4 ps
     - 57.5 ps
   * - Clock trunk on M5 to M7 (own check)
     - 98.0%
     - 95.2%
   * - Clock gates
     - 12
     - 186

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit 5c70529 with an empty build
folder rebuilt synthesis, the layout and the hand-off views, and its sign-off
run ended SIGNOFF PASS with 30 groups passed and nothing open, among them the
goals (255.7 mW and 68.6 mW in standard cells, against 260 and 72 mW), drc,
lvs, equivalence, gate-level simulation, mutants (90% and 85%), the record and
the rebuilt views, with the LEF abstract equal to release 1.1's. The run took 95
minutes (runs/power_release.rst, section Third release run). The own checks of
the same build passed on the long-life set-up, the four-state reset, SLVT
(16.3%), the trunk (95.2% on M5 to M7), scan flush and equivalence, and on skew
at every corner (57.5 ps at SS); the skew check failed on the transition of one
clock pin at SS, ``clkbuf_leaf_3__032353_/A`` at 53.0 ps against the
specification's 50 ps. Setup and hold at sign-off, +4.8 and +4.1 ps, are below
the +5 ps that the release aimed at. Release 1.2 is signed off by the sign-off
command; the clock-net transition and the two margins stay open.

Two earlier release runs of 1.2: commit e945173 FAILED on electrical (two pins
of the tile_tdata[44] input net over the 80 ps slew limit at SS, which the
flow's extraction read under 60 ps), and commit 0d5ed8b, with long wires
buffered as sign-off reads them, ended SIGNOFF PASS while its own checks failed
on the trunk (91.1%), on skew (71.4 ps at SS) and on the clock-net transition
(74.4 ps at SS, 10 pins). The clock routing of 5c70529 closed the trunk and the
skew (runs/power_release.rst, section Clock nets into the gates).

Known limitations
~~~~~~~~~~~~~~~~~

* One clock pin, ``clkbuf_leaf_3__032353_/A``, is at 53.0 ps at SS against the
  50 ps limit on clock nets; it lies 84 um west of its BUFx24 on M6. Clock
  buffers halfway on the two nets over the aim (trial E7) put 17 ps on a gated
  tree, broke skew (75.0 ps at SS) and left another pin at 51.7 ps, so they
  were not kept. Sign-off's clock slew item reads only the registers'
  clock pins (37.1 ps at TT), so only the own skew check sees it.
* Setup and hold at sign-off are +4.8 and +4.1 ps, below the +5 ps aimed at.
  Setup binds on the scan inputs' paths into their chains' first flops, hold on
  bank accumulate words into the crossbar's stage 2, which sign-off reads 3 to
  3.4 ps below the flow.
* Skew is 57.5 ps at SS against 60, with 2.5 ps to spare.
* The memories' share of the saving rests on the fakeram views, which charge
  internal power on every clock edge whatever ``ce_in`` does and have no
  gated-clock figure of their own, and on the configured 2.5, 4.0 and 1.5 mW a
  macro. The memory figures are estimates.
* The outputs meet the mode's port budgets, which count from the mean register
  arrival. Under the stand-alone SDCs, which count from the clock port, they are
  not closed; one attempt to time them so in the flow missed by 78.5 ps at the
  clock tree and was taken out (runs/power_release.rst).
* The placement repairs (slew on about 12,000 nets at placement, most from
  trees that synthesis leaves to the layout) and the scan order after the
  clock tree were not reworked for this release.
* Paths through the memories are timed on their typical-only views with derates
  of 1.177 and 0.873, so their figures are estimates.
* The DRC deck ran on 250 of the die's 1,247 windows.
* The tile crossing of the reset sweep runs in the test command only, as in
  release 1.1.
* Only the R0 orientation was signed off.

Release 1.1
-----------

Release 1.1 of Tigress-STE, commit 4cf8252, is the layout of
release 1.0 with the reset fixes of ``PLACE_COUNT`` and ``TILE_COUNT`` made on the
routed database. Synthesis rebuilds the netlist of release 1.0 byte for byte from
the RTL with the patches of eco/ taken back. The floorplan, placement,
clock-tree, route and ECO stages then lay it out as for release 1.0, and the fix
stage makes both changes:

* ``PLACE_COUNT``: the register ``u_position_solver.count_rst_n`` samples the
  position solver's leaf reset, and 23 inputs of the count's own cells move to
  it.
* ``TILE_COUNT``: the register ``u_block_sequencer.count_rst_n`` samples the
  block sequencer's leaf reset, and each count bit's D logic gains a NOR2 and an
  OA21 that hold the count through the leaf reset's first cycle and clear it a
  stage later. Synthesis shares the count's clear with the start handshake, so
  moving inputs, as for the position count, would change other registers.

Both registers are scan flops on their count's clock and chain. The changed nets
are routed again, and a repair round pads hold (169 buffers, 59 resized cells),
with setup +10.3 ps at SS and hold +8.9 ps at FF on extracted wires and no router
marker (fix_checks.rpt of the release build). The ports, pins and outline are
those of release 1.0, which the sign-off's frozen check compares. The committed
views are those of the fixed layout: the LEF abstract is unchanged, and the SS
and FF Liberty models change in area and in the port timing of the changed
paths.

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8`` ran on a
clean clone of the release commit with an empty build folder: synthesis of both
netlists, the layout to GDS, the hand-off views, the whole sign-off run with the
release bars, the own checks and the hand-off reports. The sign-off run ended
SIGNOFF PASS with 31 groups passed and nothing open, in 49 minutes of sign-off (runs/signoff_release.rst, section Release 1.1).

Known limitations
~~~~~~~~~~~~~~~~~

* The tile crossing of the reset sweep (``+test=reset_sweep +crossing=tile``),
  the bench run that covers the ``TILE_COUNT`` fix, runs in the test command
  (``make bench-own``) and not in the sign-off's bench list, which holds 12 runs
  of 40 s in all; so gate-level simulation and the mutants do not repeat it. It
  sweeps a core_clk reset only, with the tile's last drain beat taken on an even
  core_clk edge.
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

Release 1.0
-----------

Release 1.0 of Tigress-STE is the layout of the frozen netlist (120,044 cells,
LANES = 4) built by the flow of the release commit, 56f6ee0. The views
that chip integration takes are built with ``make handoff`` and described in the
integration notes; the LEF abstract and the SS and FF Liberty models are
committed in views/.

Verdict
~~~~~~~

The whole sign-off run with ``--record`` on commit 1a52f76, whose layout and
views the release carries, ended SIGNOFF PASS (29 groups passed, the rebuilt
views among them). The whole run with ``--release`` on the release commit
56f6ee0 ended SIGNOFF PASS too (30 groups passed, 84 minutes at -j 8;
runs/signoff_release.rst, with excerpts of the hand-off reports). The design
fault below stays open in signoff/pending as the project's own row: its failing
bench run is kept out of the sign-off's bench list, so the release bars judge
nothing that fails. ``make signoff`` from a clean checkout of the release commit
was not run for release 1.0; the clean clone of commit 1a52f76 that the test command built gave
the same stage DEF files byte for byte.

Known limitations
~~~~~~~~~~~~~~~~~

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
