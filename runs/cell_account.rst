Cell account, clock trees and hold buffers of the current layout
================================================================

The figures below describe the layout built from commit 2762194, the one that
the third whole sign-off run read (SHA-256 of final.def beginning
89fa825678da4631), and its synthesized netlist build/synth/tigress_ste.v (SHA-256
beginning 8fade8110283c052). It is the starting point of the closure work.
They were made
with the targets of mk/reports.mk::

   make cell-account clock-report hold-causes report-picture REPORT_DIR=build/h-report
   make clock-report CLOCK_STAGE=final REPORT_DIR=build/h-report

The clock report read cts.odb with wires estimated from the placement, and
final.odb with final.spef. The hold causes were taken on final.odb with
final.spef. The long-life derates of the constraints are in every figure.

Cells by kind
-------------

scripts/cell_account.py sorts every instance of a DEF into exactly one kind by
its instance name and master, and fails on an instance that meets no rule or
more than one. The rules were read off the stage DEFs:

==================  ===============================================================
Kind                Rule
==================  ===============================================================
Logic               combinational master, synthesis name (``_123_``) or a unit's name
Ties                TIE master
Registers           SDF, DFF, DHL, DLL or ASYNC master
Clock gates         ICG master
Memories            macro master (fakeram)
Clock buffers       buffer or inverter named clkbuf_* (tree builder) or clock_balance_*
Hold buffers        buffer named hold<N>
Port buffers        buffer named input<N> or output<N>
Repair buffers      buffer or inverter named rebuffer<N>, load_slew<N>, wire<N>, split<N>
Repair logic        combinational master named remap<N> (restructured by setup repair)
Taps                TAPCELL master named TAP_TAPCELL_ROW_* or PHY_EDGE_ROW_* (end caps)
Fill and decap      FILLER or DECAP master named FILLER_*
==================  ===============================================================

==============  =========  =======  =======  =======  =======  =======
Kind            Floorplan    Place      CTS    Route      ECO    Final
==============  =========  =======  =======  =======  =======  =======
Logic              91,846   89,869   89,439   89,439   89,439   89,439
Ties                    1       50       50       50       50       50
Registers          28,137   28,137   28,137   28,137   28,137   28,137
Clock gates            12       12       12       12       12       12
Memories               48       48       48       48       48       48
Clock buffers           0        0    1,302    1,302    1,302    1,302
Hold buffers            0       15    7,283   13,039   14,416   14,416
Port buffers            0      808      808      808      808      808
Repair buffers          0   55,685   55,617   55,617   55,682   55,682
Repair logic            0      909    1,474    1,474    1,474    1,474
Taps               14,825   14,825   14,825   14,825   14,825   14,825
Fill and decap          0        0        0  149,199  148,676  148,676
Total             134,869  190,358  198,995  353,950  354,869  354,869
==============  =========  =======  =======  =======  =======  =======

The eco and final DEFs hold the same instances. The 1,302 clock buffers are the
ones that the clock report finds on the two trees (1,278 on core_clk and 24 on
cfg_clk), and the 28,137 registers are its 27,897 core_clk and 240 cfg_clk
sinks.

Cells by unit
-------------

The synthesized netlist is flat. Registers, clock gates and memories keep
their unit in their instance name, but the 91,846 logic cells are named
``_123_``. Each of them is given the unit of the named cells that its output
reaches first, level by level through the logic (clock pins aside), and a cell
that reaches none takes the unit of the named cells that drive it first. The
logic column is therefore an attribution by connection, not a count of a
hierarchical netlist. The 32 bank units are summed in one row.

========================  =========  ===========  ========  ======  =======
Unit                      Registers  Clock gates  Memories   Logic    Total
========================  =========  ===========  ========  ======  =======
g_bank[0-31].u_bank_unit     10,080            0        32  29,081   39,193
g_lane[0].u_blend_lane          729            1         0   5,708    6,438
g_lane[1].u_blend_lane          617            1         0   5,272    5,890
g_lane[2].u_blend_lane          617            1         0   5,404    6,022
g_lane[3].u_blend_lane          617            1         0   5,290    5,908
u_block_sequencer               157            1         0     483      641
u_cfg_regs                      237            0         0     678      915
u_cfg_reset                       3            0         0       2        5
u_core_reset                      4            0         0       4        8
u_phase_correlator            5,401            1        12  22,781   28,195
u_position_solver               557            1         1   2,402    2,961
u_tile_ingress                  792            0         0   1,155    1,947
u_tile_row_buffer             3,571            1         3   7,439   11,014
u_update_crossbar             4,755            4         0   6,111   10,870
(top)                             0            0         0      36       37
Total                        28,137           12        48  91,846  120,044
========================  =========  ===========  ========  ======  =======

