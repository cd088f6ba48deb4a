Tigress-STE specification
=========================

Tigress-STE places and blends the tiles of a confocal slide scan into a mosaic.
Each tile is 2048 x 2048 pixels of 16 bits and passes through the block twice.
In the correlation pass the tile's left and top seam patches are phase-correlated
with the matching patches of the neighbor tiles, and the position solver turns
the two offsets into the tile's placement. In the blend pass the tile is resampled
at that placement by bilinear interpolation, weighted by a feather ramp, and added
into 64 x 64 mosaic blocks that stream in and out of the block. The correlation
pass of tile n+1 runs while tile n is blended.

The block is one flat level, ``tigress_ste``, closed on ASAP7 at 1.45 GHz for a
ten-year end-of-life grade. The port list, stream formats and registers are in
the Tigress-STE interface document. This document gives the function exactly
enough to build a bit-exact reference model from it.

Sizing parameter
----------------

``LANES`` is the number of blend lanes, 8 or 4. With 8 lanes a window beat of
eight pixels is blended in one cycle and a tile takes about 558,000 cycles. With
4 lanes a beat takes two cycles (pixels 0 to 3, then 4 to 7). Other values are not
supported, because the bank schedule moves whole or half bank quads. The register
``CAPABILITY`` reports the value.

The plan estimated about 80,000 cells at eight lanes before scan. The block is
built with four lanes, and the frozen netlist holds 120,044 cells. The cells of
each unit below are taken from that netlist. Its logic cells carry no unit name,
so each is counted with the registers that it feeds first (the cell account in
the run records), which makes the unit figures an attribution, not an exact
split.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells (LANES = 4)
     - Registers
   * - Bank units (32)
     - 20,800
     - 39,193
     - 10,080
   * - Phase correlator
     - 17,000
     - 28,195
     - 5,401
   * - Blend lanes
     - 24,000 (8 lanes)
     - 24,258 (4 lanes)
     - 2,580
   * - Tile row buffer
     - 2,500
     - 11,014
     - 3,571
   * - Update crossbar
     - 6,000
     - 10,870
     - 4,755
   * - Position solver
     - 3,000
     - 2,961
     - 557
   * - Tile ingress
     - 1,500
     - 1,947
     - 792
   * - Register block, resets and top
     - 2,000
     - 965
     - 244
   * - Block sequencer
     - 3,000
     - 641
     - 157
   * - Total
     - 79,800
     - 120,044
     - 28,137

The difference lies in the registers of the pipelined units. At 689.6 ps with the
long-life derates a lane takes about 600 registers, a bank unit about 315 (its
six-stage read-modify-write pipeline carries 64-bit words with forwarding), the
row buffer holds its vertical halo in 3,571 flops, and every register keeps its
own polarity and name so that the netlist can be proven against the RTL, which
adds about 5%. Eight lanes gave 124,969 cells in the first synthesis and four
lanes 104,252. After the first routed layout missed by 167 ps on the bank
accumulate, synthesis held back 65 ps of setup margin and mapped adders without
the kit's full- and half-adder cells, which brought four lanes to 120,044 cells.
Four lanes stay nearer the planned size, and the netlist is neither padded nor
cut to reach it.

Coordinates and placement
-------------------------

Mosaic coordinates (X, Y) are in pixels, with X to the east and Y to the south.
A tile's placement is (px, py) in 1/64 pixel, unsigned 24 bits each. Write
``ix = px >> 6``, ``fx = px & 63``, and likewise ``iy`` and ``fy``. Tile pixel
s(sc, sr), with source column sc and source row sr in 0 to 2047, lands between
mosaic pixels; the output pixel at mosaic (X, Y) is interpolated from the source
pixels at

* ``sc = X - ix`` and ``sc - 1`` (horizontal pair), and
* ``sr = Y - iy`` and ``sr - 1`` (vertical pair).

A source pixel whose sc or sr lies outside 0 to 2047 reads as zero. The tile
therefore touches mosaic columns ``ix`` to ``ix + 2047`` when fx is 0 and ``ix``
to ``ix + 2048`` otherwise, and rows alike.

Mosaic blocks lie on a fixed 64 x 64 grid, block (bx, by) holding X in 64bx to
64bx + 63. The tile's footprint is blocks ``bx0 = ix >> 6`` to ``bx1 = (ix + 2047 + (fx != 0)) >> 6``
and ``by0`` to ``by1`` alike, at most 33 x 33 blocks. The blend visits the
footprint's blocks in raster order (by, then bx). The window index k counts the
blocks of a block row from 0 at bx0.

Blend pass
----------

Window stream
~~~~~~~~~~~~~

For each block of the footprint, in raster order, the image DMA sends the 64 x 64
source window that maps onto the block, as 512 beats with ``tile_tdest`` = 0 and
``tile_tlast`` on the 512th. Window pixel (c, r), c and r in 0 to 63, is source
pixel ``(sc, sr) = (64 bx + c - ix, 64 by + r - iy)``, or zero outside the tile.
Beat j of a window holds row ``r = j >> 3`` and columns ``c = 8 (j & 7)`` to
``8 (j & 7) + 7``, pixel i of the beat being column ``8 (j & 7) + i``.

Each output pixel (X, Y) = (64 bx + c, 64 by + r) needs four source pixels:
``a = s(sc, sr)``, ``b = s(sc-1, sr)``, ``u = s(sc, sr-1)``, ``d = s(sc-1, sr-1)``.
Inside a window they come from the same window. At the window's left edge (c = 0)
b and d come from the previous window of the same block row (its column 63). At
the top edge (r = 0) u and d come from the halo: the bottom row (r = 63) of the
window directly above, kept by the tile row buffer. The top-left pixel d of
window k at r = 0 is column 63 of the halo entry of window k-1, which window k-1
of the current row overwrites before window k needs it, so the tile row buffer
keeps that pixel from window k-1's top row as a 65th entry of its left-column
history. Every neighbor whose sc or sr lies outside the
tile is forced to zero by the lane, so stale history at a row or tile start never
reaches the result.

Interpolation
~~~~~~~~~~~~~

All arithmetic is on unsigned integers, and every division is a right shift that
rounds down::

   h0 = (64 - fx) * a + fx * b          (22 bits)
   h1 = (64 - fx) * u + fx * d
   v  = ((64 - fy) * h0 + fy * h1) >> 12   (16 bits)

