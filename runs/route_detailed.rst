Detailed routing
================

The detailed route runs on M1 to M7 with 8 threads, after the rows are filled,
and the route stage then writes ``route_checks.rpt`` for the layout gate
(``make check-layout``).

Fillers of every threshold voltage
----------------------------------

The first route of the 104,252-cell netlist stopped at the fill step: the filler
list held only RVT cells, and the placer refused to fill the gaps next to SLVT
cells with them (no filler for that implant). The list now holds the filler and
decap cells of RVT, LVT and SLVT.

Memories that abut
------------------

The next route of that netlist closed global routing without overflow, and the
detailed router came down from 12,378 violations after its first pass to 35 in
5 min 37 s, where it stopped with the statement that the layout does not close.
All but one of the 35 lie on M4 where two memories of a stack meet, at
y = 44.016 um in the bank array and y = 194.304 um in the west memory array, at
the pin edge of each upper memory::

   violation type: Metal Spacing
           srcs: net:_030362_ inst:g_bank\[0\].u_bank_unit.u_sram.u_macro
           bbox = (58.1680, 44.0160) - (58.1920, 44.0640) on Layer M4

The floorplan stacked each pair of memories with no gap (the lower bank memory
from y = 2.016 um, 42.0 um tall, the upper from 44.016 um). The lowest pin of a
memory, ``rd_out[0]``, lies 0.048 um above its lower edge, and the whole memory
is an M4 obstruction. The technology LEF asks 0.072 um between wide M4 and any
other M4, so every wire that lands on the upper memory's ``rd_out[0]`` breaks
the spacing to the lower memory. No routing setting can cure this.

The floorplan script must leave a gap between the two memories of a stack. The
run below placed the upper memory of each stack 0.192 um higher (two steps of
the 0.096 um memory grid, so that the pins stay on the M4 tracks), with a copy
of the floorplan script changed only in that respect.

Run on the 111,115-cell netlist
-------------------------------

This run took the netlist of that time through all four stages with the flow
of this record and the stack gap: floorplan 4 s, placement 3 min, clock tree
7 min, route 3.5 min (global route, hold repair, incremental route, detailed
route with 8 threads and the reports).

.. list-table::
   :header-rows: 1

   * - Figure (route stage)
     - Memories abutting (104,252 cells)
     - Stack gap (111,115 cells)
   * - Global route overflow
     - 0
     - 0
   * - Hold buffers at global route
     - 5,385
     - 5,307
   * - Router violations at the end
     - 35
     - 0
   * - Unrouted nets
     - not counted
     - 0
   * - Setup WNS at SS, extracted (ps)
     - not extracted (shorts)
     - -166.7
   * - Hold WNS at FF, extracted (ps)
     - not extracted
     - -1.4
   * - core_clk skew, extracted, SS / FF (ps)
     - not extracted
     - 55.6 / 41.5

The skew figures come from ``scripts/check_skew.tcl`` on the routed DEF with
the SPEF of the same session. The worst setup end was the accumulate register
of a bank, ``g_bank[2].u_bank_unit.wb_sum[50]``, behind the memory's 257 ps
clock-to-output and a full adder cell of 129 ps. The hold miss was a scan input
and led to the hold margin of 10 ps (see the global routing record).
