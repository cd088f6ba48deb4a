Releases
========

Release 1.5
-----------

Release 1.5 of Tigress-STE, commit 3d98c03, holds the transition on clock nets
under 50 ps at every load pin when the wires are read as sign-off extracts them.
On release 1.4's layout one pin was over: ``clkbuf_2_0_0__032434_/A``, the
input of a gated-tree buffer at the far end of 72 um of M5 to M7 wire from a
BUFx8, at 55.0 ps at SS (``tigress_ste:electrical:slew/func/SS`` and
``slew/shift/SS``). The RTL, the netlist (119,192 cells), the outline, the pins,
the pin order and the layout up to the ECO stage are those of release 1.4, and
the released bench passes unchanged.

* The place-and-route tool's extraction cuts a long wire into pieces of about
  50 ohms; sign-off's keeps it as one resistor with its couplings at the far
  end, and reads a slower edge there (55.0 against 46.1 ps on that pin). The
  final stage now reads its layout through sign-off's extraction
  (scripts/extract_spef.tcl), grows the driver of each clock pin over 48 ps
  in that reading, and stops if a clock pin is still over 50 ps on the final
  layout. On this layout it grew ``clkbuf_1_0_0__032434_`` from BUFx8 to
  BUFx16f.
* The own skew check reads the final layout's wires as sign-off extracts them
  (final_signoff.spef, written by the final stage), and fails without them.
  On release 1.4's layout it fails on the pin above (55.0 ps, 1 pin over); it
  had passed that layout at 49.6 ps on the flow's extraction. The sign-off
  command installed here (1.6d) passes its electrical group on that layout, so
  the clock-path limit of the SDC rests on the own skew check.

The run record is runs/clock_slew_release15.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Worst clock-net pin at SS under sign-off's extraction (own check)
     - 55.0 ps (``clkbuf_2_0_0__032434_/A``)
     - 47.0 ps (``clkbuf_leaf_3__032415_/A``)
   * - Skew over all core_clk sinks at SS, TT, FF under sign-off's extraction (own check)
     - 56.3 ps at SS
     - 56.3, 43.7, 43.4 ps
   * - Setup and hold at sign-off
     - +5.7 ps, +11.7 ps
     - +7.4 ps, +11.7 ps
   * - Setup and hold in the flow
     - +2.9 ps, +11.9 ps
     - +2.9 ps, +11.9 ps
   * - Power in the workload, standard cells
     - 252.8 mW, 65.6 mW
     - 252.8 mW, 65.6 mW
   * - Static IR drop, VDD and VSS
     - 1.10%, 0.89%
     - 1.10%, 0.89%
   * - Clock trunk on M5 to M7 (own check)
     - 99.4% of 5,406.1 um
     - 99.4% of 5,406.1 um
   * - Outputs under the stand-alone SDCs, setup at SS and hold at FF (own check)
     - +5.9 ps, +11.9 ps
     - +8.8 ps, +11.9 ps
   * - SLVT share of standard cells (own check)
     - 12.7%
     - 12.7%
   * - Hold buffers
     - 15,528
     - 15,528

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit 3d98c03 with an empty build
folder rebuilt synthesis, the layout (final DEF md5 bbc95eb1) and the hand-off
views, and its sign-off run ended SIGNOFF PASS with 29 groups passed and nothing
open, among them the goals (252.8 mW and 65.6 mW in standard cells, against 260
and 72 mW), electrical, drc, lvs, ir (1.10% on VDD, 0.89% on VSS), equivalence,
gate-level simulation, mutants (27 of 30 and 18 of 20 caught, 90% each), the
record (18 of 18, without renewal) and the rebuilt views, with the LEF abstract
unchanged. Setup and hold at sign-off are +7.4 ps at SS and +11.7 ps at FF. The
run took 83 minutes (19:31 to 20:54; runs/clock_slew_release15.rst, section
Release run). Its lock group had nothing to compare in that clone;
``signoff run --only lock`` on a checkout of the same commit beside the locked
copies passed. The own checks of the same build passed on the long-life set-up,
the four-state reset, SLVT (12.7%), the trunk (99.4% on M5 to M7), skew at every
corner (56.3 ps at SS, worst clock-net pin 47.0 ps, both on the wires as
sign-off extracts them), scan flush, equivalence and the outputs under the
stand-alone SDCs (+8.8 ps of setup at SS on ``pos_data[1]``, +11.9 ps of hold at
FF on ``axil_rdata[21]``). Release 1.5 is signed off by the sign-off command,
and every own check passes.

