Grid, port buffers and the ECO stage
====================================

Three misses of the first whole sign-off run (runs/signoff_first.rst) were
taken up on the layout of the frozen 120,044-cell netlist: static IR drop on
VDD, ports without buffers, and setup and slew after routing. This record gives
the diagnosis of each, the trials that decided the fix, and the flow run that
carries all three.

Static IR drop
--------------

The first whole run read 2.82% (19.7 mV) on VDD against 2%. The drop map that
the sign-off command wrote (its VDD voltage file, binned by 20 um) had two hot
places:

* A line of 170 um along y = 156.33 um, from the notch's west corner to the
  east edge, rising from 11 to 19.7 mV eastward. This is the top row under the
  notch. Its VDD rail lies 54 nm below the notch's routing blockage, and the M5
  straps of the lower-right region stop at y = 155.813 um, short of the
  blockage, so they never cross that rail (the VSS straps reach 156.083 um and
  cross the VSS rail below it). The row was fed only along the rail from the
  west arm.
* The east column of bank memories (18.5 mV at g_bank[30]). The M7 straps, which
  land the via stack from M6 to M8, stood 21.6 um apart, and the east memories'
  current ran up to 20 um along the 0.288 um M6 straps to the nearest one.

A trial rebuilt the grid on the routed layout of the first run, with the sign-off
command's instance powers, layer resistances and M9 pins as sources, and solved
it again with OpenROAD's analyzer (a copy of the command's own analysis script,
in build/, not committed):

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
     - Worst away from the notch row
   * - M7 to M9 straps every 21.6 um (as built)
     - 19.74 mV (2.82%)
     - 18.47 mV (2.64%), g_bank[30]
   * - M7 to M9 straps every 10.8 um
     - 17.84 mV (2.55%), the notch row
     - 8.68 mV (1.24%)

The fix has both parts: straps every 10.8 um (flow/settings.tcl), and the
floorplan now cuts a row whose top rail runs within 0.1 um of the notch's lower
edge at the notch (scripts/floorplan.py), which leaves a VSS rail on top that the
VSS straps do reach.

Port buffers
------------

The first whole run found 47 ports that meet logic with no buffer between (the
first named: axil_araddr[10], [11], [2], [3], [4]). The place stage now runs
``buffer_ports -inputs -outputs`` after global placement; it inserted 445 input
and 363 output buffers. Placed WNS at SS went from +12.0 to -1.8 ps.

ECO stage on the routed database
--------------------------------

The route stage repairs hold on global routes only, so setup and slew were left
as the clock-tree stage left them, and extraction then found setup -40.4 ps and
57 pins over their slew or load limits. flow/eco.tcl now takes the routed
database, extracts, repairs slew, and runs the place-and-route tool's rounds of
repair on extracted wires, each of which routes the changed nets again and is
taken back if it loses.

Trial on the routed database of the first run (three rounds, setup margin 10 ps,
hold margin 5 ps), in 14 minutes:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Before
     - After
   * - Setup WNS at SS
     - -39.9 ps
     - -0.8 ps
   * - Setup TNS at SS
     - -1,239.9 ps
     - -0.8 ps
   * - Hold WNS at FF
     - +3.9 ps
     - +10.0 ps
   * - Pins over slew or load limits
     - 57
     - 1 (a clock leaf buffer's input, 51.5 ps against 50)

Flow run with all three
-----------------------

``make gds`` from the frozen netlist with the new grid, the port buffers and the
ECO stage (commit e7bfcc2). Flow figures at SS with the long-life derates, hold
at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Placement
     - -1.8
     - -1.8
     - -11.1 (repaired at the clock tree)
   * - Clock tree, after repair
     - -66.4
     - -8,372.1
     - +3.4
   * - Route, extracted
     - -45.3
     - -2,357.1
     - +3.2
   * - ECO, extracted
     - -15.2
     - -1,097.0
     - +4.2

The route and the ECO left no router violation (the ECO's own DRC check on the
whole layout: 0), no unrouted net and no antenna violation. The worst ends after
the ECO, from the place-and-route tool's ``report_failing_paths``:

* drain_tready into the crossbar's drain registers, -15.2 ps: the port's input
  delay (310 ps) leaves 380 ps for a fanout of some 260 register enables, 218 um
  across the die;
* the lanes' vertical-blend registers (v5, h0_3) from the fraction registers,
  -13.7 ps: 430 to 480 ps of logic, with the capture clock 50 to 94 ps ahead of
  the launch under the derates (the clock cells' late and early derates are
  1.1235 and 0.9215 on a tree of 350 ps);
* output ports (scan_out, pos_data, drain_tdata) and inputs (core_rst_n,
  pos_ready, refill_tdata, scan_in), -0.5 to -12.5 ps, which meet their budgets
  only with a tree of less latency.

The ECO's rounds were each routed and extracted again; most later rounds were
taken back for too little gain. What limits closure here is the tree's latency
under the long-life derates, not the repair: a layout with a shorter tree is the
next step.

Two trials on the same floorplan, in build/ and not committed, did not help and
were dropped: pricing area lower (``set_opt_config -area_per_period 20``) in
every stage gave -56.0 ps at placement and -61.9 ps after routing; leaving the
port buffers out gave +3.8 ps at placement, -87.0 ps at the clock tree and
-40.8 ps after routing, no better than with them. ``repair_clock_tree
-useful_skew 40`` on the routed layout was taken back by the tool itself (skew
60.1 -> 73.1 ps, setup -18.4 -> -21.5 ps).

Own checks on this layout (``make checks CHECK_SPEF=build/layout/final.spef``):

* skew over all 27,945 core_clk sinks, 48 memories among them: 52.1 ps at SS,
  42.4 ps at TT, 40.7 ps at FF (limit 60 ps);
* clock trunk on M5 to M7: 95.1% of 4,468.1 um (at least 95%);
* SLVT: 15,466 of 191,320 standard cells, 8.1% (at most 32%);
* scan flush: 32 chains, 28,137 flops, pass;
* four-state reset check and the long-life set-up in both SDCs: pass.

Trial: the drain handshake amid the drain data
----------------------------------------------

Both whole-run and flow misses are led by drain_tready, whose pin the floorplan
put at the east end of the south edge's drain pins (x = 406.5 um) while the
registers that it enables spread over the 190 um of the drain data pins. A
trial in build/ (not committed) gave scripts/floorplan.py a pin order with the
first half of drain_tdata, then drain_tvalid, drain_tready and drain_tlast,
then the second half, and ran the same flow from the floorplan through the ECO:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, as committed (ps)
     - Setup WNS, trial (ps)
     - Setup TNS, as committed (ps)
     - Setup TNS, trial (ps)
   * - Placement
     - -1.8
     - +1.5
     - -1.8
     - 0
   * - Clock tree
     - -66.4
     - -49.2
     - -8,372.1
     - -130.5
   * - Route, extracted
     - -45.3
     - -18.6
     - -2,357.1
     - -182.6
   * - ECO, extracted
     - -15.2
     - -18.0
     - -1,097.0
     - -40.4

Hold at FF after the ECO was +7.9 ps, and 2 pins stayed over their limits in the
flow's view. The worst end of the trial is pos_ready into
u_position_solver.pos_taken (-18.0 ps), a port on the notch's west edge. The
pin order is the next change to the floorplan; it was not taken into this
layout, since the whole sign-off run on it could not be repeated in the time.
