Hand-off views for chip integration
===================================

``make handoff`` builds what the SoC takes from the block into build/handoff/,
from the final layout in build/layout. It copies final.odb, final.def and
final.gds first, and every later step reads those copies, so a layout that is
rebuilt during the run cannot mix into it. ``make handoff-views`` copies the
abstract and the two timing views into views/, where they are committed, and
``make check-views`` reads the committed views back. The figures below come
from the run of 09:27 UTC on 23 December 2026, on the layout rebuilt at 09:15
(final.def sha256 69113db31ee7370c), unless another run is named. That run took
17.5 minutes with at most four threads.

Delivered files
---------------

.. list-table::
   :header-rows: 1

   * - File in build/handoff
     - Contents
     - Made by
   * - layout/final.gds, final.odb, final.def
     - The merged layout with fill as sign-off reads it, the database and the DEF
     - copies of build/layout
   * - lef/tigress_ste.lef (views/tigress_ste.lef)
     - Abstract with the L outline, pins, supply straps and obstructions
     - handoff_abstract.tcl, handoff_lef.py
   * - lib/tigress_ste_ss.lib, lib/tigress_ste_ff.lib (views/)
     - Timing views, func mode, at SS for setup and FF for hold
     - handoff_model.tcl, handoff_lib.py
   * - netlist/tigress_ste.v, tigress_ste_pg.v
     - Final netlist, and the same with supply connections for integration LVS
     - handoff_abstract.tcl
   * - spef/tigress_ste_ss.spef, _tt, _ff
     - Parasitics at the three sign-off corners
     - handoff_spef.tcl
   * - sdc/tigress_ste_MODE_CORNER.sdc
     - Stand-alone constraints of func and shift at SS, TT and FF
     - handoff_sdc.tcl, handoff_sdc.py
   * - timing/ports_MODE_CORNER.tsv
     - Worst setup and hold slack at every port under the mode's own SDC
     - handoff_sdc.tcl
   * - reports/
     - Sign-off setup and hold reports, IR drop, skew and trunk layers
     - handoff_reports.py, make handoff-reports
   * - handoff.log
     - Every file written, with its size and digest
     - handoff_manifest.py

Abstract
--------

The technology LEF defines no OVERLAP layer (its OVERLAP entry is commented
out), so the L cannot be drawn as an overlap polygon. The abstract gives the
bounding rectangle as SIZE (426.168 x 284.04 um) and closes M1 to M7 and the
implant layers over the L only. The notch, from (255.744, 156.384) to the
northeast corner, carries no obstruction and no pin on any layer, and a comment
at the top of the file names it. The notch is found in the layout as the
placement blockage at the die's northeast corner. A placer that checks macro
overlap by bounding box will flag the host-interface block in the notch, so you
must place that block by hand (FIRM) and judge overlap by the obstructions.

Every signal pin keeps its shape from the layout, and the obstruction on its
layer is cut back around the pin and along its way out to the edge by the
layer's largest spacing. M8 and M9 carry only the supply straps, which are the
VDD and VSS pins (65 shapes each), so they get no obstruction. The script checks
that every supply wire above M7 lies inside a pin shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Distance from the edge (um)
   * - West
     - M4
     - 132
     - 0
   * - South
     - M5
     - 518
     - 0
   * - Notch west
     - M4
     - 175
     - 0.1
   * - Notch south
     - M5
     - 67
     - 0.1

Note that the pins on the notch edges stop 0.1 um short of the edge in the
layout itself. The abstract does not stretch them, because the GDS has no metal
there. The top's wire must cross that strip, which is free of obstruction.

Timing views
------------

Each view is written by the place-and-route tool's timer in a session of its
own, with only that corner's libraries loaded, from the layout and the SPEF of
its corner. The constraints are constraints/func.sdc without its
set_driving_cell line (handoff_view_sdc.py writes sdc/func_view.sdc). The
long-life derates and the uncertainty are in force. A second build of the SS
view, with one thread against four, was identical byte for byte (run of 09:45),
and so were both views in two runs on the earlier layout (final.def sha256
89fa825678da4631).