The same attribution on final.def, with the repair's cells, gives the count of
each unit in the layout (fill, taps and the clock tree aside). The total
includes the ties, clock gates and memories.

========================  ======  =========  ============  ============  ==============  ============  =======
Unit                       Logic  Registers  Hold buffers  Port buffers  Repair buffers  Repair logic    Total
========================  ======  =========  ============  ============  ==============  ============  =======
g_bank[0-31].u_bank_unit  28,319     10,080         3,875            47          18,483           327   61,163
g_lane[0].u_blend_lane     5,506        729           521             0           1,359            98    8,214
g_lane[1].u_blend_lane     5,150        617           461             1           1,121            52    7,403
g_lane[2].u_blend_lane     5,181        617           407             1           1,207            73    7,487
g_lane[3].u_blend_lane     5,130        617           449             0           1,149            73    7,419
u_block_sequencer            438        157           307            18             391            17    1,329
u_cfg_regs                   710        237           312            90             325             7    1,681
u_cfg_reset                    2          3             5             1               4             0       15
u_core_reset                   5          4            10             1               2             0       22
u_phase_correlator        22,326      5,401           916             0          10,097           253   39,006
u_position_solver          2,334        557           651            47           1,085            18    4,710
u_tile_ingress             1,157        792           608           132           2,633            18    5,340
u_tile_row_buffer          7,479      3,571         1,752             0           4,445           155   17,406
u_update_crossbar          5,666      4,755         4,142           470          13,381           383   28,801
(top)                         36          0             0             0               0             0       70
Total                     89,439     28,137        14,416           808          55,682         1,474  190,066
========================  ======  =========  ============  ============  ==============  ============  =======

Clock trees
-----------

scripts/clock_report.tcl walks each tree from its port through buffers,
inverters and clock gates, and takes the clock arrival at every register and
memory clock pin from the timer at SS, FF and TT. TT is read as a third corner
beside the flow's two. Times are in ps from the clock port, late and early with
the derates.

========  ========  ==========  ================  ================
Clock     Stage     Buffers     Clock gates       Levels
========  ========  ==========  ================  ================
core_clk  CTS       1,278       12                10 to 12
core_clk  Final     1,278       12                10 to 12
cfg_clk   CTS       24          0                 10
cfg_clk   Final     24          0                 10
========  ========  ==========  ================  ================

No inverter is on either tree. Of the cfg_clk buffers, 7 are the flow's
balance buffers (clock_balance_*) and 17 the tree builder's. Levels count the
buffers and clock gates between the port and a sink.

Insertion delay, late arrival (min / mean / max) and the mean early arrival:

========  =========  ======  =======================  =======================  ==========
Clock     Sinks      Corner  CTS late                 Final late               Final early
========  =========  ======  =======================  =======================  ==========
core_clk  registers  SS      383.3 / 393.4 / 410.2    361.5 / 389.5 / 413.6    305.9
core_clk  registers  TT      279.5 / 291.6 / 308.5    267.6 / 289.2 / 310.0    229.2
core_clk  registers  FF      221.4 / 234.6 / 251.5    212.2 / 233.1 / 253.0    186.4
core_clk  memories   SS      386.0 / 394.7 / 410.0    373.9 / 393.4 / 413.4    311.5
core_clk  memories   TT      287.2 / 292.8 / 307.6    279.2 / 292.2 / 307.4    233.4
core_clk  memories   FF      230.3 / 235.7 / 250.0    225.6 / 235.6 / 248.3    189.8
cfg_clk   registers  SS      389.4 / 390.3 / 391.1    382.1 / 383.4 / 385.0    306.9
cfg_clk   registers  TT      273.9 / 274.9 / 275.7    268.8 / 270.2 / 271.6    217.0
cfg_clk   registers  FF      208.7 / 209.9 / 210.8    204.8 / 206.4 / 207.7    166.3
========  =========  ======  =======================  =======================  ==========

At SS the midpoint of the final core_clk register arrivals, (389.5 + 305.9) / 2 =
347.7 ps, is the 347.65 ps that the latest sign-off run gives as the core_clk
arrival. At TT and FF the two differ by 0.6 and 1.0 ps, and for cfg_clk at SS
by 1.8 ps (345.2 against 343.4 ps). The sign-off command leaves some sinks out
of its mean, and the difference was not traced further.