Known limitations
~~~~~~~~~~~~~~~~~

* The sign-off command installed here (1.6d) does not report the SDC's limit on
  clock-path transition: its electrical group passed release 1.4's layout with
  ``clkbuf_2_0_0__032434_/A`` at 55.0 ps. The own skew check judges that limit
  in its place, on the wires as sign-off extracts them, at every load pin of
  every clock net and at each corner.
* The worst clock-net pin reads 47.0 ps at SS (``clkbuf_leaf_3__032415_/A``),
  3.0 ps under the limit. The final stage grows drivers only over 48 ps in
  sign-off's reading: at 46 ps it also grew the bank 12 write-back leaf buffer
  and lost 20.6 ps of setup (runs/clock_slew_release15.rst, trial S1).
* Skew at SS reads 56.3 ps on the wires as sign-off extracts them, 3.7 ps under
  the 60 ps limit; the flow's extraction had read 54.9 ps on the same clock
  tree.
* Banks 12 and 14 keep their memory clock drivers at BUFx4, since no free place
  within 15 um holds a BUFx12. Bank 12's read path into ``wb_sum[55]`` is the
  worst setup end of the flow (+2.9 ps).
* The registers' insertion delay at SS without derates runs from 300.4 to 350.0
  ps (mean 322.8), over the specification's 320 ps (``make clock-report
  CLOCK_STAGE=final``); with derates, 334.8 to 389.7 ps.
* The placement repairs were probed, not reworked: slew chains of RVT buffers
  along wide enables (``drain_tready`` into 256 load enables, eleven buffers,
  660 ps) start the setup repair's buffers. Fanout trees for the wide enables in
  the RTL or in synthesis were not made.
* Memory power and paths through the memories rest on the fakeram views
  (typical only, derates 1.177 and 0.873) and are estimates.
* The tile rate is measured with zero patches, so every placement is a
  fallback, and with the next tile's pairs early in the tile, where the second
  pair waits about 6,000 cycles behind the busy patch buffer (560,906 cycles a
  tile with the pairs after windows 100 and 300).
* The tile crossing of the reset sweep, the unit benches and the block's own
  benches run in the test command only.
* Only the R0 orientation was signed off.

Release 1.4
-----------

Release 1.4 of Tigress-STE, commit e8b0059, holds the clock trunk on M5 to M7 as
the specification asks: 99.4% of its 5,406.1 um, against 94.1% on release 1.3.
The RTL, the netlist (119,192 cells), the outline, the pins and the pin order are
those of release 1.3, and the released bench passes unchanged.

* The routing stage holds every trunk net of both clocks to M5 to M7. The
  router's layer range for clock nets had left the nets into the clock gates
  free, since they reach a clock pin, and had given the nets inside one routing
  cell no global route, so 314 um of the trunk lay on M2 to M4. Now 33 um do,
  on the ways into pins.
* The final stage holds registers and clock gates in place while it legalizes
  its edits, and moves a memory clock driver that it grows to BUFx12 to the
  nearest free place within 15 um, or leaves it at its size where there is
  none. The channels over the bank memories are full, and legalization had
  moved a bank drain register 49.6 um from its leaf buffer, which put its
  clock pin at 69.5 ps at SS.