The setup and hold checks of a view hold the derates. Its delay arcs, the
clock-to-output arcs included, are written without them and take the cell
derate of the session that reads the view. Read the views with the long-life
derates in force, as the stand-alone SDCs set them. Without them, the SS
clock-to-output of scan_out[6] read 565.0 ps against 634.8 ps with them (a
wrapper trial on the earlier layout), which is optimistic by the whole derate.

Parasitics
----------

The SPEF files come from the extraction that sign-off runs: OpenROAD's
extractor on the DEF, the platform's rcx_patterns.rules, and the cut
resistances of the platform's setRC.tcl, with V9 taking V8's 6.3 ohm. The kit
has one rule set, so the three files are equal. The SS file of this run equals
sign-off's parasitics/SS.spef of its 09:22 run except for the date line. The
place-and-route tool's own extractor gave 258.4 pF of wire capacitance on the
earlier layout, against 237.5 pF in sign-off's extraction, so it is not used
for the hand-off.

Stand-alone constraints
-----------------------

The mode SDCs count port budgets from a reference register that the sign-off
helper at_mean_arrival chooses. handoff_sdc.tcl sources each mode's SDC in the
sign-off's own timer at one corner, on the DEF and the corner's SPEF, and reads
the reference register's early and late network latency. The place-and-route
tool runs the helper's other branch, which chose another register on the
earlier layout, so it is not used here. The reference registers of this run
are the ones in sign-off's effective.sdc at all three corners. handoff_sdc.py
then writes each delay as a number against the clock at its port (a max input
delay plus the late latency, a min input delay plus the early one, a max output
delay minus the early one, a min output delay minus the late one). It keeps the
clocks, uncertainty, case analysis, loads, drivers and the 10 ps source latency
on cfg_clk, and writes the long-life file into the SDC in place of its source
line. No file is sourced.

The numbers hold for one corner only, because the tree's latency differs by
corner, so each mode has a file for SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk latency (ps, early / late)
     - cfg_clk latency (ps, early / late)
   * - SS
     - 269.8 / 340.6
     - 262.3 / 327.4
   * - TT
     - 209.9 / 262.4
     - 189.5 / 235.7
   * - FF
     - 178.5 / 221.2
     - 148.7 / 184.4

Read-back check
---------------

