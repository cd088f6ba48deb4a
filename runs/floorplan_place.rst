Floorplan and placement of the four-lane netlist
================================================

These runs took the four-lane netlist (``build/synth/tigress_ste.v``, 104,897
cells, 15,803 um2 of standard cells) through ``make place``. The floorplan
script sized the L at 61.9% (62.02% by ``scripts/check_floorplan.py``, which
counts the LEF sizes of the netlist's cells), which gave a die of 419.904 x
279.936 um with a notch of 167.832 x 125.928 um. All 48 memories went into their
column pairs in R0 or MY, and 26,271 flops were swapped for SDFH scan flops.

Placed timing
-------------

The first run timed the scan enable at the functional period, because the flow
frees ``scan_en`` from its case analysis so that the shift paths into SI get
their hold repaired. Its worst path started at ``scan_en`` (WNS -293 ps). The
flow now cuts setup from ``scan_en``, which the shift mode times at its own
period. The second run then ended at -185 ps with 656 failing ends, because
repair gave up on the worst end and left the others. With
``set_opt_config -close_reachable 1`` every end but one met:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS (ps)
     - Failing ends
     - TNS (ps)
     - Hold WNS (ps)
     - Buffers from repair_design
   * - scan_en timed at core_clk
     - -293.2
     - not counted
     - -1,271,107
     - -15.1
     - 27,621
   * - setup cut from scan_en
     - -185.0
     - 656
     - -13,349
     - -15.1
     - 27,689
   * - and close_reachable
     - -179.3
     - 1
     - -179.3
     - -25.5
     - 27,764

The one failing end is a logic problem and cannot be fixed by placement. The
sum-saturation flag of bank 30, at the east end of the bank array, reaches
``u_block_sequencer.weight_sat`` through an AND5 and an OA21 in the same cycle,
about 300 um away, with 18 repeaters on the way::

   g_bank[30].u_bank_unit.wb_carry[3]$_DFF_P_/QN   95 ps
   ... 29 buffers and inverters, AO21, AO32, AND5, NAND2, OA21
   u_block_sequencer.weight_sat$_SDFF_PP0_/D      arrival 809 ps, required 630 ps

The next ends are the lane registers ``g_lane[3].u_blend_lane.v5[12]`` (+0.95 ps)
and ``v5[9]`` (+3.2 ps) and the drain register of the crossbar (+6.4 ps). Without
the saturation path the placed WNS at SS, with scan flops, clock gates, derates
and uncertainty, is +0.95 ps.

Placement density
-----------------

The next netlist (105,608 cells) no longer had the saturation path, and its
worst ends moved to the lanes and the tile ingress: a tile parameter of the
block sequencer (``tp_fy``) reaches the lanes' ``v5`` registers through about
200 ps of repeaters, and ``win_valid`` of the ingress reaches the 128
``win_data`` registers through a long buffered fanout. Both are wire over a few
hundred um. A denser placement shortened them:

.. list-table::
   :header-rows: 1

   * - Target density
     - WNS at SS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Run time
   * - 0.45
     - -116.3
     - -8,226
     - -15.0
     - 5 min 34 s
   * - 0.60
     - -60.8
     - -4,340
     - -18.5
     - 7 min 47 s

The flow now places at 0.60. Both figures miss the aim of -35 ps, and the
remaining ends are paths across the block in one cycle, which the RTL can
register on the way (a local copy of the tile parameters in each lane, and a
registered fanout of ``win_valid``).

Scan chains
-----------

The stitch gave 32 chains of 240 (chain 31, cfg_clk) to 846 flops. The floorplan
check found 12 hops across the notch in one chain: global placement had left some
flops over the notch, the stitch counted them west of it, and legalization moved
them below it. The stitch now counts a flop east of the notch's west edge as south
of the notch, whatever its height, and runs on the legal placement after the
first detailed placement, so that only the repair's small moves follow it. On
the 0.60 run the check passed: 32 chains of 240 to 860 flops, no step across the
notch. The scan ports sit on the notch's south edge,
so the chains of the west strips end up to 303 um from their ports. The chains
run out and back in their strips, so both ends lie at the end nearer the notch,
and the strips farthest from the notch take the ports nearest to its corner.

Latest placement and clock tree
-------------------------------

On the 104,252-cell netlist the placement at 0.60 ended at WNS -40.5 ps (TNS
-45.2 ps) on ``u_update_crossbar.s1_refill_quad[0]``, with one more end at
-4.7 ps and all others met. ``scripts/check_floorplan.py`` passed every check on
it (utilization 61.94% of a 96,711 um2 L, 32 chains of 240 to 934 flops, none
across the notch), and the early sign-off run passed lock and placement (taps).

The plain tree built by ``make cts`` reached the core_clk registers at 499 to
512 ps with 12.8 ps of skew, and the cfg_clk registers at 148 ps. A chain of
13 BUFx4 at the cfg_clk port then brought cfg_clk from 338 ps early to 87 ps
late; the balance script now learns the delay of a buffer after a first half
step, which was not run yet. Hold repair added 13,511 buffers in its last pass.
After the tree the setup WNS was -138.2 ps (TNS -22,749 ps). The worst ends:

.. list-table::
   :header-rows: 1

   * - End
     - Slack (ps)
     - Cause
   * - ``u_update_crossbar.s1_refill_quad[0]``
     - -143.7
     - ``refill_tvalid`` passes six gates before its first flop, whose clock comes 112 ps before the mean arrival that the port budget counts from
   * - ``u_tile_row_buffer.u_clock_gate.u_icg/ENA``
     - -132.2
     - the clock gate sits about 350 ps ahead of its registers in the tree
   * - ``u_position_solver.place_count[*]``
     - about -120
     - not yet looked at

The region-centre trunk (``use_region_trunk 1``) was tried on the development
netlist only: each region's tree was balanced within itself (skew 7 to 32 ps),
but the regions ended 170 to 260 ps apart, against 17 ps at the registers for the
plain tree, so the plain tree is the default.

Not checked here
----------------

The scan chains were not flushed in simulation. Routing of an earlier tree
stopped in the incremental global route with GRT-0232 (2% of the die over
capacity, worst near x 124, y 195 um in the west memory array's channels); the
route now accepts congestion and leaves it to the detailed router, and has not
finished yet.