The clock tree and the stages before it are those of release 1.3. The run record
is runs/trunk_release14.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Clock trunk on M5 to M7 (own check)
     - 94.1% of 5,361.3 um
     - 99.4% of 5,406.1 um
   * - Setup and hold at sign-off
     - +8.3 ps, +3.4 ps
     - +5.7 ps, +11.7 ps
   * - Skew over all core_clk sinks at SS, TT, FF (own check)
     - 59.1, 48.2, 46.0 ps
     - 54.9, 43.1, 40.8 ps
   * - Worst clock pin at SS (own check)
     - 46.5 ps
     - 49.6 ps
   * - Power in the workload, standard cells
     - 253.5 mW, 66.4 mW
     - 252.8 mW, 65.6 mW
   * - Static IR drop, VDD and VSS
     - 0.99%, 0.94%
     - 1.10%, 0.89%
   * - Outputs under the stand-alone SDCs, setup at SS and hold at FF (own check)
     - +5.7 ps, +11.0 ps
     - +5.9 ps, +11.9 ps
   * - SLVT share of standard cells (own check)
     - 16.1%
     - 12.7%
   * - Hold buffers
     - 16,509
     - 15,528

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit e8b0059 with an empty build
folder rebuilt synthesis, the layout (final DEF md5 c3620cb5) and the hand-off
views, and its sign-off run ended SIGNOFF PASS with 29 groups passed and nothing
open, among them the goals (252.8 mW and 65.6 mW in standard cells, against 260
and 72 mW), drc, lvs, ir (1.10% on VDD, 0.89% on VSS), equivalence, gate-level
simulation, mutants (27 of 30 and 18 of 20 caught, 90% each), the record and the
rebuilt views, with the LEF abstract equal to release 1.1's. Setup and hold at
sign-off are +5.7 ps at SS and +11.7 ps at FF. The run took 86 minutes (01:43 to
03:09; runs/trunk_release14.rst, section Release run). Its lock group had
nothing to compare in that clone; ``signoff run --only lock`` on a checkout of
the same commit beside the locked copies passed. The own checks of the same
build passed on the long-life set-up, the four-state reset, SLVT (12.7%), the
trunk (99.4% on M5 to M7), skew at every corner (54.9 ps at SS, worst clock pin
49.6 ps), scan flush, equivalence and the outputs under the stand-alone SDCs
(+5.9 ps of setup at SS on ``pos_data[1]``, +11.9 ps of hold at FF on
``axil_rdata[21]``). Release 1.4 is signed off by the sign-off command, and every
own check passes.

Known limitations
~~~~~~~~~~~~~~~~~

* The worst clock pin reads 49.6 ps at SS (``g_bank[12].u_bank_unit.wb_carry[5]``),
  0.4 ps under the 50 ps limit.
* Banks 12 and 14 keep their memory clock drivers at BUFx4, since no free place
  within 15 um holds a BUFx12. Bank 12's read path into ``wb_sum[55]`` is the
  worst setup end of the flow (+2.9 ps).
* The registers' insertion delay at SS without derates runs from 300.4 to 350.0
  ps (mean 322.8), over the specification's 320 ps (``make clock-report
  CLOCK_STAGE=final``); with derates, 334.8 to 389.7 ps.
* The placement repairs were probed, not reworked: slew chains of RVT buffers
  along wide enables (``drain_tready`` into 256 load enables, eleven buffers,
  660 ps) start the setup repair's buffers. Fanout trees for the wide enables in
  the RTL or in synthesis were not made.
* Memory power and paths through the memories rest on the fakeram views
  (typical only, derates 1.177 and 0.873) and are estimates.
* The tile rate is measured with zero patches, so every placement is a
  fallback, and with the next tile's pairs early in the tile, where the second
  pair waits about 6,000 cycles behind the busy patch buffer (560,906 cycles a
  tile with the pairs after windows 100 and 300).
* The tile crossing of the reset sweep, the unit benches and the block's own
  benches run in the test command only.
* Only the R0 orientation was signed off.

Release 1.3
-----------

