Second whole sign-off run
=========================

``signoff run signoff/tigress_ste.toml -j 8`` over every group, in both modes,
on the layout of commit e7bfcc2 (``make gds``: the new grid, the port buffers
and the ECO stage, runs/grid_ports_eco.rst). The layout scripts were then moved
onto the tools/ procedures (commit a39e06e); a clean build of that commit in
CI gave the same placed, routed and ECO DEF files, byte for byte. The lines
below are copied from the run's log; notes on the scan inputs are left out.

Result by group
---------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 112 s
   PASS  size         2 of 2 items passed, 121 s
   PASS  bench        14 of 14 items passed, 158 s
   PASS  placement    4 of 4 items passed, 210 s
   PASS  structure    7 of 7 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  grid         7 of 7 items passed, 296 s
   PASS  crossings    4 of 4 items passed, 646 s
   PASS  equiv        6 of 6 items passed, 730 s
   PASS  lvs          7 of 7 items passed, 1212 s
   FAIL  electrical   13 of 15 items passed, 1639 s
   PASS  parasitics   3 of 3 items passed, 1656 s
   OPEN  slack        35 of 36 items passed, 1668 s
   PASS  corners      11 of 11 items passed, 1671 s
   PASS  macros       15 of 15 items passed, 1918 s
   PASS  rtl          7 of 7 items passed, 2549 s
   PASS  gatesim      20 of 20 items passed, 3073 s
   PASS  power        4 of 4 items passed, 3435 s
   PASS  routing      6 of 6 items passed, 3788 s
   FAIL  ir           2 of 3 items passed, 4002 s
   PASS  mutants      2 of 2 items passed, 5213 s
   PASS  exceptions   3 of 3 items passed, 5436 s
   PASS  constrained  19 of 19 items passed, 5439 s
   PASS  clocks       16 of 16 items passed, 5439 s
   PASS  sdc          23 of 23 items passed, 5441 s
   FAIL  drc          3 of 4 items passed, 5726 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tigress_ste (not signed off): 24 passed; failed: ir, drc, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 95 min 56 s of wall time.

What passed that had failed
---------------------------

Electrical and IR drop failed only on their pending rows, which named misses
that were gone::

   fail pending/slew/*: nothing fails under the pending row tigress_ste:electrical:slew/*: remove the row
   fail pending/port_buffers: nothing fails under the pending row tigress_ste:electrical:port_buffers: remove the row
   fail pending/drop/VDD: nothing fails under the pending row tigress_ste:ir:drop/VDD: remove the row

The worst slew at SS is 69.8 ps against 80 ps (``_148902_/A``). Static drop is
1.21% (8.49 mV) on VDD and 1.16% (8.10 mV) on VSS, fed over the 39 M9 pin
shapes of each. The three rows are removed. The gate-level check passed the
bench on the synthesized and the final netlist from three random starts and
from all ones (20 of 20), and the clock, routing and mutant groups passed.

Misses
------

Setup at SS in func mode::

   fail setup/func/SS: -0.019834 ns (at least 0), drain_tready to u_update_crossbar.drain_tdata[41]$_DFFE_PP_/D;
     124 of 60781 endpoints miss, by 1.141 ns in all

By end group (from the run's timing table): 99 crossbar drain registers to
-19.8 ps, all from drain_tready; u_core_reset.first_n -8.3 ps (core_rst_n);
u_position_solver.pos_valid -7.9 ps and pos_taken -1.4 ps (pos_ready); 16 lane
vertical-blend registers (v5) to -6.8 ps; three refill port registers to
-5.5 ps (refill_tdata); one lane tag register's scan input -5.4 ps (scan_in);
one h0_3 register -4.9 ps; one collect_select register -3.4 ps. Setup passes at
TT (+75.8 ps) and FF (+118.9 ps) and in shift mode (+1,609.6 ps at SS); hold
passes everywhere, worst +4.1 ps at FF.

drain_tready's pin sits at x = 406.5 um, at the east end of the drain data
pins (216.3 to 406.2 um), and the registers that it enables spread over the
whole span, 218 um from the pin. Placing the handshake pins in the middle of
the data pins is the next floorplan change.

DRC beyond the rules that stock blocks break::

   fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction perpendicular
     to the M1 length' at (205.17, 114.88) in tigress_ste, (221.69, 201.56) in tigress_ste,
     (30.64, 105.70) in tigress_ste and 1 more; stock blocks have none

Each marker is on a V0 cut inside a kit cell (three OAI21x1, one OR2x2), where
the router widens the cell's M1 pin as it enters. In the GDS, at (205.17,
114.88) the cell's V0 spans x = 205.161 to 205.179 um, while the router's M1 and
its two V1 cuts on that pin sit at 205.164 to 205.182 um, 3 nm east, with 7 nm
patches on the west side: the M1 over the cut is 25 nm wide, against the 18 nm
of the V0. The second marker, at (221.69, 201.56), has the same shapes. The deck ran on 250 of the
die's 1,247 windows; 189,802 markers lie in 18 rules that stock blocks break too
and are not judged.

The record check had no runs/signoff.csv to compare with; a run with
``--record`` writes it.

Run with the pending rows brought up to date
--------------------------------------------

The same run again, ``signoff run signoff/tigress_ste.toml -j 10 --record``, on
the same layout after the three rows had been removed and the DRC row added
(commit af411b5; the design and the layout unchanged), took 86 min of wall time
and ended::

   PASS  electrical   13 of 13 items passed, 1418 s
   OPEN  slack        35 of 36 items passed, 1439 s
   PASS  ir           2 of 2 items passed, 3495 s
   OPEN  drc          3 of 4 items passed, 4511 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tigress_ste (not signed off): 26 passed; open: drc, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

All other groups passed as in the run above, with the same figures. The sign-off
command wrote runs/signoff.csv; later runs compare their main figures with it.
