Tigress-STE interface
=====================

Tigress-STE is one flat block, ``tigress_ste``, with two clocks, four streams, an
AXI4-Lite register port and a scan port. Every input goes straight to a flop, at
most through the one gate that forms a load enable or a reset (ASAP7 flops have
neither), and every output comes straight from a flop. Two exceptions remain:
``drain_tready`` selects the next drain word, because the AXI4-Stream rule makes
the data change on the edge after a transfer, and the AXI4-Lite valid inputs
pass an AND and a select before their flops. All streams use the AXI4-Stream rule: a
beat is transferred in a cycle in which both valid and ready are high, valid
never waits for ready, and a valid beat holds its data until it is taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - notch inner corner
     - Engine clock, 1.45 GHz (689.6 ps)
   * - ``cfg_clk``
     - in
     - 1
     -
     - notch inner corner
     - Register clock, core_clk divided by two outside the block, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - notch inner corner
     - Engine reset, active low, synchronous
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - notch inner corner
     - Register reset, active low, synchronous; also resets the engine
   * - ``tile_tdata``
     - in
     - 128
     - core_clk
     - west
     - Tile stream data, eight 16-bit pixels, pixel i in bits 16i+15:16i
   * - ``tile_tvalid``
     - in
     - 1
     - core_clk
     - west
     - Tile stream valid
   * - ``tile_tlast``
     - in
     - 1
     - core_clk
     - west
     - Last beat of a window (tdest 0) or of a patch pair (tdest 1)
   * - ``tile_tdest``
     - in
     - 1
     - core_clk
     - west
     - 0 for a window beat, 1 for a patch beat
   * - ``tile_tready``
     - out
     - 1
     - core_clk
     - west
     - Tile stream ready
   * - ``refill_tdata``
     - in
     - 256
     - core_clk
     - south
     - Mosaic refill beat, four accumulator words, word k in bits 64k+63:64k
   * - ``refill_tvalid``
     - in
     - 1
     - core_clk
     - south
     - Refill valid
   * - ``refill_tlast``
     - in
     - 1
     - core_clk
     - south
     - Last (512th) beat of a block
   * - ``refill_tready``
     - out
     - 1
     - core_clk
     - south
     - Refill ready
   * - ``drain_tdata``
     - out
     - 256
     - core_clk
     - south
     - Mosaic drain beat, same layout as refill
   * - ``drain_tvalid``
     - out
     - 1
     - core_clk
     - south
     - Drain valid
   * - ``drain_tlast``
     - out
     - 1
     - core_clk
     - south
     - Last (512th) beat of a block
   * - ``drain_tready``
     - in
     - 1
     - core_clk
     - south
     - Drain ready
   * - ``pos_data``
     - out
     - 64
     - core_clk
     - notch inner edge
     - Placement record
   * - ``pos_valid``
     - out
     - 1
     - core_clk
     - notch inner edge
     - Placement valid
   * - ``pos_ready``
     - in
     - 1
     - core_clk
     - notch inner edge
     - Placement ready
   * - ``axil_awaddr``
     - in
     - 12
     - cfg_clk
     - notch inner edge
     - AXI4-Lite write address (byte address, bits 1:0 ignored)
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - cfg_clk
     - notch inner edge
     - Write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - cfg_clk
     - notch inner edge
     - Write data
   * - ``axil_wstrb``
     - in
     - 4
     - cfg_clk
     - notch inner edge
     - Write strobes, one per byte
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - cfg_clk
     - notch inner edge
     - Write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - cfg_clk
     - notch inner edge
     - Write response, always OKAY (0)
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - cfg_clk
     - notch inner edge
     - Write response handshake
   * - ``axil_araddr``
     - in
     - 12
     - cfg_clk
     - notch inner edge
     - Read address
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - cfg_clk
     - notch inner edge
     - Read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - cfg_clk
     - notch inner edge
     - Read data
   * - ``axil_rresp``
     - out
     - 2
     - cfg_clk
     - notch inner edge
     - Read response, always OKAY (0)
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - cfg_clk
     - notch inner edge
     - Read data handshake
   * - ``irq``
     - out
     - 1
     - cfg_clk
     - notch inner edge
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - core_clk, cfg_clk
     - notch inner edge
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 32
     - core_clk (31: cfg_clk)
     - notch inner edge
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - core_clk (31: cfg_clk)
     - notch inner edge
     - Scan chain outputs, tied low in the RTL and driven by the chains after scan insertion

Streams
-------

Tile stream
~~~~~~~~~~~

Window beats (``tile_tdest`` = 0) carry the 512 beats of each source window in
the order and layout given in the specification (Blend pass). ``tile_tlast``
marks the 512th beat of every window. Patch beats (``tile_tdest`` = 1) carry one
patch pair: the tile's 64 x 64 seam patch, then the neighbor's, each in raster
order as 512 beats of eight pixels (beat j holds row ``j >> 3``, columns
``8 (j & 7)`` to ``8 (j & 7) + 7``). ``tile_tlast`` marks the 1,024th beat of the
pair. Every tile sends two pairs, the left pair first and then the top pair. A
tile in the first column or row sends a pair of zero patches in place of the
missing neighbor's, and its offset then carries confidence 0.

Patch and window beats share the stream in any order at beat granularity, except
that a tile's windows must follow the emission of its placement, and no patch beat
of tile n + 3 or a later tile may come before the last window beat of tile n. A
patch beat that arrives while the patch buffer holds a pair that is still being
transformed waits, once the five beats of the block's input buffer are full, on
the stream, and stalls the window beats behind it (``STATUS.patch_free`` tells
when a new pair can enter without a stall). A window beat that arrives before the
blend has taken a placement waits likewise.