Release 1.3 of Tigress-STE, commit 82c6671, mends three faults of the RTL and
one of the flow, and is laid out from the netlist of the mended RTL (119,192
cells) on the outline, pins and pin order of release 1.0. The released bench
passes unchanged.

* The correlator's FFT halved the last column-pass line of the neighbour's
  spectrum as an inverse pass, which put the confidence, the sub-pixel fraction
  and on weak pairs the peak off the model's. The delay-feedback stage now
  carries each sample's forward flag through its delay line.
* At eight lanes the row buffer fell to one window beat every two cycles after
  the first lane stall of a tile (862,740 cycles a tile). A beat now follows the
  window memory's last read data into the output queue in the same cycle, and a
  tile takes 568,484 cycles at eight lanes (``make rate``).
* A saturation at the edge of a W1C write of its IRQ_STATUS bit was never
  reported with the flag clear, and one just after it left the flag set with its
  bit clear. Each saturation now crosses as an event of its own, and a
  saturation at the write's edge or later keeps the flag set and sets the bit
  (the specification, section Registers and the engine).
* The flow's final stage left a false path on every register end in force after
  its round on the outputs, so its repeater round and its report timed outputs
  and scan inputs alone. It now removes the exception and checks that register
  ends are timed. Every flow figure of this release covers every endpoint; the
  flow figures of release 1.2 covered outputs and scan inputs only. The layout
  gate and CI now judge the final stage's report instead of the ECO stage's.

The layout also carries the flow's changes since release 1.2: the gated trees'
far buffers are pulled towards their drivers, the scan chains are ordered by
leaf net after the clock tree, the routing stage's setup repair rebuilds no
logic, and the final stage takes the clock of a memory whose read path is short
of the setup margin earlier (gate in SLVT, the gate's driver at BUFx12). Bank 3's
memory clock had come 86 ps after its write-back registers' and its read path
missed setup by 13.2 ps at sign-off before that step (runs/mends_release13.rst).

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit 82c6671 with an empty build
folder rebuilt synthesis, the layout (final DEF md5 da04e5c4) and the hand-off
views, and its sign-off run ended SIGNOFF PASS with 29 groups passed and nothing
open, among them the goals (253.5 mW and 66.4 mW in standard cells, against 260
and 72 mW; 558,854 cycles a tile normalized from the bench run workload), drc,
lvs, ir (0.99% on VDD, 0.94% on VSS), equivalence, gate-level simulation,
mutants (27 of 30 and 18 of 20 caught, 90% each), the record and the rebuilt
views, with the LEF abstract equal to release 1.1's. The run took 85
minutes (20:58 to 22:22; runs/mends_release13.rst, section Release run). Its lock group
had nothing to compare in that clone; ``signoff run --only lock`` on a checkout
of the same commit beside the locked copies passed. Setup and hold at sign-off
are +8.3 ps at SS and +3.4 ps at FF. The own checks of the release build of
commit 9bf0524, whose final DEF is the same, passed on
the long-life set-up, the four-state reset, SLVT (16.1%), skew at every corner
(59.1 ps at SS, worst clock pin 46.5 ps), scan flush, equivalence and the
outputs under the stand-alone SDCs (+5.7 ps of setup at SS on ``scan_out[8]``,
+11.0 ps of hold at FF on ``drain_tdata[14]``), and failed on the trunk (94.1%
on M5 to M7 against 95%). Release 1.3 is signed off by the sign-off command; the
trunk's share, hold against its aim and the insertion delay stay open.

A release run of commit 9bf0524, the same layout, ended SIGNOFF FAIL on the
record alone: the standard cells drew 66.392 mW against the 68.314 mW recorded
for release 1.2's layout, 2.8% less. Commit 82c6671 renewed the power figures.

Known limitations
~~~~~~~~~~~~~~~~~

* The trunk holds 94.1% of its 5,361.3 um on M5 to M7, below the
  specification's 95% (95.2% on release 1.2). Of the 314 um off those layers,
  121 um lie in 144 nets under 10 um and 88 um in six leaf nets of 11 to 17 um
  into clock gates, which the router may lay on every signal layer. The route
  stage already read 94.4%. The 97% that release 1.2 aimed at needs a tree with
  fewer trunk pins and was not tried.
* Hold at sign-off, +3.4 ps at FF on a bank drain chain (``g_bank[4]`` to
  ``g_bank[2]``), is below the +5 ps aimed at; the flow read that end at +8.1
  ps.
* Skew at SS, 59.1 ps, is within 0.9 ps of the 60 ps limit.
* The registers' insertion delay at SS without derates runs from 298.7 to
  352.5 ps (mean 323.9), over the specification's 320 ps (``make clock-report
  CLOCK_STAGE=final``); with derates, 332.9 to 392.0 ps against release 1.2's
  303.6 to 359.8 ps.
