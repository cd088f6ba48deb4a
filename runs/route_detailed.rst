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
   * - Setup WNS at SS, global-route estimates (ps)
     - not taken (extraction stopped on the shorts)
     - -166.7
   * - Hold WNS at FF, global-route estimates (ps)
     - not taken
     - -1.4
   * - core_clk skew, extracted, SS / FF (ps)
     - not taken
     - 55.6 / 41.5

The skew figures come from ``scripts/check_skew.tcl`` on the routed DEF with
an extracted SPEF. The slacks were taken on the global-route estimates (see
below). The worst setup end was the accumulate register
of a bank, ``g_bank[2].u_bank_unit.wb_sum[50]``, behind the memory's 257 ps
clock-to-output and a full adder cell of 129 ps. The hold miss was a scan input
and led to the hold margin of 10 ps (see the global routing record).

Ports on strap ends
-------------------

The first route of the 120,044-cell netlist ended with 4 violations after
17 rounds, in which the count fell to 0 twice and rose again. One of them was
the scan input ``scan_in[26]``, whose M5 pin on the notch's south edge stood
straight above the end of an M5 VDD strap, 0.071 um away::

   violation type: Metal Spacing
           srcs: net:scan_in[26] net:VDD
           bbox = (395.2320, 155.8130) - (395.2560, 155.8840) on Layer M5

The floorplan places the ports without regard to the straps, so such a pin can
come on any die size. The route stage now moves every port that has a supply
wire of its own layer within 0.1 um one track at a time along its edge until it
is clear (``clear_pins_of_supply``). On this netlist it moved four scan ports on
the notch's south edge by 0.048 to 0.192 um. A route that ends with violations
is also taken up again from its wires, up to twice. A second call on the route
above took 55 s and left only the pin.

Clock buffers and extraction
----------------------------

The same run built the clock tree from LVT buffers in place of RVT. The tree
builder reported a latency of 355.7 to 379.8 ps at SS, against 475.0 to 497.0 ps
with RVT buffers on the 111,115-cell netlist. A path that shares little of the
tree, such as one from a port, pays the derate spread on all of that latency.

The route stage's timing was first taken after ``extract_parasitics`` alone,
which left the timer on the global-route estimates (setup WNS -106.9 ps at SS).
The flow now writes the extraction as SPEF and reads it back, in the route and
the final stage alike.

Run on the 120,044-cell netlist
-------------------------------

This run took the netlist of that time through all stages with the stack gap,
the pin clearance and the LVT clock tree: floorplan 5 s, placement 4 min, clock
tree 9 min 25 s, route 8 min 12 s (detailed route 6 min 15 s, then 3 violations
and a second call of 1 min 24 s to 0), final stage 17 s and GDS merge
2 min 21 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - 111,115 cells, RVT clock tree
     - 120,044 cells, LVT clock tree
   * - Clock tree latency at SS (ps)
     - 475.0 to 497.0
     - 355.7 to 379.8
   * - Setup WNS at SS after the tree (ps)
     - -122.4
     - -31.8
   * - Router violations
     - 0
     - 0
   * - Setup WNS at SS, routed (ps)
     - -166.7 (estimates)
     - -40.4 (extracted)
   * - Setup TNS at SS, extracted (ps)
     - not taken
     - -1,104.6
   * - Hold WNS at FF / SS, routed (ps)
     - -1.4 / +0.8 (estimates)
     - +3.9 / +16.0 (extracted)
   * - core_clk skew at SS / FF (ps)
     - 55.6 / 41.5
     - 47.8 / 29.0
   * - Standard cell area (um2)
     - not taken
     - 69,710 (58% of the core)

The skew comes from ``scripts/check_skew.tcl`` on the final DEF and SPEF. The
worst setup end is ``u_update_crossbar.drain_tdata[210]``, fed from the drain
register of ``g_bank[7]`` across the die, whose clock arrives 58 ps before the
launching register's (15 ps of it shared).

The flow's own run (``make route`` and ``make check-layout`` in
``build/layout``, on the same netlist and the committed scripts) took 21 min
from the floorplan to the gate's report and gave the same figures: the first
detailed route call left 3 violations after 7 min, the second cleared them in
1 min 54 s, and the gate passed with the setup miss named in the pending list.

Not checked here
----------------

The routed netlist was not proved equal to the RTL here, and the sign-off
routing check was not run on these layouts.