``make check-views`` reads views/tigress_ste.lef beside the technology LEF in
both the place-and-route tool and OpenROAD, and requires that both hold the
same macro. It then checks the abstract against the layout: the same ports,
directions and pin shapes as the DEF, one power and one ground pin on M8 and M9
only, each signal pin on the M4 or M5 edge that its group belongs to (tile
stream west, refill and drain south, all others on the notch's edges) within
0.1 um, no obstruction or pin over the notch, no obstruction between a pin and
its edge, and at least 99% of the L closed on M1 to M7.

For the timing views it times a wrapper that holds one instance of the block
as its Liberty cell, in the place-and-route tool and in OpenSTA, under the
corner's stand-alone func SDC. It times the final layout flat in OpenROAD from
the DEF and the SPEF under the same SDC, and compares the worst setup and hold
slack at every port. The difference is the error of the view's setup, hold or
clock-to-output figure at that port. A view may read at most 2 ps better than
flat timing, a quarter of the 8 ps hold uncertainty, so that an optimistic view
cannot hide a hold miss at the top. It may read at most 10 ps worse (1.5% of the
core_clk period). A view reads worse because its delay arcs take the cell
derate over their whole length, the port wires included, which flat timing
derates at the smaller net derate. A port that has a path in only one of the
two fails, except an input that reaches no cell in the layout, which must then
have no arc in the view (the 14 unread inputs of the interface document).

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup (ps)
     - Input hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - SS
     - -1.32 to +0.25
     - -4.68 to +0.98
     - -5.29 to -1.99
     - -1.92 to -0.17
   * - FF
     - -1.03 to +0.23
     - -1.91 to +0.77
     - -5.33 to -1.44
     - -2.15 to -0.30

Both tools read the views alike, to the figures shown. The worst optimism is
0.98 ps (scan_in[17] hold at SS), so both corners pass.

The check also compares flat timing under the stand-alone SDC with flat timing
under the mode's own SDC. Inputs agree within 0.01 ps at both corners. Outputs
read worse under the stand-alone SDC, because the timer credits the clock path
that a launching register shares with the reference register as reconvergence
pessimism, and a delay against the clock port has no such shared path.

.. list-table::
   :header-rows: 1

   * - Corner
     - Output slack lost (ps)
     - Worst output slack, mode SDC (ps)
     - Worst output slack, stand-alone SDC (ps)
   * - SS setup
     - 65.1 to 70.8
     - +67.81 (drain_tvalid)
     - -3.02 (drain_tvalid), 3 ports below zero
   * - FF hold
     - 35.7 to 42.7
     - +31.51 (axil_rdata[28])
     - -4.17 (axil_rdata[28]), 10 ports below zero

``make check-views-bad`` writes broken copies of the committed views with
tests/cases/check_views/break_views.py and passes only when the check fails on
each fault with its own message. On this run it caught all five.

.. list-table::
   :header-rows: 1

   * - Fault
     - Message
   * - tile_tvalid setup 30 ps short in the SS view
     - tile_tvalid setup any: the view reads 29.73 ps better than flat
   * - core_rst_n hold check removed from the SS view
     - core_rst_n hold any: no path in the view
   * - axil_rdata[20] early clock-to-output 40 ps late in the FF view
     - axil_rdata[20] hold any: the view reads 7.04 ps better than flat
   * - Obstruction over the notch on M3
     - obstruction on M3 at [265.744, 166.384, 270.744, 171.384] lies over the notch
   * - irq moved 2 um off its edge
     - pin irq on M4 lies 2.100 um from the notch west edge

The 40 ps on axil_rdata[20] shows as only 7.04 ps at hold, because the timer
then takes the pin's other timing group as the earliest. It shows as 37.19 ps
at setup too, which is also reported.

Reports
-------

``make handoff-reports``, which ``make handoff`` runs last, copies sign-off's
setup and hold reports of both modes at all three corners with the derates,
uncertainty and source latency in force, the IR drop of each rail with its worst
place and the macro powers (Liberty power of the workload plus the configured
2.5, 4.0 and 1.5 mW), the own skew check over all core_clk sinks at each corner,
and the trunk-layer check run on the copied DEF. It fails on a missing input, on
a sign-off run of another final.def and on skew logs older than the layout.

On this run it stopped with "missing input build/signoff/tigress_ste/report.json",
because the whole sign-off run on the new layout had started at 09:19 and had
not ended. The trunk check passed (98.0% of 4218.1 um on M5 to M7). On the
earlier layout it collected every report of the sign-off run of 05:22, with VDD
at 1.21% and VSS at 1.16% drop and skew of 52.1 ps at SS.

What failed or was not checked
------------------------------

* The reports of the new layout are not collected. Run ``make
  handoff-reports`` once sign-off has finished, and ``make check-skew`` first,
  because build/checks/skew_*.log are older than the new layout.
* The stand-alone SDCs give outputs 36 to 71 ps less slack than sign-off does,
  and 3 outputs at SS setup and 10 at FF hold fail under them. Which reading
  binds the SoC is not decided here.
* The views are of func mode only. Shift mode has stand-alone SDCs but no view.
* The own skew check reads the flow's final.spef, which comes from the
  place-and-route tool's extractor, not from the sign-off extraction.
* A run at 09:14 read a layout that was rebuilt while it ran and mixed two
  layouts. It was stopped, and the copy step was added.
* The abstract was not placed in a top design, and no router was run against
  it. The supply-connected netlist was not compared with the GDS.