* The layout holds 16,509 hold buffers, 4,715 more than the layout of commit
  61f75c2, and its cell area is 2.6% larger (26,679 um2); the record was renewed
  for it.
* The placement repairs were probed, not reworked: slew chains of RVT buffers
  along wide enables (``drain_tready`` into 256 load enables, eleven buffers,
  660 ps) start the setup repair's buffers. Fanout trees for the wide enables in
  the RTL or in synthesis were not made.
* Memory power and paths through the memories rest on the fakeram views
  (typical only, derates 1.177 and 0.873) and are estimates.
* The tile rate is measured with zero patches, so every placement is a
  fallback, and with the next tile's pairs early in the tile, where the second
  pair waits about 6,000 cycles behind the busy patch buffer (560,906 cycles a
  tile with the pairs after windows 100 and 300).
* The tile crossing of the reset sweep, the unit benches and the block's own
  benches run in the test command only.
* Only the R0 orientation was signed off.

Between releases 1.2 and 1.3, the layout of commit 61f75c2 (views of commit
45ce2d8) passed 28 sign-off groups with the release bars and failed the record
alone on its smaller cell area, and a release run of commit 2e0717d FAILED on
equivalence, since the first scan reorder had moved logic onto another flop.
Neither was released.

Release 1.2
-----------

Release 1.2 of Tigress-STE, commit 0af29af, recovers power at the workload on the
outline, pins and pin order of release 1.1. Each bank memory and each halo
memory of the row buffer has its own clock gate, and so have the bank units'
arbitrate, accumulate, write-back and drain data stages and the crossbar's
request, stage-1 and stage-2 word registers and drain skid register (the
specification, section Clock gating). Each gate is enabled from a flop set one
cycle ahead, forced on in reset and opened by ``scan_en``. The function,
throughput and port timing are those of release 1.1, and the released bench
passes unchanged.