Feather weight
~~~~~~~~~~~~~~

The weight depends on the output pixel's source position (sc, sr) as defined
above, and on the register ``FEATHER_GAIN`` (G, 16 bits)::

   dx = max(0, min(sc, 2048 - sc))      (0 to 1024)
   dy = max(0, min(sr, 2048 - sr))
   wx = min(255, (dx * G) >> 8)
   wy = min(255, (dy * G) >> 8)
   w  = (wx * wy + 1 + ((wx * wy) >> 8)) >> 8     (equals floor(wx * wy / 255))

Software programs ``G = floor(65280 / F)`` for a feather width of F pixels. The
ramps rise from 0 at the tile's edge to 255 over F pixels and round down. The
weights of tiles that overlap at a mosaic pixel add to at most 255 when F is at
least the largest overlap, in x or in y, between any two tiles that meet at that
pixel, diagonal neighbors included, at the worst placement that the solver can
produce. A smaller F can saturate the weight, which sets ``STATUS.weight_sat``.

Contribution
~~~~~~~~~~~~

Each lane sends the contribution ``p = v * w`` (24 bits) and the weight w (8 bits)
of its output pixel. Lanes 2m and 2m+1 of a beat form the update of one mosaic word.

Accumulator format
~~~~~~~~~~~~~~~~~~

A mosaic word is 64 bits and holds two horizontally adjacent pixels, the even
column first::

   bits 23:0   sum of pixel 2m     bits 31:24  weight of pixel 2m
   bits 55:32  sum of pixel 2m+1   bits 63:56  weight of pixel 2m+1

An update adds p into the sum and w into the weight of each pixel, each saturating
at its maximum (16,777,215 and 255). A saturation is an update whose exact result
exceeds the maximum. A saturation of a sum sets the sticky status bit
``STATUS.sum_sat``, of a weight ``STATUS.weight_sat``. The normalized mosaic
pixel is sum / weight, which the outside computes.

Mosaic banks
------------

A block is 64 rows of 32 words. Word column m (0 to 31) of every block row lives
in bank m, at address ``64 * slot + row``. Banks 4q to 4q+3 form bank quad q, and
quads 2g and 2g+1 form bank group g (four groups). The 32 banks hold four blocks,
one a slot, and block n of a tile uses slot ``n mod 4``.

A refill or drain beat is one quarter of a block row: beat j of a block holds row
``j >> 3`` and word columns ``4 (j & 7)`` to ``4 (j & 7) + 3``, word k of the beat
in bits 64k+63:64k. It touches exactly one bank quad. A lane beat (eight output
pixels) is also one quad's four words, so the lane, refill and drain streams each
step through the eight quads once a block row.

Slot states
~~~~~~~~~~~

A slot passes through four states: free, refill, active and drain.

* Refill of block n starts when its slot is free, that is when the drain of
  block n - 4 has sent its last beat. Refill beats are accepted in order, and the
  refill pointer counts the accepted beats of each block. The pointer returns to
  block 0 with no beats when a tile starts. A tile of 1089 blocks ends on block
  number 0 modulo 8, so a pointer left over from the last tile would pass the next
  tile's first lane beats before their refill.
* A lane beat j of block n issues its word updates only once the refill pointer of
  block n has passed j (beat j accepted on the refill port in an earlier cycle).
  Until then the lanes hold the beat and stall.
* The drain of block n starts when the last update of block n has been written
  back, six cycles after its request. Drain beats leave in order.
* The tile ends when the last block's last drain beat has been taken.

Bank update pipeline
~~~~~~~~~~~~~~~~~~~~

A lane update takes exactly six cycles from request to write-back and never loses
its slot.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Request
     - The lane pair's request register holds the word update
   * - 1
     - Crossbar 1
     - Central register stage next to the lanes
   * - 2
     - Crossbar 2
     - Register stage in the bank quad's channel
   * - 3
     - Arbitrate
     - The bank's input register holds the operation, which drives the SRAM address (read)
   * - 4
     - Accumulate
     - SRAM read data, or the forwarded result, plus the contribution, saturated, into the result register
   * - 5
     - Write-back
     - The result register drives the SRAM write

Refill words take the same path length. A refill beat is first registered at the
port, then taken and counted by the refill pointer in cycle 0, carried through two
register stages, and held in the bank's refill register from cycle 3. A drain read is
requested by the block sequencer and reaches the bank's drain register three
cycles later. Each bank grants one operation a cycle at its arbitrate stage, in
this order:

1. A lane update in the arbitrate stage always proceeds. It reads the SRAM now and
   writes it two cycles later.
2. A waiting refill word proceeds when no lane update is in the arbitrate stage and
   none is two cycles away (in crossbar stage 1 for this bank), because its write
   takes the port two cycles later. It reads nothing.
3. A waiting drain read proceeds when no lane update or refill proceeds and no
   write-back uses the port in this cycle. Its data leaves the bank in the next
   cycle.

Lane updates to one bank are at least eight cycles apart (sixteen with four lanes),
because the lane stream visits every quad once per eight beats. A refill word
therefore waits at most one cycle and a drain read at most four, and a bank's
refill and drain registers never hold two words. The drain wait of four arises
when a lane update arbitrates in cycle t, a waiting refill is granted in t + 1,
and their write-backs take t + 2 and t + 3. The drain collection absorbs a
four-cycle skew between the banks of a quad. With four lanes the check in rule 2
looks at crossbar stage 1 for the bank itself, not for the whole quad: a quad-wide
check lets the other half-beat hold the refill back until after the bank's own
update has read the word. Refill has priority over drain,
so a refill word always reaches the SRAM before the lane update of the same word:
the lane update issues in the cycle after the refill beat was accepted at the
earliest, and so arbitrates at least one cycle after the refill word.

Forwarding. An operation in the accumulate stage whose address equals that of the
operation in the write-back stage takes the write-back stage's result in place of
the SRAM read data, because that write lands after the read. This happens when a
lane update arbitrates one cycle after the refill of the same word, which is the
case when the lanes were waiting for that refill. No other overlap is possible: an
operation two cycles ahead writes in the same cycle as the read, which the grant
rules exclude.

