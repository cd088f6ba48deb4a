Tigress-STE integration
=======================

Tigress-STE is one hard block of the image SoC, and the SoC carries two copies of
it, one for each detection camera. This note is the block's hand-off to the SoC
team. The port list, the streams and the registers are in the Tigress-STE
interface document, and the function in the Tigress-STE specification.

Figures name the run that made them. "The release run" is ``make signoff``
with the release bars on a clean checkout of the release 1.5 commit 3d98c03
(runs/clock_slew_release15.rst, section Release run), which rebuilt the layout, the
views and the own checks from the RTL. The views in the repository are that
run's. Releases 1.0 to 1.4 are described in the release notes; the outline, the
pins and their order are unchanged since release 1.0. "The flow run" is the
layout flow of release 1.0 (commit 4287153), whose outline, pins and supply
straps every later layout keeps.

Outline and placement
---------------------

The block is an L: a rectangle whose northeast corner, the notch, is left to the
host-interface block. The abstract draws the bounding rectangle as its size and
leaves the notch free on every layer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Bounding rectangle
     - 426.168 x 284.040 um
     - floorplan of the flow run (floorplan.tcl)
   * - Notch
     - 170.424 x 127.656 um, from (255.744, 156.384) to the northeast corner
     - same
   * - Area of the L
     - 99,293 um2
     - same

Orientation
~~~~~~~~~~~

