Mends of the correlator, the row buffer and the saturation interrupts
=====================================================================

Simulation against the specification found three faults in the RTL and one in
the flow's final stage. Each RTL fault has a test of its own that failed before
the mend and passes after it. The mended netlist was laid out once more, and the
final stage now times every endpoint.

RTL faults and their tests
--------------------------

The delay-feedback stage of the correlator's FFT tagged the head of its delay
line, which belongs to the block before, with the forward flag of the sample
entering. The last column-pass line of the neighbour's spectrum was therefore
halved as an inverse pass. The flag now travels through the delay line with its
samples.

The row buffer's window memory has one port. A beat bypassed it only with the
memory empty and no read pending, so after a lane stall at eight lanes the
memory alternated one write and one read, and the stream ran at one beat in two
cycles to the end of the tile. A beat offered in the cycle when the memory's last
read data lands in the output queue now enters the queue behind it.

A saturation at the edge of a W1C write of its IRQ_STATUS bit was never
reported when the flag was clear (the engine cleared it at the next core_clk
edge, which cfg_clk does not sample), and one just after the write left the flag
set with its bit clear, so that no later saturation was reported either. Each
saturation now crosses as an event of its own, held for two core_clk cycles, and
a saturation at the write's edge keeps the flag set.

=====================  ==========================================  ====================  ====================
Test                   Input                                       Before the mend       After
=====================  ==========================================  ====================  ====================
``make unit-corr``     8 pairs large in column 63 (corr_edge set)  0 of 8 match          8 of 8 match
``make unit-front``    12-block tiles at full rate with stalls     block 4: 1,024        12 blocks in 6,150
                       (eight lanes)                               cycles, 32 errors     cycles, PASS
``make rate``          3 tiles of 33 x 33 blocks at full rate      862,740 cycles a      568,484 (eight),
                                                                   tile (eight lanes)    1,123,864 (four)
``make sat-clear``     saturation from 5 edges before to 5 after   12 of 66 runs fail    66 of 66 pass
                       a W1C write, 3 start states, both flags
=====================  ==========================================  ====================  ====================

With the next tile's pairs after windows 100 and 300, as in the bench run
workload, ``make rate RATE_ARGS="+left_at=100 +top_at=300"`` read 560,906
cycles a tile at eight lanes and 1,117,707 at four. The default places them
after windows 2 and 4, where the second pair waits about 6,000 cycles behind the
busy patch buffer. The released bench passes unchanged on the mended RTL (12
runs, ``make bench-verilator``, 39.9 s).

``make reset-latency`` measures the first transfer after each reset, counted
from the first edge that samples the reset high as edge 0: the first tile beat
at core_clk edge 5 after ``core_rst_n``, the first read address at cfg_clk edge
4 after ``cfg_rst_n``, and the first tile beat at core_clk edge 10 after
``cfg_rst_n``, at both phases of the release and for reset lengths of 16 to 64
core_clk cycles. Counted from ``core_rst_n`` with both resets released together,
the tile beat comes at edge 10 or 11 by phase.

The final stage's false path
----------------------------

For the round on the outputs under the stand-alone reading, the final stage set
``set_false_path -to`` every register data pin and every input of the memories
and clock gates, and restored the mode by reading its constraints again. Reading
the constraints again removes no exception, and ``unset_path_exceptions`` with
``-setup`` or ``-hold`` alone leaves one set for both in force. In a
three-register case in OpenROAD, three ends were timed under the mode's SDC, one
under the false path, one after ``unset_path_exceptions -setup`` and ``-hold``,
and three after ``unset_path_exceptions -to`` without either. The repeater round
and the final report of every layout since trial E10 therefore timed outputs and
scan inputs alone, so the flow columns of trials E10 to E33
(runs/power_release.rst) and the flow figures of release 1.2 cover those ends
only. The sign-off figures time every endpoint.

The stage now removes the exception by name before reading the constraints, and
stops unless register D pins are among the worst 1,000 setup and hold ends
(scripts/register_ends.tcl). The check failed on the three-register case with
the false path in force and passed without it. On the final layout below it
found 1,140 of the worst 1,515 setup ends and 592 of the worst 1,753 hold ends
on register D pins.

Layouts of the mended netlist
-----------------------------

Synthesis gave 119,192 cells (117,730 before). Each trial ran ``make gds
THREADS=8`` in a build folder of its own.

The first stopped in the clock-tree stage: the scan order traced chain 11 only
to its 193rd flop, whose QN fed the next SI through a CKINVDCx20 that the
placement repair had put in a select's buffer tree, and the trace knew
buffers and inverters by the names BUF, INV and HB alone. Clock inverters now
count as well (commit 3c01e85).

The second reached the final stage, which now timed every endpoint: setup -12.5
ps at SS (3 ends), hold +8.0 ps at FF. Sign-off's slack group read the same
path at -13.2 ps::

   fail setup/func/SS: -0.013207 ns (at least 0),
   g_bank[3].u_bank_unit.u_sram.u_macro/rd_out[36] to g_bank[3].u_bank_unit.wb_sum[55]$_DFF_P_/D