The layout is built from the netlist of the RTL as it stands (117,730 cells);
the ECO route of release 1.1 is gone from the flow. The clock nets route under a
narrower rule than in release 1.1: the double-width, double-spacing rule stays
on the trunk nets that feed buffers alone, the nets into the clock gates get
twice the spacing on M3 and M4, and the gated trees below the gates carry none
(the specification, section Clock tree). The final stage buffers long wires
that sign-off's lumped reading puts over the slew limit, trades hold buffers
back for setup on the paths from the scan inputs, repairs the outputs as the
integration times them (against the clock port, without the credit for the
block's shared tree), and grows the feeder of a clock buffer whose far pin
stays slow (runs/power_release.rst, section Margins, outputs and the last clock
pin). The committed LEF abstract is unchanged, and the Liberty views are
rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power in the workload
     - 368.6 mW
     - 255.8 mW
   * - Standard cells (clock, sequential, combinational)
     - 86.6 mW
     - 68.7 mW
   * - Setup and hold at sign-off
     - +8.5 ps, +8.4 ps
     - +8.1 ps, +5.5 ps
   * - Skew over all core_clk sinks at SS (own check)
     - 35.4 ps
     - 56.2 ps
   * - Clock trunk on M5 to M7 (own check)
     - 98.0%
     - 95.2%
   * - Outputs under the stand-alone SDCs (own check)
     - 3 setup and 10 hold misses, down to -4.2 ps
     - +9.5 ps of setup at SS, +13.6 ps of hold at FF
   * - Clock gates
     - 12
     - 186

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit 0af29af with an empty build
folder rebuilt synthesis, the layout and the hand-off views, and its sign-off
run ended SIGNOFF PASS with 29 groups passed and nothing open, among them the
goals (255.8 mW and 68.7 mW in standard cells, against 260 and 72 mW),
drc, lvs, equivalence, gate-level simulation, mutants (27 of 30 and 17 of 20 caught, 90% and 85%), the record
and the rebuilt views, with the LEF abstract equal to release 1.1's. The run
took 90 minutes (runs/power_release.rst, section Fourth release run). Its lock
group had nothing to compare, since that clone lay where the locked copies are
out of its reach; ``signoff run --only lock`` on a checkout of the same commit
beside them passed (3 of 3 items).
Setup and hold at sign-off, +8.1 and +5.5 ps, meet the +5 ps that the release
aimed at. The own checks of the same build passed on the long-life set-up, the
four-state reset, SLVT (16.2%), the trunk (95.2% on M5 to M7), scan flush,
equivalence, skew at every corner (56.2 ps at SS) and the outputs under the
stand-alone SDCs (+9.5 ps of setup at SS on ``drain_tdata[201]``, +13.6 ps of hold
at FF on ``axil_rdata[30]``); the skew check failed on the transition of one clock
pin at SS, ``clkbuf_leaf_3__032353_/A`` at 50.5 ps against the
specification's 50 ps. Release 1.2 is signed off by the sign-off command; the
clock-net transition of that pin stays open.

Three earlier release commits of 1.2 were run the same way: e945173 FAILED on
electrical (two pins of the tile_tdata[44] input net over the 80 ps slew limit
at SS, which the flow's extraction read under 60 ps); 0d5ed8b ended SIGNOFF
PASS while its own checks failed on the trunk (91.1%), on skew (71.4 ps at SS)
and on the clock-net transition (74.4 ps at SS, 10 pins); and 5c70529 ended
SIGNOFF PASS with setup +4.8 ps and hold +4.1 ps, below the aim, with one clock
pin at 53.0 ps and the outputs missing hold by up to 7.5 ps under the
stand-alone SDCs (7 outputs of ``axil_rdata`` at FF).

Known limitations
~~~~~~~~~~~~~~~~~

* One clock pin, ``clkbuf_leaf_3__032353_/A``, is at 50.5 ps at SS against
  the 50 ps limit on clock nets (53.0 ps in commit 5c70529); it lies 84 um west
  of its BUFx24 on a single-width M6 wire. Every change of that net's route
  that was tried in the final stage (a moved driver, a moved load, a wider
  rule) was routed partly on M2 to M4 and ended slower; the larger feeder
  brought it to within 0.5 ps of the limit. Sign-off's clock slew item reads
  only the registers' clock pins (35.3 ps at TT), so only the own skew
  check sees it.
* The trunk holds 95.2% of its wirelength on M5 to M7, above the
  specification's 95% and below the 97% that this release aimed at: 230 of the
  306 um off those layers lie in 311 trunk nets shorter than 10 um, which the
  router lays between neighbouring buffers on M2 and M3.
* Hold at sign-off reads about 3 ps below the flow on the scan paths from the
  bank units into the crossbar's stage 2, so the flow keeps 8 ps in hand for
  +5.5 ps at sign-off.
* The memories' share of the saving rests on the fakeram views, which charge
  internal power on every clock edge whatever ``ce_in`` does and have no
  gated-clock figure of their own, and on the configured 2.5, 4.0 and 1.5 mW a
  macro. The memory figures are estimates.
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