The 20 worst setup paths at SS, at both stages, all start at the drain_tready
port and end at u_update_crossbar.drain_tdata registers. A port is timed
against the clock path of the register that its budget counts from, and the
timer gives such a path no reconvergence credit, so the derates are paid on
the whole clock path, the shared part included:

=============================  =======================  ===============================
Figure                         CTS (estimated wires)    Final (SPEF)
=============================  =======================  ===============================
Slack of the 20 worst          -75.3 to -73.8 ps        -25.3 to -23.5 ps
Budget reference               u_phase_correlator       u_update_crossbar
                               .u_cross.common_top[14]  .g_quad[3].s2_refill_words[162]
Launch latency (late)          393.5 ps                 390.4 ps
Capture latency (early)        309.7 to 311.3 ps        317.9 to 320.3 ps
Launch cells after the branch  9                        9
Paid skew, mean                82.9 ps                  71.7 ps
Of which derates, mean         65.3 ps                  65.5 ps
=============================  =======================  ===============================

The 20 worst setup paths between registers at SS:

=============================  ======================  ========================================
Figure                         CTS (estimated wires)   Final (SPEF)
=============================  ======================  ========================================
Worst slack                    -33.0 ps                -14.2 ps
Worst path                     g_lane[1].u_blend_lane  u_update_crossbar
                               fy[3] to v5[10]         collect_select[3][1] to drain_tdata[240]
Launch cells after the branch  2 to 9                  6 to 9
Paid skew, mean                61.5 ps                 75.0 ps
Of which derates, mean         47.9 ps                 51.3 ps
=============================  ======================  ========================================

On the final layout 14 of these 20 run from fy to v5 inside one blend lane
(lanes 0 and 2, and one of lane 1). In 13 of them the launch and capture part
9 cells above the registers, for a paid skew of 85 to 94 ps. The paid skew is the late launch latency less the early capture
latency and the reconvergence credit. The share of the derates is found by
timing the same clock paths again without them.

A run with SS and FF alone (CLOCK_CORNERS="ss ff"), as the flow reads them,
gave the same clock figures on cts.odb and a worst slack of -76.9 ps instead of
-75.3 ps on the same paths and the same reference register. Why the third
corner moves these slacks by 1.6 ps was not found.

Hold buffer causes
------------------

scripts/hold_causes.tcl takes the worst hold path of every end over SS and FF
on final.odb with final.spef, timed with the flow's constraints (scan_en free,
as the repair saw it). A hold buffer counts once, under the first cause in the
table's order among the ends whose worst path passes it. The 812 buffers that
no end's worst path passes take the cause of the worst hold path through them.

===========  =======  ======  ======  ========  ==========  ===========  ============
Cause        Buffers  Shared  Ends    Buffered  Mean slack  Worst slack  Buffers per
                                      ends      (ps)        (ps)         buffered end
===========  =======  ======  ======  ========  ==========  ===========  ============
Memory       2,410    26      4,495   1,662     31.5        14.3         1.4
Scan shift   8,225    479     28,137  4,022     30.4        9.1          2.1
Scan enable  9        0       28,149  28,149    445.1       60.6         9.0
Input port   1,290    0       602     402       32.5        12.1         3.3
Output port  23       0       395     14        29.9        19.7         1.6
Functional   2,459    0       27,547  1,305     41.9        18.9         2.2
Total        14,416
===========  =======  ======  ======  ========  ==========  ===========  ============

Memory ends are the memories' input pins, scan shift ends the SI pins,
scan enable ends the SE pins of the registers and clock gates, and functional
ends are data pins launched by a register or a memory. On the functional ends
with hold buffers the clock skew against hold (late capture less early launch
latency, less the reconvergence credit) is 65.0 ps on average and 121.0 ps at
most. Shared counts the buffers that also serve a later cause.

The nine scan enable buffers lie on the worst hold path of every SE end, nine
to each, so they form one chain that the whole scan_en tree hangs from. The
slack of those ends is 445.1 ps on average but 60.6 ps at the worst, so this
report does not show the chain to be spare.

Picture
-------

scripts/render_layout.py draws every placed cell in its unit's colour, the
memories in a light tint of their unit's colour, and the clock tree in dark
grey, over the rows in light grey, which show the L-shaped core. Supply straps,
fill and taps are not drawn. A cell takes its unit from its instance name, or
by connection as in the table above. The pictures of final.def are
build/h-report/final.png (2529 by 1233 pixels, 0.25 um a pixel) and
build/h-report/final_small.png (800 pixels wide, for the README).