Hazard window. The window is fixed at the two cycles after arbitration because the
lane updates never wait.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``clock_gate`` wrapper around the kit's ICG. Its enable
comes from a flop beside the gate, which is set one cycle ahead whenever a
register or memory behind the gate may need the next edge, and is forced on
while the domain is in reset (``cg_force``), so that a synchronous reset reaches
the gated registers (see Resets). ``scan_en`` drives the test enable of every
gate, so shift clocks every flop. In capture the gates follow their enable
flops, which the scan load sets like any other flop. Apart from the drain data
register's, a gate may open on an edge that nothing needs, never the other way
round, and each gate has an assertion that the work behind it never meets a
closed gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Behind it
     - Enable flop set when, in the cycle before
   * - Bank group
     - 4
     - The control registers of eight banks, and the valid flops of crossbar stage 2 for their quads
     - Any operation in the group's banks, in crossbar stage 1 or 2 for its quads, or entering stage 1
   * - Bank memory
     - 32
     - The bank's 256x64 memory
     - A lane update in crossbar stage 2, an operation in the accumulate stage, a drain read arriving or waiting
   * - Bank arbitrate stage
     - 32
     - ``arb_addr``, ``arb_word``
     - A lane update for the bank in crossbar stage 1
   * - Bank accumulate stage
     - 32
     - ``acc_read``, ``acc_forward``, ``acc_addr``, ``acc_word``
     - A lane update in crossbar stage 2, or a refill word arriving or waiting
   * - Bank write-back stage
     - 32
     - ``wb_addr``, ``wb_sum``, ``wb_carry``
     - A lane update in the arbitrate stage, or a refill granted
   * - Bank drain data
     - 32
     - ``drain_data``
     - A drain read granted
   * - Crossbar request
     - 1
     - ``req_seg``, ``req_addr``, ``req_words``
     - Lane 0 holds a result (the gate reads the lane's valid flop)
   * - Crossbar stage 1, lane words
     - 1
     - ``s1_lane_addr``, ``s1_lane_words``
     - A lane request taken
   * - Crossbar stage 1, refill words
     - 1
     - ``s1_refill_addr``, ``s1_refill_words``
     - A refill beat taken (the gate reads the refill port's valid and ready flops)
   * - Drain skid register
     - 1
     - ``skid_data``, ``skid_last``
     - A beat collected (the gate reads the collection's flops)
   * - Crossbar stage 2 of a quad
     - 8
     - ``s2_lane_addr``, ``s2_lane_words``, ``s2_drain_addr`` of the quad
     - A lane request for the quad's banks, or a drain read of the quad, entering stage 1 (the flop runs on the free clock, because the group gate opens only in that cycle)
   * - Halo memory
     - 2
     - One of the row buffer's two 256x128 halo memories
     - A tile active with the head beat in the first or last row of a window or one beat before either, for the column's parity or at a window's last beat
   * - Lane
     - 4
     - A blend lane
     - A tile active or a beat in the lane's pipeline
   * - Unit
     - 4
     - Correlator, solver, row buffer, block sequencer
     - Work in the unit

The gates of the banks and of crossbar stage 2 take the free clock beside the
group gate, and each waits for the group gate's enable as well as its own
flop, so that every register is one gate below the root. Their enable flops
are low whenever the group gate is closed, so the extra term changes nothing
in operation; it keeps the gates shut whatever a scan load leaves in those
flops.

A stage behind its own gate loads as a whole, so no field of an earlier
operation survives into a later one. The accumulate stage's gate opens for a
waiting refill word, which is a superset of the refill grant, so the stage loads
on every grant; on a cycle that it loads without a grant, the accumulate stage's
valid flop stays low and the loaded fields are never read. A lane update of
word A that arbitrates in cycle t is followed by a refill of word B granted in
t + 2: the stage loads again in t + 2 with ``acc_read`` low, so B is written as
its refill word alone. The drain data register must hold its word until the collection takes it, so
its gate opens exactly on a granted drain read and never on a spare edge. The
memory gate opens in the cycle of every access: its
flop covers the write-back of the operation in the accumulate stage, the read of
the lane update in crossbar stage 2, and a drain read that arrives or waits. A
memory that keeps its clock stopped keeps its last read data, which the design
never reads, because it takes read data only in the cycle after a read.

The drain port register keeps its load enable and no gate. Its enable depends
on ``drain_tready`` in the same cycle, as the stream protocol requires, and a
gate's enable there would be checked at the gate's clock pin, which sits far
ahead of the port register's in the tree.

The window FIFO memory of the row buffer is written or read in nearly every
cycle of a tile and stays on the row buffer's gate. The refill port register
loads on every edge, because the port's valid comes in the same cycle as its
data. The bank update keeps its six-cycle bound, its hazard window and its
forwarding.

.. include:: protocol_check.rst

Tile sequence and throughput
----------------------------

A tile's blend starts when the block sequencer takes a placement from the position
solver and ends with the last drain beat of its last block. The next placement is
taken then. Window beats that arrive before a placement is taken wait, once the
five beats of the block's input buffer are full, on the stream. The DMA must therefore send the windows of tile n only after tile n's
placement has been emitted on the position stream.

With eight lanes a window takes 512 cycles, so a tile of 33 x 33 blocks takes
1089 x 512 = 557,568 cycles of window beats. The patches of the next tile add
2,048 beats on the same stream, and a pair sent while the patch buffer is busy
stalls the stream, once the five beats of the input buffer are full, until the
patch buffer is free. Filling and flushing the block pipeline
(refill of the first block, drain of the last) takes about 1,100 cycles. The
requirement is at most 600,000 cycles a tile at eight lanes.

Correlation pass
----------------

.. include:: correlator.rst

Position solve
--------------

The solver receives two offsets a tile from the correlator, in order: the left
pair's (dxL, dyL, cL) and the top pair's (dxT, dyT, cT), offsets in 1/64 pixel
(signed), confidences 0 to 255. It keeps the tile column ``col`` (0 to
``GRID_COLS - 1``) and row ``row`` of the tile being solved, starting at (0, 0)
after reset and stepping in raster order. Write ``GRID_COLS`` only before the
first tile of a row. The position row memory holds the placement of each column of
the previous row.

With ``SX = 64 * STEP_X`` and ``SY = 64 * STEP_Y`` (the nominal tile pitch in 1/64
pixel) and the previous placements PL (the tile to the left, from this row) and PT
(the tile above, from the position row memory):

* The left candidate is ``(PL.x + SX + dxL, PL.y + dyL)``, valid when col > 0 and
  cL >= ``CONF_THRESHOLD``.
* The top candidate is ``(PT.x + dxT, PT.y + SY + dyT)``, valid when row > 0 and
  cT >= ``CONF_THRESHOLD``.
* With both valid, the placement is the confidence-weighted mean, each coordinate
  ``(cL * xL + cT * xT) / (cL + cT)`` rounded down (a non-negative quotient of
  unsigned values). When both confidences are 0, which a ``CONF_THRESHOLD`` of 0
  allows, the placement is the left candidate.
* With one valid, it is that candidate. With neither, it is the nominal position
  ``(ORIGIN_X + col * SX, ORIGIN_Y + row * SY)``, and the record's fallback bit is set.
* Coordinates wrap modulo 2^24.

The record's confidence is the larger of the valid candidates' confidences, or 0.
The solver writes the placement into the position row memory at ``col``, emits
the record on the position stream and offers it to the block sequencer. It solves
the next tile only after both have taken the record.

Registers and the engine
------------------------

The settings ``FEATHER_GAIN``, ``GRID_COLS``, ``STEP_X``, ``STEP_Y``,
``ORIGIN_X``, ``ORIGIN_Y`` and ``CONF_THRESHOLD`` are levels in the cfg_clk domain
that the engine samples: the block sequencer copies ``FEATHER_GAIN`` when it takes
a placement, and the solver copies the rest when it starts a tile. A write during a
tile takes effect at the next tile.

Events of the engine cross to the register block as levels on timed paths. The
count of tiles blended and of placements emitted are 16-bit counters in core_clk
flops, and the register block compares each with its own copy and sets the
matching interrupt status bit when they differ. Each saturation is held as an
event for two core_clk cycles, so exactly one cfg_clk edge samples it, and that
edge sets the matching interrupt status bit. No event therefore depends on the
phase of core_clk against cfg_clk. An engine event, a count change or a
saturation, sets its IRQ_STATUS bit at the first cfg_clk edge after it, and
``irq`` follows one cfg_clk cycle later. An event at the edge of a W1C write of
its bit wins, and the bit stays set.

The sum and weight saturation flags are sticky levels in core_clk flops, which
STATUS reads. A write of 1 to a saturation status bit toggles a request flop in
the cfg_clk domain at the write's edge, and the engine clears its flag at the
next core_clk edge. A saturation at the write's edge or later keeps the flag set,
and its event sets the status bit again, so a set flag always has its status bit
set once the event has crossed. A saturation before the write's edge may be
cleared with it.

The solver copies its settings when it takes a tile's left offset. PLACE_COUNT
counts the records taken on the position stream. The row buffer takes exactly
nbx x nby x 512 window beats a tile, and ``tile_active`` is low for at least one
cycle between tiles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - core_clk
     - 689.6 ps (1.45 GHz)
     - SoC clock
     - Everything but the register block
   * - cfg_clk
     - 1379.3 ps (725 MHz)
     - core_clk divided by two outside the block, rising edges aligned
     - ``cfg_regs``

cfg_clk is a generated clock of core_clk, so paths between the two are timed as
synchronous and there are no asynchronous crossings. The two trees are balanced
against each other at the register block. The integration must hold the skew
between the ``core_clk`` and ``cfg_clk`` ports within 10 ps at every corner, and
the constraints apply it as source latency on cfg_clk.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous. Each is
registered at its port and distributed through a pipelined tree, because ASAP7's
scan flops have no asynchronous reset.

* The core_clk tree has three stages: the port register, a distribution stage and
  the leaf stage in each unit. Its input is ``core_rst_n`` low or the register
  block in reset. The engine is in reset from the cycle after the port register
  samples the reset until the leaf stage has released.
* The cfg_clk tree has two stages: the port register and the leaf stage.
* The ready and valid flops of every port (``tile_tready``, ``refill_tready``,
  ``drain_tvalid``, ``pos_valid`` for core_clk, the AXI4-Lite ready and valid
  flops for cfg_clk) are held in reset from the first stage of their tree and
  release only after its last stage has released, so no port completes a transfer
  while the logic behind it is in reset.
* Every functional clock-gate enable is forced on while the engine is in reset.

A reset of core_clk alone clears the engine: streams, lanes, banks' pipelines,
sequencer, correlator and solver state (tile counters, column and row) and the
saturation flags. Memory contents are not cleared. The registers keep their values. The engine's event
counters return to 0, and the register block sees the change as an event.

A reset of cfg_clk alone clears the registers to their reset values and, because
the engine's settings would otherwise change under a running tile, also holds the
engine in reset through its tree. The engine's ports close for the duration.

Minimum length. ``core_rst_n`` must stay low for at least 16 core_clk cycles, and
``cfg_rst_n`` for at least 8 cfg_clk cycles. Sixteen cycles cover the three tree
stages and the longest lane and bank pipeline, whose clock gates are forced on.
The first transfer after a reset can complete in the cycle after the ready flop
rises. Counted from the first edge that samples the reset high as edge 0, the
first tile beat completes at core_clk edge 5 after a ``core_rst_n`` reset, and
the first AXI4-Lite read address at cfg_clk edge 4 after a ``cfg_rst_n`` reset,
with the engine's ports following at core_clk edge 10. The figures are the same
at every phase of the release against cfg_clk.

Timing budgets
--------------

The period is 689.6 ps, of which 20 ps is setup uncertainty. Cells are derated by
1.1235 late and 0.9215 early (the 5% OCV times the aging derate of 1.07 and
0.97), nets by 1.05 and 0.95, and the typical-only SRAM views by 1.177 and 0.873.
The budgets below follow from these figures.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - SRAM read to accumulate register
     - 218 ps clock to read data x 1.177 = 257 ps, 669.6 ps left after uncertainty, less about 25 ps flop setup
     - about 360 ps for the forward select, the 24-bit add and saturation
   * - Tile port to first flop
     - 689.6 - 275 outside - 20 uncertainty, less setup or clock to output
     - about 340 to 360 ps
   * - Refill and drain ports
     - 689.6 - 310 - 20, less setup or clock to output
     - about 310 to 330 ps
   * - Position stream
     - 689.6 - 370 - 20, less setup or clock to output
     - about 250 to 270 ps
   * - AXI4-Lite (cfg_clk)
     - 1379.3 - 690 - 20, less setup or clock to output
     - about 620 to 640 ps
   * - Complex multiply, 16 x 16
     - A multiply and a 33-bit add are about 700 ps of aged cells
     - three register stages
   * - Crossbar span
     - About 100 ps of repeated M5/M6 wire a 200 um hop at 80 ps transitions
     - at most 200 um between registers

The blend of a tile at eight lanes takes 1089 x 512 = 557,568 cycles of window
beats when the placement is not block-aligned. The patches of the next tile add
2,048 beats, a stall behind a busy patch buffer is at most about 7,000 cycles,
and the refill of the first block and the drain of the last add about 1,100. The
total, about 568,000 cycles, leaves 5.4% of the 600,000-cycle limit.

Floorplan
---------

The outline is an L: a 3:2 rectangle whose northeast corner, 40% of the width by
45% of the height, belongs to the host-interface block, so the L has 0.82 of the
rectangle's area. Utilization is (standard cells + macros) / L area, 62% on the
synthesized netlist. The macros take 43,899 um2 (32 x 16.72 x 42.0, 15 x 16.72 x
84.0 and one 16.72 x 21.6). With about 11,000 um2 of cells the L is about
88,900 um2, the rectangle about 403 x 269 um and the notch about 161 x 121 um.
The floorplan script recomputes every coordinate from the netlist, and the
figures here are for that estimate.

Every macro stands in a column pair: two stacks whose pin edges face a shared
10 um channel, the left stack mirrored (MY) and the right stack R0. Column pairs
stand back to back 4 um apart, and every macro keeps a 2 um halo. A column pair
is 2 x 16.72 + 10 = 43.4 um wide.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um, for the estimate)
     - Contents
   * - Bank array
     - x 25 to 401, y 2 to 86
     - 32 accumulator macros in 8 column pairs of 2 x 2 (8 x 43.4 + 7 x 4 = 376 um). Column pair q holds bank quad q, and its channel holds the four bank units.
   * - West memory array
     - x 2 to 188, y 99 to 267
     - 15 tall macros in 4 column pairs of 2 x 2: the tile row buffer nearest the lanes, the patch buffer at the west edge, the spectra between. The FFT and buffer logic fill the channels.
   * - Lane band
     - x 188 to 403, y 86 to 148, and x 2 to 188, y 86 to 99
     - Lanes above the middle of the bank array, crossbar, block sequencer
   * - Notch corner
     - x 188 to 242, y 99 to 267
     - Solver and position memory, register block, cross-power and peak fit
   * - West foot
     - x 2 to 25, y 2 to 99
     - Tile ingress

The tile stream pins sit on the west edge at the west foot, the refill and drain
pins on the south edge under the bank channels that they feed, and the position,
register, interrupt, scan, clock and reset pins on the notch's inner edges, with
the clocks at the inner corner. The crossbar runs from the lanes down into the
eight channels in its two register stages and does not turn the notch's corner.

The notch gets placement and routing blockages on every layer and no rows. The
power grid uses M1 and M2 rails, M5 and M6 straps, and wide M8 and M9 straps,
which are the block's supply pins and carry nothing else. Each macro gets M5
straps over its M4 supply pins. Signals route on M1 to M7. Static IR drop is held
to 2% a rail, with 2.5 mW for each 256x64 macro, 4 mW for each 256x128 and
1.5 mW for the 128x64 added to the cells' power.

Clock tree
~~~~~~~~~~

The core_clk tree starts at the root at the notch's inner corner. Each clock gate
is moved to the centroid of its registers, given the strongest gate cell
(ICGx8DC) and locked there while the tree is built, so that every lane, bank
group, bank stage, memory and unit is one branch below its own gate. Every gate
hangs from the root's tree, none behind another, so each register is one gate
below the root. The tree is built of SLVT
buffers. The trunk, from the root to the last buffer level ahead of the leaf
buffers and clock gates, is routed on M5 to M7, so that at least 95% of its
wirelength lies on those layers. The routing stage holds every trunk net to
M5 to M7, and only the way into a pin leaves them. The router's layer range for
clock nets would not be enough, because it leaves the nets into the clock
gates free (they reach a clock pin) and gives a net between neighbouring
buffers inside one routing cell no global route. The trunk nets that feed buffers alone carry a double-width,
double-spacing rule on M5 to M7. The nets into the clock gates carry twice the
spacing on M3 and M4 instead, because the double rule, which takes three
tracks on M5 to M7 against one below, slowed the gated branches. The nets
of the gated trees below the gates are not trunk and carry no rule: its wide
wires crowded M6 in the strip over the bank array and were laid on M4 there.
Their single-width wires are slow over a long run, so a buffer of a gated tree
that the tree builder leaves more than 80 um from its driver is pulled towards
it, to 62 um or as far as keeps its own loads within 80 um, and grows to at
least BUFx8 for its longer net; a repeater added there instead put a buffer's
delay on branches that are already the latest. After the tree is built, the
repairs keep the registers where the tree found them. The routing stage's setup
repair rebuilds no cones of logic, since it placed the cells of a rebuilt cone
anew, registers among them, and the final stage holds registers and clock gates
in place while it legalizes its edits. A memory's clock passes its own gate and
a buffer after the registers' gates are balanced, so it can come late. The final
stage takes the clock of each memory whose read path is within the setup margin
earlier, with the gate in SLVT and the gate's driver grown to BUFx12. The grown
driver moves to the nearest free place within 15 um, or keeps its size where
there is none, because the channels beside the bank memories are full and a
grown cell that overlaps its neighbours would send one of them up to 50 um away.
The clock nets' transition, at most 50 ps at every load pin, is judged on the
wires as sign-off extracts them. That extraction keeps a long wire as one
resistor with its couplings at one end, so it reads a slower edge at the far end
of a long clock wire than the place-and-route tool's own extraction, which cuts
the wire into pieces. The final stage reads its layout that way and grows the
driver of any clock pin over 48 ps there, and stops if a pin is still over
50 ps on the final layout.

The insertion delay is kept short because the derates turn every unshared
picosecond of it into skew, and because a port path is timed from the mean
register arrival with the late derate against its register's arrival with the
early one, which costs about 0.2 of the latency in setup and as much again in
hold buffers at FF. The target at SS, before derates, follows from the
floorplan:

.. list-table::
   :header-rows: 1

   * - Part of the deepest branch
     - Derivation
     - Delay at SS
   * - Root to the farthest gate
     - about 220 um (Manhattan), four stages of SLVT BUFx12f with 60 to 90 um of M6 each, about 30 ps a stage
     - about 120 ps
   * - Clock gate
     - ICGx8DC driving the first buffer of its branch
     - about 30 ps
   * - Gate to its farthest register
     - a bank group spans up to 230 x 90 um, four to five levels of about 30 ps;
       a bank stage gate drives 64 to 80 flops beside its memory in one or two
     - about 120 to 150 ps
   * - Total
     - every branch is balanced to the deepest one
     - at most 320 ps

The target, 320 ps at SS before derates, costs about 64 ps of each port budget.
The SRAM clock pins are balanced with the flops and get no planned lead, because
a lead made of buffer delay shrinks at FF, where the SRAMs' hold binds. Hold at
the SRAM inputs is repaired with delay buffers in the channels. Skew over all
core_clk sinks, flops and SRAMs, stays within 60 ps at every corner, and the
cfg_clk tree is balanced against core_clk at the register block.

RTL freeze
----------

The RTL was frozen at the commit that registers the refill port and the
position-stream ready (8775027). During closure, an RTL change that a report, a
review or a failing test calls for is made in the RTL itself and named in its
commit and its run record. The outline was sized then from the released netlist
(120,044 cells after synthesis) at 62% utilization: a bounding rectangle of
426.168 x 284.040 um (121,049 um2), a notch of 170.424 x 127.656 um (21,756 um2)
and an L of 99,293 um2. It stays frozen, and the floorplan script keeps it for
every netlist.

The reset faults of the position count and the tile count (section Resets
against the crossings) were fixed after release 1.0, and release 1.1 made the
fixes as functional ECOs on the routed layout of release 1.0. From release 1.2
on, the layout is built from the netlist of the RTL as it stands, with the
clock gates for power (section Clock gating), and the ECO route is gone from the
flow.

Scan
----

Full scan is inserted after the floorplan. Every flop becomes a scan flop,
stitched by location into 32 chains, chain 31 holding the cfg_clk flops, with
ports ``scan_in[31:0]``, ``scan_out[31:0]`` and ``scan_en``, which the RTL
declares. The scan ports sit on the notch's south edge within 45 um of the
inner corner. The core_clk flops are cut into 31 wedges of equal flop count
around that corner, and each chain runs out through one half of its wedge and
back through the other, so that no chain crosses the notch and both of its ends
lie near its ports. Once the clock tree is built, each chain is ordered again
within its own flops by leaf net, the leaf groups in the order in which the
placed chain first meets them, so that shift neighbours share a leaf and their
hold paths see no skew; wedges, ports and lengths stay.
``scan_en`` drives the test enable of every clock gate. In the RTL
``scan_out`` is tied low.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Job
     - Memories
   * - Tile ingress
     - ``tile_ingress``
     - 1
     - Registers the tile stream and routes window beats to the row buffer and patch beats to the correlator
     - none
   * - Tile row buffer
     - ``tile_row_buffer``
     - 1
     - Window FIFO, halo row, previous-row and left-column history; issues lane beats with their four neighbors and source positions
     - 3 x 256x128
   * - Blend lane
     - ``blend_lane``
     - LANES
     - Neighbor masking, bilinear interpolation, feather weight, contribution
     - none
   * - Update crossbar
     - ``update_crossbar``
     - 1
     - Request register and refill-pointer check, lane and refill words to the banks in two register stages, drain collection and drain port
     - none
   * - Bank unit
     - ``bank_unit``
     - 32
     - Arbiter, read-modify-write pipeline with forwarding, one accumulator memory
     - 1 x 256x64
   * - Block sequencer
     - ``block_sequencer``
     - 1
     - Tile geometry, block order, slot states, refill pointer, drain requests, refill ready
     - none
   * - Phase correlator
     - ``phase_correlator``
     - 1
     - Patch buffer, 64-point FFT, spectrum buffer, cross-power normalization, inverse FFT, peak fit
     - 4 x 256x128 (patch pair), 8 x 256x128 (two spectra)
   * - Position solver
     - ``position_solver``
     - 1
     - Weighted placement, position row memory, position stream
     - 1 x 128x64
   * - Register block
     - ``cfg_regs``
     - 1
     - AXI4-Lite slave, registers, interrupt
     - none
   * - Reset pipeline
     - ``reset_pipe``
     - 2
     - Port register and distribution stages of a reset tree
     - none
   * - Wrappers
     - ``sram_256x64``, ``sram_256x128``, ``sram_128x64``, ``clock_gate``
     -
     - Kit memories and clock-gate cells stand only inside these
     -

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit takes ``clk`` (core_clk, or cfg_clk for ``cfg_regs``), ``rst_n`` (the
distribution stage of its reset tree, which the unit registers once more as its
leaf stage), ``port_rst_n`` where it owns port handshake flops (low from the
tree's first stage until its last stage has released), ``cg_force`` (high while
the domain is in reset, forcing its clock-gate enables) and ``scan_en``.

Lane beat (tile row buffer to the lanes). One beat of LANES pixels a cycle, all
lanes in step: ``lb_valid``, ``lb_a[LANES]``, ``lb_b[LANES]``, ``lb_u[LANES]``,
``lb_d[LANES]`` (16 bits each, the neighbors a, b, u, d of each lane's output
pixel, not yet masked), ``lb_sc`` (13-bit signed source column of lane 0's output
pixel, lane i adding i), ``lb_sr`` (13-bit signed source row), and ``lb_tag``, which
the lanes carry unchanged through their pipeline: ``{tile_last, block_last, blk_seq[2:0], beat[9:0]}``
(blk_seq is the tile's block number modulo 8; beat counts lane beats within the
block, 0 to 511 with eight lanes and 0 to 1023 with four). The beat and every
lane stage advance only when ``lane_advance`` is high.

Lane result (lanes to the update crossbar): ``lr_valid``, ``lr_p[LANES]`` (24
bits), ``lr_w[LANES]`` (8 bits), ``lr_tag``. These are the lanes' head registers.
The crossbar loads its request register from them when the refill pointer has
passed the beat, and drives ``lane_advance`` low while the head holds a beat that
it has not passed. The word address follows from the tag: slot = blk_seq[1:0];
with eight lanes row = beat >> 3 and the words 4 (beat & 7) to 4 (beat & 7) + 3;
with four lanes row = beat >> 4 and the words 2 (beat & 15) and 2 (beat & 15) + 1.

Refill pointer (block sequencer to the update crossbar): ``refill_seq[2:0]`` (the
block being refilled, or the last refilled) and ``refill_beats[9:0]`` (its beats
accepted, 0 to 512). A lane beat of block blk_seq and refill beat index
``j = beat`` (eight lanes) or ``beat >> 1`` (four lanes) has passed when
blk_seq = refill_seq and j < refill_beats, or when blk_seq is one to three blocks
older than refill_seq (modulo 8).

Tile parameters (block sequencer to the row buffer, lanes and crossbar), held for
the whole tile: ``tile_active``, ``tp_nbx`` and ``tp_nby`` (32 or 33),
``tp_ax = ix & 63``, ``tp_ay = iy & 63``, ``tp_fx``, ``tp_fy`` (6 bits each),
``tp_gain`` (16 bits). ``tile_active`` rises when the sequencer takes a placement
and falls after the tile's last drain beat.

Placement (position solver to the block sequencer): ``place_valid``,
``place_x[23:0]``, ``place_y[23:0]``, ``place_ready``.

Patch stream (tile ingress to the correlator): ``pb_valid``, ``pb_data[127:0]``,
``pb_last``, ``pb_ready``. Window stream (tile ingress to the row buffer):
``win_valid``, ``win_data[127:0]``, ``win_last``, ``win_ready``.

Offset (correlator to the solver): ``cr_valid``, ``cr_dx[12:0]`` and
``cr_dy[12:0]`` (signed, 1/64 pixel), ``cr_conf[7:0]``, ``cr_ready``. The
correlator also drives ``patch_free``.

Events and status (engine to the register block, all levels from core_clk flops):
``tile_count[15:0]``, ``place_count[15:0]``, ``sum_sat``, ``weight_sat``,
``blend_busy``, ``patch_free``. Saturation events (``sum_sat_evt``,
``weight_sat_evt``) are one-cycle pulses from the bank units into the engine's
flags. Clear requests (register block to the engine): ``sat_clear_toggle[1:0]``,
one toggle flop for each flag.

Verification
------------

The block testbench drives every port of ``tigress_ste`` as the DMA, the mosaic
store and the software would, and checks every drained word, position record and
register value against the rules of this document. It runs once for each entry
of the bench's plusargs list in the design description, and a run passes when its
last line is ``BENCH PASS`` and no check or assertion has failed. Each run has a
watchdog. You run every entry with ``make bench``, through the sign-off's bench
check, or with ``make bench-verilator``, which starts the RTL from random register
contents. All runs together must stay within the bench's 40 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - One full tile at a fractional placement with the next tile's pairs in its
       first half, the tile's cycle count and the interrupts
   * - ``+test=gaps +seed=3``
     - Random gaps on every stream over two block rows
   * - ``+test=refill_slow +seed=4``
     - Refill as the bottleneck, so the lanes wait at the refill pointer and
       updates take the refill word by forwarding. The source pixels are hashed,
       so a low bit lost in a waiting lane stage changes the result.
   * - ``+test=corner``
     - A half-pixel placement, with the corner blocks compared with the reference
       model
   * - ``+test=overlap``
     - Four overlapping tiles accumulating into shared blocks, compared with the
       reference model
   * - ``+test=correlate``
     - Correlator vectors through the solver: a wrapping left candidate whose
       confidence equals the threshold, and a top candidate whose ``STEP_Y`` and
       ``CONF_THRESHOLD`` are written between the tile's two offsets
   * - ``+test=reset_core``, ``reset_cfg``, ``reset_both``
     - A reset in mid-traffic at one cfg_clk phase, then a fresh engine run
   * - ``+test=regs``
     - The register map, access types, interrupt and saturation flags
   * - ``+test=reset_sweep +crossing=command``
     - The reset sweep across the register command crossing (below)
   * - ``+test=reset_sweep +crossing=event``
     - The reset sweep across the position record's event crossing (below)
   * - ``+test=reset_sweep +crossing=tile``
     - The reset sweep across the end of a tile (below); an own run of ``make
       bench-own``, outside the sign-off's list

The testbench makes no use of the design's internals. The units carry their own
assertions on the bank schedule, the refill pointer compare and the clock-gate
enables, which the simulator checks in every run.

Three benches of the whole block run outside the plusargs list, and ``make
ci-units`` runs them with the unit benches:

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make rate``
     - Three tiles of 33 x 33 blocks with every port at full rate, at eight and
       four lanes: at most 600,000 cycles a tile at eight lanes, and no window
       after a tile's first over 512 x 8 / LANES + 8 cycles
   * - ``make sat-clear``
     - A saturation at each core_clk edge from five before a W1C write of its
       IRQ_STATUS bit to five after it, with the flag clear, left over from a
       core_clk reset, and set. The bench forces the block sequencer's saturation
       inputs.
   * - ``make reset-latency``
     - The edge of the first tile beat and the first read address after each
       reset kind, at both phases of the release against cfg_clk

Random start
~~~~~~~~~~~~

The sign-off's bench check starts the RTL from zeros, ``make bench-verilator``
from random register contents. Every unit's assertions are judged only after its
leaf reset has been low for eight cycles in a row, because a random start can
hold the leaf stage low for a few cycles before the tree has passed the port's
reset on, while the rest of the unit and its neighbors still hold their start
state. The flops that record this are read only by assertions, so synthesis
removes them and the netlist stays the same. The testbench itself judges no
output until the first reset has reached every port flop.

Resets against the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset sweep asserts each reset alone and both together, for exactly the
minimum length given under Resets, and steps the first edge that samples the
reset one core_clk cycle at a time across a crossing:

* The register command crossing is a W1C write of ``IRQ_STATUS`` bits 2 and 3,
  whose toggle flops change with the write response. The sweep runs from four
  cycles before that edge to three after it, so the reset reaches the toggle
  flops, the engine's copy and the flag clear in every order.
* The event crossing is a position record held on the stream and then taken at a
  chosen edge. The sweep runs from two cycles before the take to one after it.
* The tile crossing is the last drain beat of a tile, held on the port and then
  taken at a chosen edge, swept with a core_clk reset alone from two cycles
  before the take to two after it.

While the ports are closed the testbench offers a patch beat and, with the
registers in reset, a register read. It fails any transfer in the cycles in which
the ports must be closed, and checks that the first transfer after release
completes in the first cycle in which its ready flop is high, with the same
latency at every offset of a reset kind. After release it checks ``FEATHER_GAIN``
(kept over an engine reset, back to its reset value after a register reset),
``PLACE_COUNT``, ``STATUS`` and ``IRQ_STATUS``. With a core_clk reset alone the
placement bit must be set exactly when the record was taken.

The event crossing first failed at one offset. When ``core_rst_n`` is first
sampled low at edge a, the position port still completes a record at edge a + 1,
``PLACE_COUNT`` counted it at a + 2 and the engine's reset cleared it at a + 3.
The count was then 1 for a single core_clk cycle, and when the edge that ended it
was not a cfg_clk edge the register block never saw the record, so neither
``PLACE_COUNT`` nor ``IRQ_STATUS.placement`` showed it, against the rule that no
event depends on the phase of core_clk against cfg_clk. ``PLACE_COUNT`` is
therefore cleared one register stage after the leaf reset (``count_rst_n`` in the
position solver), so that a record at the reset's arrival stays counted for two
core_clk cycles, which always include a cfg_clk edge. With that change every
bench run passes, the event crossing included (``+test=reset_sweep
+crossing=event`` is in the plusargs list). The change came after release 1.0 and
is made on its routed layout as a functional ECO (section RTL freeze).

``TILE_COUNT`` had the same fault by the same reasoning: a tile that ends with a
last drain beat taken at edge a + 1 was counted at a + 2 and cleared at a + 3 by
the block sequencer's leaf reset. It is cleared one stage later in the same way
(``count_rst_n`` in the block sequencer), on the count's gated clock, which the
engine reset's clock-gate force keeps running through the reset. The tile
crossing covers it: the tile's last drain beat is held on the port and taken at
a chosen even edge t, and a core_clk reset alone is first sampled from t - 2 to
t + 2, one whole tile at each offset (the smallest tile, 32 x 32 blocks). After
release ``IRQ_STATUS.tile_done`` must be set exactly when the beat was taken, and
``TILE_COUNT`` must read 0. On the RTL without the fix it failed at offset -1
(``IRQ_STATUS`` 2 with the last drain beat taken). It takes about 65 s, more than
the sign-off's bench list allows beside the other runs, so it runs with ``make
bench-own`` in the test command, and the gate-level check and the mutants do not
repeat it.

Gate level
~~~~~~~~~~

The sign-off's gate-level check repeats every run on the synthesized netlist and
on the final netlist, from three random starts and from all ones, with no cell
delays.

Mutants
~~~~~~~

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and counts a mutant as caught when a run fails or hangs. It must
catch at least 85% of the first draw and 70% of the second. The table lists the
nine survivors of the sign-off run before the tests above, with the test that
now catches each or the reason why none can. The run record "Bench: random
start, reset sweep and mutant survivors" gives the counts with these tests.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test or reason
   * - ``update_crossbar``: ``pass_take[1]`` stuck at 1
     - None can catch it. The compare is selected only when the head moved and
       the refill pointer took a beat in the same step. The beat that enters the
       head then follows an earlier beat of its block that has passed, so the
       pointer had already counted its refill beat, or it is the first beat of a
       block whose refill is under way, which needs only refill beat 0. The
       pointer takes no beat while the lanes are in a younger block. The compare
       is therefore 1 whenever it is used.
   * - ``phase_correlator``: ``leaf_rst_n`` stuck at 1 for ``patch_request``
     - None can catch it. Both flops load every cycle from logic that the same
       reset clears within one cycle, so they are low two cycles into any reset,
       and every reset is at least 16 cycles long.
   * - ``blend_lane``: ``d1[1]`` inverted while held
     - ``+test=refill_slow``: while the lanes wait for refill the top-left
       neighbor of lane 1 toggles bit 1. The linear pixel pattern of the other
       tests let the interpolation round that away, and the hashed pixels do not.
   * - ``position_solver``: bit 18 of the left candidate stuck at 0 in the mean
     - The mean needs a tile with a left and a top neighbor, which the block
       takes only after two whole tiles have been blended (about 2.2 million
       cycles with four lanes), far beyond the bench's time. The position solver's
       unit testbench now places a tile by the mean from a left candidate above
       2^18 and catches it, but the sign-off runs only the block testbench.
   * - ``position_solver``: ``take_left`` inverted for ``threshold_tile``
     - ``+test=correlate``, which writes a threshold above the top pair's
       confidence between the second tile's two offsets
   * - ``position_solver``: ``take_left`` stuck at 1 for ``step_y_tile``
     - ``+test=correlate``, which writes ``STEP_Y`` between the second tile's two
       offsets
   * - ``cfg_regs``: ``read_fire`` inverted in ``ar_held_next``
     - None can catch it. The read address is held one cycle longer after each
       read, so ``axil_arready`` stays low one more cfg_clk cycle. AXI4-Lite lets
       the slave choose when it is ready, and this document sets no read rate.
   * - ``update_crossbar``: bank-group compare stuck at 1 in ``group_request``
     - None can catch it. Every bank group's clock gate opens whenever any lane
       request is valid, and an extra edge changes nothing, as the clock gating
       rules require. Only power differs.
   * - ``bank_unit``: ``drain_wait & ~drain_go`` stuck at 1 in ``mem_gate_enable``
     - None can catch it. The memory gate then stays open, and the memory sees
       edges with ``ce_in`` low, which change nothing. Only power differs, as for
       every enable term of the clock gates that is held at 1 (the section Clock
       gating).
   * - ``phase_correlator``: ``cross_feed`` condition stuck at 1
     - None can catch it. The cross-power feed then also runs while idle and from
       the start of each run. Its extra spectrum reads yield to the column feeds
       and to the row pass's writes, no pass uses their data, and its extra engine
       inputs fall in cycles whose engine outputs no pass collects. The fit reads
       after the run, when the feed is off again.
