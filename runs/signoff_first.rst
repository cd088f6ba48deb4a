First whole sign-off run
========================

This was the first ``signoff run signoff/tigress_ste.toml`` over every group, in
both modes, on the routed layout of the frozen 120,044-cell netlist (the final
DEF and GDS of ``make gds``, copied into ``build/layout``). It ran with four
cores. The lines below are copied from its log.

Result by group
---------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 107 s
   FAIL  structure    4 of 6 items passed, 141 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  crossings    4 of 4 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 891 s
   FAIL  electrical   6 of 13 items passed, 1340 s
   PASS  parasitics   3 of 3 items passed, 1344 s
   FAIL  slack        35 of 36 items passed, 1354 s
   PASS  corners      11 of 11 items passed, 1355 s
   PASS  equiv        6 of 6 items passed, 1431 s
   PASS  bench        14 of 14 items passed, 1921 s
   PASS  coverage     3 of 3 items passed, 1925 s
   PASS  rtl          7 of 7 items passed, 2328 s
   PASS  power        4 of 4 items passed, 3204 s
   PASS  macros       15 of 15 items passed, 4251 s
   FAIL  ir           1 of 2 items passed, 4253 s

Misses
------

Setup at SS in func mode misses on 64 of 60,781 ends::

   fail setup/func/SS: -0.033504 ns (at least 0), g_bank[3].u_bank_unit.u_sram.u_macro/rd_out[40]
     to g_bank[3].u_bank_unit.drain_data[40]$_DFFE_PP_/D; 64 of 60781 endpoints miss, by 0.6482 ns in all

The worst ends are the drain path: a bank's memory read into its drain register,
and from there across the die into the crossbar's drain port registers, whose
clock arrives ahead of the banks'. Hold passed in both modes at every corner, and
setup passed in shift mode. The memory paths rest on typical-only timing views
and are estimates.

Slew exceeds 80 ps on 26 pins at SS, worst a lane's clock-gate enable::

   fail slew/func/SS: 26 pins over; worst g_lane[0].u_blend_lane.u_clock_gate.u_icg/ENA 0.176 ns (at most 0.08)

The enable flop drives its gate over a long wire, and the flow repairs no design
rules after routing. The ports have no buffers yet::

   fail port_buffers: 47 ports meet logic with no buffer or pad between

Static IR drop on VDD is over its 2% limit::

   fail drop/VDD: 2.8204 % (at most 2), 19.7 mV at rebuffer46496 (409.482, 156.33)

The worst point is the east end of the lane band, just below the notch, farthest
from the M9 pin shapes that feed it. VSS passed.

The structure check found the AXI4-Lite response outputs constant and 14 inputs
unread (address bits 1:0, write data 31:24, the top write strobe and
``refill_tlast``). The interface document specifies all of them, so the
configuration now lists them under ``[[allow]]`` with that reason; the next run
shows whether the names match.

Not finished
------------

The DRC, routing, antenna, clock, gate-level simulation and mutant checks, and
the rest that come after them, were still running when the run was stopped, so
this run has no verdict. The DRC works in 250 windows; 21
had finished, and their reports hold markers of the via enclosure and spacing
rules (V5.M6.AUX.2 most often), which were not compared with a stock block's
yet. A run of ``--only drc`` on its own, with more cores, comes next.

Next
----

* Place the drain port registers beside the drain pins and balance their clock
  with the banks' drain registers, or give them useful skew.
* Repair design rules after the detailed route, on the enable nets of the clock
  gates first.
* Buffer the ports in the flow.
* Add M8 and M9 straps or supply pins over the east end of the lane band.