Checks and what was not checked
-------------------------------

``make reports-selftest`` passed: each script ran its small good case, and
failed on its bad one (an instance of no kind and a wrong component count for
the cell account, a DEF without nets for the picture, a cfg_clk that reaches
no register for the clock report, and a hold buffer on no path for the hold
causes).

* The logic of each unit is attributed by connection and was not compared with
  a hierarchical synthesis.
* The clock report and the hold causes use the place-and-route tool's timer,
  not the sign-off command's. Apart from the arrival means above, no figure
  was compared with sign-off.
* The worst path tables hold 20 paths each. At both stages the 20 worst over
  all ends come from one port.
* The clock report takes the rising arrival at every sink, and stops on a
  sink that a clock reaches inverted. Neither tree has an inverter, so this
  case has not been met.

At the end of closure
---------------------

The same targets on the closed layout, built from commit 4287153 and unchanged
up to the release (``make cell-account hold-causes clock-report
CLOCK_STAGE=final REPORT_DIR=build/reports``):

==============  =========  =======  =======  =======  =======  =======
Kind            Floorplan    Place      CTS    Route      ECO    Final
==============  =========  =======  =======  =======  =======  =======
Logic              91,846   89,904   89,904   89,904   89,904   89,904
Ties                    1       22       22       22       22       22
Registers          28,137   28,137   28,137   28,137   28,137   28,137
Clock gates            12       12       12       12       12       12
Memories               48       48       48       48       48       48
Clock buffers           0        0    1,117    1,117    1,117    1,117
Hold buffers            0       15    5,829   10,268   11,179   11,179
Port buffers            0      808      808      808      808      808
Repair buffers          0   55,165   55,165   55,165   55,188   55,188
Repair logic            0      880      880      880      880      880
Taps               14,825   14,825   14,825   14,825   14,825   14,825
Fill and decap          0        0        0  147,134  146,953  146,953
Total             134,869  189,816  196,747  348,320  349,073  349,073
==============  =========  =======  =======  =======  =======  =======

Hold buffers by cause, start and end of closure:

============  ======  ======
Cause          Start     End
============  ======  ======
Memory         2,410   1,301
Scan shift     8,225   7,026
Scan enable        9       5
Input ports    1,290   1,379
Output ports      23      26
Functional     2,459   1,442
Total         14,416  11,179
============  ======  ======

On the functional ends that have hold buffers the derated clock skew against
hold is 62.1 ps on average and 110.5 ps at worst (65.0 and 121.0 at the start).
The scan shift paths keep most of the buffers, since a chain's neighbours sit on
different leaf branches and the derates widen their skew at FF. core_clk now
reaches its registers at 325.9 to 361.2 ps late at SS (268.6 ps early mean), in
10 to 13 levels of 1,096 buffers under 12 clock gates; at the start it was 361.5
to 413.6 ps through 1,278 buffers. The 20 worst setup paths at SS pay 33.1 ps
of skew on average, 27.4 ps of it from the derates (71.7 and 65.5 at the start).

Release 1.2
-----------

The gated layout of release 1.2 (the release layout, final.def SHA-256
beginning 584a97a988491b3a), by ``make cell-account report-picture`` on its
build folder. Synthesis gave 117,778 cells, 28,310 of them registers and 186
clock gates::

   kind               floorplan       place         cts       route         eco       final
   logic                  89233       87470       82038       82038       82038       82038
   ties                       1          22          22          22          22          22
   registers              28310       28310       28310       28310       28310       28310
   clock gates              186         186         186         186         186         186
   memories                  48          48          48          48          48          48
   clock buffers              0           0        2066        2066        2066        2066
   hold buffers               0          16       14527       18066       23089       25381
   port buffers               0         808         808         808         808         808
   repair buffers             0       54970       57266       57266       57345       57368
   repair logic               0        1034        8200        8200        8200        8200
   taps                   14825       14825       14825       14825       14825       14825
   fill and decap             0           0           0      144823      142451      141135
   total                 132603      187689      208296      356658      359388      360387