Bank 3's memory clock arrived at 379.0 ps late at SS and its write-back
registers' at 292.8 ps. The memory's clock passes its own gate and a BUFx16f,
and the gate hung on a BUFx4 leaf buffer of 39 ps at the end of a slow branch
(a BUFx4 of 52 ps at level 4). The read path itself is the forward select, the
24-bit add and the saturation, 324 ps after the memory's 257 ps. Swapped in a
session on that layout, the gate in SLVT and its driver at BUFx12f took the path
to +16.9 ps. One clock pin read 50.8 ps at SS behind a bank's write-back gate
(ICGx8DC, the largest gate) against the 50 ps limit, and the skew was 57.5 ps.

The final stage now takes the clock of each memory whose read path is within the
setup margin earlier before its repair rounds (gate in SLVT, the gate's driver
at BUFx12 or more), and swaps a gate that drives a clock pin over the aim for its
SLVT twin (commit c823b98). The third trial, the final stage run again on the
second's ECO database, moved banks 3 and 12:

==========================  ============  ===========
Figure                      Second        Third
==========================  ============  ===========
Flow setup at SS            -12.5 ps      +6.8 ps
Flow hold at FF             +8.0 ps       +8.1 ps
Sign-off setup at SS        -13.2 ps      +8.3 ps
Sign-off hold at FF         not judged    +3.4 ps
Skew at SS                  57.5 ps       59.1 ps
Worst clock pin at SS       50.8 ps       46.5 ps
==========================  ============  ===========

On the third trial the own checks read skew 59.1 ps at SS, 48.2 at TT and 46.0
at FF, the worst clock pin 46.5 ps, SLVT 16.1% of 198,019 standard cells, scan
flush passed on 32 chains of 28,374 flops, and the routed netlist EQUIVALENT to
the RTL. The trunk read 94.1% of 5,361.3 um on M5 to M7, against 95%: of the
314 um off those layers, 121 um lie in 144 nets under 10 um, and 88 um in six
leaf nets of 11 to 17 um that feed clock gates, which the router may lay on
every signal layer. The route stage already read 94.4%. Sign-off's worst hold
end is a bank drain chain (``g_bank[4].drain_data[15]`` to
``g_bank[2].drain_data[11]``) at +3.4 ps at FF, which the flow read at +8.1.

The cell account shows 16,509 hold buffers against 11,794 on the layout of
commit 61f75c2: 8,621 at the clock-tree stage (7,021), 14,422 after routing
(11,803), and 1,362 more in the ECO, whose hold repair padded 2,241 ends that
met hold by too little for coupling. The cell area rose to 26,679 um2 from
25,998, 2.6% and over the record's 2%, so ``signoff run --only
placement,routing --record`` on that build renewed the cell area and the wire
length (1.49132e6 um).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8
HANDOFF_THREADS=8`` on a clean clone of commit 9bf0524 (19:03 to 20:30, 88
minutes, beside a CI dry run) rebuilt synthesis, the layout (final DEF md5
da04e5c4, equal to the third trial's) and the views, and its sign-off run ended
SIGNOFF FAIL with 28 groups passed and the record alone failed::

   FAIL  record       17 of 18 items passed
           fail standard_cell_power_mw: 66.392, recorded as 68.314 (within 1.37)

The standard cells drew 2.8% less than the record held for release 1.2's
layout, which no earlier run had renewed. Among the passed groups: rebuilt (the
committed views equal the rebuilt ones), equiv, gatesim, slack (setup +8.3 ps,
hold +3.4 ps), electrical, drc, lvs, ir (0.99% on VDD, 0.94% on VSS), power
(253.5 mW; clock 15.5, sequential 25.0, combinational 25.8, memories 187.2),
mutants (27 of 30 and 18 of 20 caught) and goals. The own checks of that build
passed on the long-life set-up, the four-state reset, SLVT (16.1%), skew (59.1,
48.2 and 46.0 ps at SS, TT and FF, worst clock pin 46.5 ps), scan flush,
equivalence and the outputs under the stand-alone SDCs (+5.7 ps of setup at SS
on ``scan_out[8]``, +11.0 ps of hold at FF on ``drain_tdata[14]``), and failed on
the trunk (94.1%). ``signoff run --only bench,placement,power,goals --record``
on that build renewed the power figures.

The same command on a clean clone of commit 82c6671, which holds the renewed
record (20:58 to 22:22, 85 minutes), rebuilt the same layout (final DEF md5
da04e5c4) and ended SIGNOFF PASS with 29 groups passed and nothing open, at the
same figures.

The clock report of that build (``make clock-report CLOCK_STAGE=final``) reads
the registers' insertion delay at SS at 298.7 to 352.5 ps without derates (mean
323.9) and 332.9 to 392.0 ps with them (mean 360.3), over the specification's
320 ps; release 1.2 read 303.6 to 359.8 ps with derates.

The CI dry run of commit 9bf0524 (``.ci/run`` on a clean clone, empty HOME,
THREADS=4, beside the release run) failed its layout gate on the ECO database, where bank 3's read path
missed setup by 10.8 ps before the final stage's memory clock step. The gate and
CI now judge the final stage (commit d5d975a); the final stage writes its gate
report after the layout is saved, and the same clone's final DEF stayed
da04e5c4 with the gate passing at setup +6.8 ps and hold +8.1 ps.
A CI dry run of commit 4224872 the same way, beside the second release run's
start and the power record run, ended ``ci: PASS`` in 44 minutes; later commits
change the record, a report script and documents.