Each ASAP7 metal layer has one routing direction: M1, M3, M5, M7 and M9 run
vertically, M2, M4, M6 and M8 horizontally (the kit's technology LEF). You may
place a copy in R0, MX, MY or R180, because a mirror keeps each wire along its
layer's direction. A rotation by 90 degrees (R90, R270, MXR90, MYR90) would turn
each wire across its layer and is not allowed. The sign-off checks ran on R0
alone. A mirrored copy has the same wires and neighbours, so its timing views
hold, but its pins, notch and supply straps move with it. In MY the notch lies to
the northwest and the tile stream on the east edge. In MX the notch lies to the
southeast and the refill and drain pins on the north edge, and R180 does both.
Your DRC and LVS of the SoC must then cover the mirrored copy.

The pins sit on the M4 and M5 tracks (pitch 0.048 um, offset 0.012 um), and a
mirror about either axis brings each pin onto a track again, so a mirrored copy
stays on your track grid when its origin lies on that grid.

Keep-out and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The L is the keep-out for your cells. The abstract obstructs M1 to M7 over the
whole L, so you route no signal over the block. M8 and M9 carry only the block's
supply straps, which are its supply pins, and the abstract leaves them open so
that your grid can land on them. Put a routing blockage for signals on M8 and M9
over the L in your floorplan, because the abstract does not stop a router from
using the gaps between the straps.

The block's rows stop 0.54 um inside the outline and its straps 0.53 um inside it
(1.0 um short of the notch's edges). The pins on the west and south edges touch
the outline, and the pins on the notch's edges stop 0.1 um short of them (final
DEF of the flow run). Keep the approach in front of each pin group free of your
cells so that your wires reach the pins straight on the pin's layer. The south
edge is the densest, with its 518 pins in eight segments of about 9 um under the
bank channels, mostly 0.144 um (three M5 tracks) apart.

Supply straps
~~~~~~~~~~~~~

VDD and VSS each come out as 39 straps on M9 and 26 on M8, each a pin shape
(final DEF of the flow run, flow/pdn.tcl and flow/settings.tcl).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - VDD centres
     - VSS centres
     - Extent
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - x = 10.94 + 10.8 k um, k = 0 to 38
     - x = 5.54 + 10.8 k um, k = 0 to 38
     - y = 0.53 to 283.51 um, or to 155.38 um under the notch
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - y = 10.94 + 10.8 k um, k = 0 to 25
     - y = 5.54 + 10.8 k um, k = 0 to 25
     - x = 0.54 to 425.63 um, or to 254.74 um beside the notch

Run your M8 and M9 grid at the same pitch and width over each copy, so that your
straps lie on the block's straps of the same net and continue them across the
outline. Connect all 39 M9 straps of both nets, because the block's IR-drop
analysis takes each of them as a source. With a mirrored copy the strap centres
mirror too (in MY, VDD then lies at x = 4.83 + 10.8 k um), so choose each copy's
origin to bring its straps onto your grid.

Clocks
------

core_clk runs at 689.6 ps (1.45 GHz). cfg_clk is core_clk divided by two outside
the block, with rising edges aligned: every rising edge of cfg_clk comes with a
rising edge of core_clk. The block times the paths between the two domains as
synchronous, with cfg_clk declared on its own port at 1379.2 ps from time zero.
You must hold the skew between the ``core_clk`` and ``cfg_clk`` ports within
10 ps at each corner, because the constraints allow exactly that (as a source
latency of -10 and +10 ps on cfg_clk) and no more. Both clock pins sit on the
notch's west edge at its inner corner (M4, y = 157.88 and 158.89 um).

Balance your tree against the insertion delay below. The port budgets count from
the mean clock arrival at the block's registers, so a flop of yours that exchanges
data with the block meets the budget as stated when its clock arrives at that
mean. The stand-alone SDC of each corner gives the same budgets from the clock
port.

A flop of the SoC does not share the block's tree below the clock port, so your
timing reads the outputs the stand-alone way, against the clock port. That
reading loses the credit of the shared tree that the block's own sign-off
gives, 65 to 71 ps of setup and 36 to 43 ps of hold on the layout of release 1.1,
where 3 outputs missed setup at SS and 10 missed hold at FF by up to 4.2 ps. The
layouts since release 1.2 close the outputs under both readings: the final stage
repairs them with that credit taken away, and ``make check-outputs`` times the
final layout flat under the stand-alone SDC of SS and of FF. In the release run
every output met both, the worst at +8.8 ps of setup at SS (``pos_data[1]``)
and +11.9 ps of hold at FF (``axil_rdata[21]``). Time them with the stand-alone
SDCs.

.. list-table:: Insertion delay to the registers (ps, long-life derates included)
   :header-rows: 1

   * - Clock
     - Corner
     - Late mean
     - Late range
     - Early mean
     - Early range
   * - core_clk
     - SS
     - 359.2
     - 334.8 to 389.7
     - 284.2
     - 265.7 to 311.7
   * - core_clk
     - TT
     - 273.6
     - 252.9 to 295.2
     - 218.2
     - 201.3 to 237.8
   * - core_clk
     - FF
     - 227.6
     - 207.6 to 245.0
     - 182.9
     - 166.5 to 199.8
   * - cfg_clk
     - SS
     - 359.3
     - 357.9 to 360.5
     - 287.9
     - 287.0 to 288.6
   * - cfg_clk
     - TT
     - 256.9
     - 255.4 to 257.9
     - 206.4
     - 205.3 to 207.2
   * - cfg_clk
     - FF
     - 199.6
     - 198.0 to 200.7
     - 160.9
     - 159.6 to 161.8

The figures come from the clock report of the release layout with its extracted
wires (``make clock-report CLOCK_STAGE=final``, on the layout of the release
commit). core_clk reaches 28,136
registers and the 48 memories, whose clock pins lie inside the register range at
each corner (343.2 to 384.3 ps late at SS), and cfg_clk reaches the 238 registers
of the register block. Without derates the registers' insertion delay at SS runs
from 300.4 to 350.0 ps (mean 322.8), over the specification's 320 ps. The cfg_clk rows leave out the 10 ps port skew. Every
clock gate hangs from the root, none behind another, so each register is one gate
below the clock port. The stand-alone SDC counts each clock's budgets from the
register whose arrival is nearest the mean; its comments name that register at
each corner.

Ports
-----

Every input goes straight to a flop, at most through the one gate that forms a
load enable or a reset, and every output comes straight from a flop. Two
exceptions remain: ``drain_tready`` selects the next drain word, and the AXI4-Lite
valid inputs pass an AND and a select before their flops. No path runs through
the block from an input to an output. The place stage puts a buffer on the ports
(445 on inputs, 363 on outputs, place.log of the flow run).

The constraints drive each input with BUFx4_ASAP7_75t_R and load each output
with 4 fF, in both modes. Drive each input at least as strongly and load each
output with no more. The budget in the table is your share of the cycle, as the
maximum input or output delay, counted from the mean clock arrival at the block's
registers. The block takes the rest of the period less 20 ps setup uncertainty.
All minimum delays are 0, with 8 ps of hold uncertainty. Pin positions are the
centres in the final DEF of the flow run, in block coordinates at R0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Layer
     - Pins at
     - Clock
     - Budget (func)
   * - Tile stream
     - ``tile_*`` (132)
     - west edge
     - M4
     - y = 2.46 to 113.34 um
     - core_clk
     - 275 ps
   * - Refill stream
     - ``refill_*`` (259)
     - south edge
     - M5
     - x = 64.38 to 216.20 um
     - core_clk
     - 310 ps
   * - Drain stream
     - ``drain_*`` (259)
     - south edge
     - M5
     - x = 216.35 to 406.62 um, handshake at 311.34 to 311.63 um
     - core_clk
     - 310 ps
   * - Position stream
     - ``pos_*`` (66)
     - notch west edge
     - M4
     - y = 161.72 to 207.08 um
     - core_clk
     - 370 ps
   * - Register port
     - ``axil_*`` (106)
     - notch west edge
     - M4
     - y = 207.76 to 281.00 um
     - cfg_clk
     - 690 ps
   * - Interrupt
     - ``irq``
     - notch west edge
     - M4
     - y = 281.68 um
     - cfg_clk
     - 345 ps
   * - Resets
     - ``core_rst_n``, ``cfg_rst_n``
     - notch south edge
     - M5
     - x = 257.24 and 258.25 um
     - core_clk, cfg_clk
     - 345 ps
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out`` (65)
     - notch south edge
     - M5
     - x = 261.04 to 300.44 um
     - core_clk (chain 31 and ``scan_en`` also cfg_clk)
     - 345 ps, 1000 ps in shift mode

The block reads no ``axil_awaddr[1:0]``, ``axil_araddr[1:0]``,
``axil_wdata[31:24]``, ``axil_wstrb[3]`` or ``refill_tlast``, and it drives
``axil_bresp`` and ``axil_rresp`` constant at OKAY, as the interface document
specifies. Drive the unread inputs all the same.

Power
-----

Each copy draws its supply through the M8 and M9 straps alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power in the workload at TT
     - 252.8 mW (standard cells 65.6 mW, memories 187.2 mW)
     - power check of the release run, with the testbench's activity
   * - Current of each rail at TT
     - 0.36 A into VDD, the same out of VSS
     - 252.8 mW / 0.7 V
   * - Static IR drop of the block, each rail
     - at most 2% (14 mV of 0.7 V)
     - limit of the specification
   * - Memory power assumed for the IR drop
     - 2.5 mW for each 256x64, 4 mW for each 256x128, 1.5 mW for the 128x64
       (141.5 mW for the 48)
     - limits of the specification

The block's clocks are gated inside it: 186 clock gates (ICGx8DC, five of them in SLVT), all one
level below the core_clk and cfg_clk roots. The bank memories are clocked in
the cycles of their accesses, about a quarter of the workload's cycles, so the
current follows the blend traffic: it is highest while tiles are blended and
falls when the engine idles. ``scan_en`` opens every gate.

The power is an estimate. The sign-off's figure counts the testbench's activity
at TT, leaves out glitch power, and takes the memories' share from their
typical-only views, which charge internal power on every clock edge that
reaches the memory, and the limits above.

The 2% of IR drop is the block's own, measured from ideal supplies at its M9
straps. The drop in your grid up to those straps adds to it, so budget your share
of the chip's supply margin on top of the block's 2%. The release run measured
1.10% on VDD (7.71 mV) and 0.89% on VSS (6.26 mV), with ideal supplies at the M9 pin shapes.

Scan
----

Every flop is a scan flop, stitched by location into 32 chains and ordered
again by leaf net after the clock tree, so that shift neighbours share a leaf
(2,946 leaf changes along all chains, from 15,209; cts.log of the release
layout, line ``scan_reorder:``). Chains 0 to 30
hold the core_clk flops and chain 31 the cfg_clk flops of the register block, so
no chain crosses a clock domain. Lengths from the stitch of the release layout
(place.log, lines ``scan_stitch:``), which include the 171 enable flops of the
clock gates:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 1, 3, 5 to 8, 10, 12 to 14, 16, 17, 19 to 21, 25, 28 to 30
     - core_clk
     - 908
   * - 0, 2, 4, 9, 11, 15, 18, 22 to 24, 26, 27
     - core_clk
     - 907
   * - 31
     - cfg_clk
     - 238

The 28,136 core_clk flops and 238 cfg_clk flops make 28,374 in all. The scan
ports lie on the notch's south edge within 45 um of the inner corner, ``scan_en``
nearest the corner and then ``scan_in[n]`` and ``scan_out[n]`` in pairs by chain,
so that both ends of each chain lie near its ports.

Shift runs core_clk at 5000 ps (200 MHz) and cfg_clk, still core_clk divided by
two, at 10,000 ps. A full load takes 908 core_clk cycles (4.5 us), in which chain
31 shifts its 238 flops on cfg_clk. In the shift constraints each port has a
budget of 1000 ps, and ``scan_en`` is timed against both clocks. In
functional mode ``scan_en`` must be held low, and the functional constraints fix
it at 0. ``scan_en`` drives the scan enable of every flop and the test enable of
every clock gate, so asserting it opens all gated branches for the shift.

Resets
------

Both resets are active low and synchronous to their clocks, so both clocks must
run while a reset is low. Each is registered at its port and passed through a
pipelined tree, because ASAP7's scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Least time low
     - Tree
     - What it resets on its own
   * - ``core_rst_n``
     - core_clk
     - 16 core_clk cycles
     - port register, distribution stage, leaf stage in each unit
     - The engine: streams, lanes, bank pipelines, sequencer, correlator and
       solver state, and the saturation flags. The memories and the registers
       keep their contents. The
       engine's event counters return to 0, which the register block sees as an
       event.
   * - ``cfg_rst_n``
     - cfg_clk
     - 8 cfg_clk cycles
     - port register and leaf stage
     - The registers to their reset values, and the engine through its tree,
       so that its settings never change under a running tile

While a domain is in reset its ports accept no transfer, because the ready and
valid flops of each port are held from the first stage of the tree until the last
stage has released. The first transfer can complete in the cycle after a port's
ready rises. After power-up, hold each reset low for at least its least time with
both clocks running.

A ``core_rst_n`` alone that is first sampled low just as a position record is
taken, or just as a tile's last drain beat is taken, still shows that record in
``PLACE_COUNT`` and ``IRQ_STATUS.placement``, or that tile in ``TILE_COUNT`` and
``IRQ_STATUS.tile_done``, at every phase of cfg_clk (the specification, section
Resets against the crossings). Release 1.0 could miss either.

Hand-off views
--------------

``make handoff`` writes the views from the final layout into build/handoff, with
a log of each step, and lists each file with its size and digest in handoff.log.
``make handoff-views`` copies the abstract and the two Liberty views into views/.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner
     - Made by
   * - Layout
     - layout/final.gds
     - all
     - the flow's GDS merge of the final DEF with the kit's cell layouts. The kit
       has no layout for its memories, so the 48 memories are empty cells.
   * - Abstract
     - lef/tigress_ste.lef
     - all
     - the place-and-route tool's abstract, with the L outline, pins on M4 and
       M5, obstructions on M1 to M7 and the supply straps on M8 and M9 as pins
   * - Liberty
     - lib/tigress_ste_ss.lib, lib/tigress_ste_ff.lib
     - SS, FF, func mode
     - the timer's model of the final layout and its parasitics under
       sdc/func_view.sdc (the functional constraints without the input drivers)
   * - Netlist
     - netlist/tigress_ste.v, netlist/tigress_ste_pg.v
     - all
     - the final layout, the second with supply connections for your LVS
   * - Parasitics
     - spef/tigress_ste_ss.spef, _tt, _ff
     - SS, TT, FF
     - extraction of the final DEF as the sign-off extracts it. The kit has one
       rule set, so the three files are equal.
   * - Constraints
     - sdc/tigress_ste_func_ss.sdc and the same for tt, ff and for shift mode
     - SS, TT, FF
     - the mode's constraints with the long-life set-up written in and each port
       budget resolved from the clock port against that corner's mean arrival
   * - Database and DEF
     - layout/final.odb, layout/final.def
     - all
     - the flow's final stage
   * - Port slacks
     - timing/ports_func_ss.tsv and the same for tt, ff and for shift mode
     - SS, TT, FF
     - the sign-off's timer on the final layout
   * - Reports
     - reports/
     - SS, TT, FF
     - ``make handoff-reports``, from the sign-off's timing, IR-drop and skew
       reports of the same layout and the trunk check, after the sign-off run

The Liberty views hold their setup and hold checks with the long-life derates in
them. Their delay arcs, clock to output included, hold no derate and take your
cell derate, so read them with the long-life set-up in force (see below).

``make check-views`` reads the views back. It reads the abstract into both layout
tools and compares its ports, supplies, edges, layers and notch with the final
DEF. It times each Liberty view in a wrapper, in the place-and-route tool and in
the timer, under the stand-alone SDC of its corner, and compares each port's
slack with flat timing of the final layout and its parasitics. A view may read
at most 10 ps worse and 2 ps better. It also compares the resolved budgets with the
mode's constraints. ``make check-views-bad`` shows that the check fails on
deliberately broken views.

On the views of this layout the check passed. Each port's slack in the Liberty
views read from 5.3 ps worse to 1.0 ps better than flat timing at SS and FF, in
both tools. Under the stand-alone SDC the inputs read as under the block's
constraints, and the outputs 65 to 71 ps worse at SS and 36 to 43 ps worse at FF,
so those budgets err on the safe side (``make check-views`` and
``make check-views-bad`` on the hand-off of the flow run's layout).

The memories have a typical view only (0.7 V, 25 C). At SS and FF the block
times them with that view, derated by 1.177 late and 0.873 early in place of
corner views. Any figure that passes through a memory is therefore an
estimate. These are the paths into and out of the memories inside the block,
hold at the memory inputs at FF, and the memories' share of the power. No port
path passes through a memory.

Long-life timing set-up
-----------------------

The block is timed for a ten-year end-of-life grade. Its derates and limits come
from the specification, and scripts/derive_longlife.py writes them out with the
file lists, time unit and layers of the installed kit. On another installation,
point ``FLOW_HOME`` at its OpenROAD-flow-scripts and run ``make longlife``,
which calls ``python3 scripts/derive_longlife.py --out build/longlife``. Run it in
a fresh build folder or remove build/longlife first, because make sees no change
when only the installation has changed.

The script reads the asap7 platform's config.mk (the slow, fast and typical
Liberty files of the R, L and SL cells, the typical voltage, the technology LEF and
the cells that the platform bars), the Liberty and LEF of each memory that
design.json lists, and the limits of the specification (transition limits and the
top routing layer). It stops with an error when a memory's Liberty is anything but
a single typical view at the typical voltage, because corner views would then
replace the stand-in derate below. It writes longlife.tcl, which the constraints
source, and kit.tcl, kit.mk and lists of the Liberty and LEF files, which the flow
reads.

.. list-table::
   :header-rows: 1

   * - Setting in longlife.tcl
     - Late
     - Early
     - Derivation
   * - Cell delay
     - 1.1235
     - 0.9215
     - aging 1.07 and 0.97 on 5% variation
   * - Net delay
     - 1.05
     - 0.95
     - 5% variation
   * - Memories with a typical view only
     - 1.177
     - 0.873
     - aging 1.07 and 0.97 on 10% variation
   * - Transition limit
     - 80 ps on data, 50 ps on clocks
     -
     - limits of the specification
   * - Clock trunk layers
     - M5 to M7
     -
     - M5 up to the top routing layer

The block's constraints source longlife.tcl from ``LONGLIFE_DIR``, or from
build/longlife when it is unset. ``make check-longlife`` checks that both mode
files carry the derived figures, and it passes on this installation. The trunk
check found 99.4% of the 5,406.1 um of clock trunk on M5 to M7 in the final DEF
of the release 1.5 layout, against the specification's 95% (scripts/check_trunk.py).

Your timing must apply the same set-up, so that it sees the block as the
block's sign-off sees it. Derive longlife.tcl on your installation as above and
source it in your SoC constraints, so that its global cell and net derates and
its transition limits apply across the chip, the block's Liberty arcs included.
Add no further derate on the block's instances, because its Liberty checks
already hold theirs. Read the SS view for setup and the FF view for hold, each
with the kit's cell libraries of the same corner, and use 20 ps of setup and 8 ps
of hold uncertainty on both clocks. The read-back check times the views in just
this way, under the stand-alone SDC of the corner. For flat timing of a copy,
read its netlist and the SPEF of the corner under the same longlife.tcl, and take
the port budgets from the stand-alone SDC of that corner.