Against the layout of commit 2762194 above, the floorplan holds 2,613 fewer
logic cells (89,233 against 91,846; the stages' load enables became clock
gates), 173 more registers (the gates' enable flops among them) and 174 more
clock gates. Hold buffers rose from 14,416 there, and 11,179 in release 1.0, to
25,381: the input-port and scan-shift paths that bind the release layout's
timing carry most of them (runs/power_release.rst). The scan order after the
clock tree, which would let neighbours share a leaf, was not reworked.

After release 1.2
-----------------

The layout of commit 61f75c2 (the committed views' layout, final DEF md5
b0829eac, trial E33), by ``make cell-account`` on the clean build of that
commit, from the same netlist::

   kind               floorplan       place         cts       route         eco       final
   logic                  89233       87470       85941       85805       85805       85805
   ties                       1          22          22          22          22          22
   registers              28310       28310       28310       28310       28310       28310
   clock gates              186         186         186         186         186         186
   memories                  48          48          48          48          48          48
   clock buffers              0           0        2066        2066        2066        2066
   hold buffers               0          16        7021       11803       11803       11794
   port buffers               0         808         808         808         808         808
   repair buffers             0       54970       61419       64543       64556       64562
   repair logic               0        1034        2140        2130        2130        2130
   taps                   14825       14825       14825       14825       14825       14825
   fill and decap             0           0           0      142082      142079      142049
   total                 132603      187689      202786      352628      352638      352605

Against release 1.2, the clock-tree stage ends with 7,021 hold buffers instead
of 14,527 and the final layout with 11,794 instead of 25,381: once the tree is
built the scan chains are ordered by leaf net, so that most shift neighbours
share a leaf (2,603 leaf changes along the chains, from 14,593). The order's
clean-up takes 2,138 buffers and inverters that drove only SI pins out of the
logic at the clock-tree stage. Repair buffers rose from 57,368 to 64,562.

Release 1.3
-----------

The layout of release 1.3 (final DEF md5 da04e5c4, the mended netlist of
119,192 cells), by ``make cell-account`` on the build of its third trial, whose
final DEF equals the release run's::

   kind               floorplan       place         cts       route         eco       final
   logic                  90583       88446       86432       86432       86432       86432
   ties                       1          22          22          22          22          22
   registers              28374       28374       28374       28374       28374       28374
   clock gates              186         186         186         186         186         186
   memories                  48          48          48          48          48          48
   clock buffers              0           0        2120        2120        2120        2120
   hold buffers               0          27        8621       14422       15784       16509
   port buffers               0         808         808         808         808         808
   repair buffers             0       55607       61010       61010       61043       61100
   repair logic               0        1189        2468        2468        2468        2468
   taps                   14825       14825       14825       14825       14825       14825
   fill and decap             0           0           0      137732      137338      136867

Against the layout of commit 61f75c2, the clock-tree stage ends with 8,621 hold
buffers instead of 7,021, routing with 14,422 instead of 11,803, and the ECO
stage's hold repair adds 1,362 that pad 2,241 ends which met hold by too little
for coupling, so the final layout holds 16,509 against 11,794. Repair buffers
fell from 64,562 to 61,100. The registers rose by 64, mostly the forward flags
that now travel through the delay lines of the FFT's stages.

Release 1.4
-----------

The layout of release 1.4 (final DEF md5 c3620cb5, the same netlist), by ``make
cell-account`` on the build whose final DEF equals the release run's::

   kind               floorplan       place         cts       route         eco       final
   logic                  90583       88446       86432       86432       86432       86432
   ties                       1          22          22          22          22          22
   registers              28374       28374       28374       28374       28374       28374
   clock gates              186         186         186         186         186         186
   memories                  48          48          48          48          48          48
   clock buffers              0           0        2120        2120        2120        2120
   hold buffers               0          27        8621       13348       14971       15528
   port buffers               0         808         808         808         808         808
   repair buffers             0       55607       61010       61253       61285       61332
   repair logic               0        1189        2468        2468        2468        2468
   taps                   14825       14825       14825       14825       14825       14825
   fill and decap             0           0           0      138773      138285      137916

The stages up to the clock tree are those of release 1.3. With the trunk held to
M5 to M7 the routing stage ends with 13,348 hold buffers instead of 14,422, and
the final layout holds 15,528 against 16,509.

Release 1.5
-----------

The layout of release 1.5 (final DEF md5 bbc95eb1, the same netlist), by ``make
cell-account`` on the build whose final DEF equals the release run's, counts the
same cells of every kind at every stage as release 1.4's: 15,528 hold buffers,
2,120 clock buffers and 350,059 instances in the final layout. Its final stage
changed one cell's size, ``clkbuf_1_0_0__032434_`` from BUFx8 to BUFx16f.