Refill and drain streams
~~~~~~~~~~~~~~~~~~~~~~~~

For each block of a tile's footprint, in raster order, the outside sends 512 refill
beats and receives 512 drain beats, beat j of a block being row ``j >> 3``, word
columns ``4 (j & 7)`` to ``4 (j & 7) + 3`` (specification, Mosaic banks), with
``tlast`` on beat 511. The refill of block n is accepted only after the drain of
block n - 4 has sent its last beat, and the refill of a tile's first block only
after the last drain beat of the tile before. Block n's drain starts after its last lane
update has been written back. The outside must write back a drained block before
it refills the same mosaic block for a later tile, because the block keeps no
copy. A refill ``tlast`` in the wrong place is ignored (the beat count alone
delimits blocks).

Position stream
~~~~~~~~~~~~~~~

One 64-bit record a tile, in tile order:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - x, placement in 1/64 pixel
   * - 47:24
     - y, placement in 1/64 pixel
   * - 55:48
     - confidence (0 to 255)
   * - 62:56
     - tile column
   * - 63
     - fallback: neither candidate was valid and the nominal grid position was used

Registers
---------

The register block is an AXI4-Lite slave on cfg_clk with a 12-bit byte address.
Registers are 32 bits wide at word addresses. Reads of unused addresses return 0,
and writes to them or to read-only registers are ignored. Every response is OKAY.
Byte strobes apply to read-write and W1C registers.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CAPABILITY
     - RO
     - see fields
     - 7:0 LANES, 15:8 banks (32), 23:16 slots (4), 31:24 version (1)
   * - 0x004
     - STATUS
     - RO
     - 0x2
     - 0 blend_busy (a tile is being blended), 1 patch_free, 2 sum_sat, 3 weight_sat (engine's flags)
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - 0 tile_done, 1 placement, 2 sum_sat, 3 weight_sat
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - 3:0, one enable per IRQ_STATUS bit
   * - 0x010
     - FEATHER_GAIN
     - RW
     - 0x00FF
     - 15:0 G = floor(65280 / F)
   * - 0x014
     - GRID_COLS
     - RW
     - 1
     - 7:0 tiles per row, 1 to 128
   * - 0x018
     - STEP_X
     - RW
     - 1792
     - 11:0 nominal tile pitch in x, pixels
   * - 0x01C
     - STEP_Y
     - RW
     - 1792
     - 11:0 nominal tile pitch in y, pixels
   * - 0x020
     - ORIGIN_X
     - RW
     - 0
     - 23:0 nominal x of tile (0, 0), 1/64 pixel
   * - 0x024
     - ORIGIN_Y
     - RW
     - 0
     - 23:0 nominal y of tile (0, 0), 1/64 pixel
   * - 0x028
     - CONF_THRESHOLD
     - RW
     - 16
     - 7:0 least confidence of a valid candidate
   * - 0x02C
     - TILE_COUNT
     - RO
     - 0
     - 15:0 tiles blended since the engine's reset, wrapping
   * - 0x030
     - PLACE_COUNT
     - RO
     - 0
     - 15:0 placements emitted since the engine's reset, wrapping

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. IRQ_STATUS bit
0 is set when TILE_COUNT changes, bit 1 when PLACE_COUNT changes, and bits 2 and 3
on every saturation of a sum or a weight, whether or not its STATUS flag is set
already. Writing 1 to bit 2 or 3 also clears the engine's flag at the first
core_clk edge after the write. A saturation at the write's edge or later sets the
bit again and keeps the flag set, and one before it may be cleared with it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates of one mosaic word
     - Cannot occur within a tile, since every output pixel is produced once. Across tiles they reach the word through separate refills.
   * - Refill of a word against the lane update of it
     - The lane beat waits until the refill beat has been accepted. The refill is written first, or forwarded to the update when the update arbitrates one cycle later. The word then holds refill plus contribution.
   * - Drain of a slot against its next refill
     - The refill of block n waits for the last drain beat of block n - 4.
   * - Drain of a block against its last updates
     - The drain starts after the last update has been written back.
   * - Refill or drain against a lane update in one bank
     - The lane update keeps its slot. Refill waits at most one cycle, drain at most four, and the waiting stream's port may drop ready.
   * - Patch beats against window beats
     - Beats are taken in stream order. A beat that its unit cannot take waits, once the five beats of the block's input buffer are full, on the stream, and stalls the beats for the other unit behind it.
   * - Register write against the engine's use
     - Settings are copied at the start of a tile (FEATHER_GAIN when the blend takes a placement, solver settings when it starts a tile). A write in mid-tile takes effect at the next tile.
   * - Read and write of one register in the same cycle
     - The write address, write data and read address channels are taken in one cycle at most each. When a read and a write complete in the same cycle, the read returns the value before the write. A read returns the value in the cycle its data is formed, once the response before it has been taken.
   * - W1C write against a new event on the same bit
     - The event wins, and the bit stays set.
   * - Access in the first cycle after a reset
     - Accepted: each ready flop rises in the cycle after its tree releases, and a transfer in that cycle completes. Counted from the first edge that samples the reset high as edge 0, the first tile beat completes at core_clk edge 5 after ``core_rst_n``, the first read address at cfg_clk edge 4 after ``cfg_rst_n``, and the engine's ports open at core_clk edge 10 after ``cfg_rst_n``, at every phase.
