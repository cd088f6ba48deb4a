Integration notes
=================

Tigress-STE is one hard block of the image SoC, and the SoC carries two copies,
one for each detection camera. This note lists what the SoC must provide around
each copy. The port list, the streams and the registers are in the interface
document.

Clocks
------

core_clk runs at 1.45 GHz (689.6 ps). cfg_clk is core_clk divided by two outside
the block, with rising edges aligned, and paths between the two domains are
timed as synchronous. You must hold the skew between the ``core_clk`` and
``cfg_clk`` ports within 10 ps at every corner, because the block's constraints
assume that and no more (the SDC applies it as source latency on cfg_clk). The
clock pins sit at the inner corner of the outline's notch.

Resets
------

Both resets are active low and synchronous to their clocks. Hold ``core_rst_n``
low for at least 16 core_clk cycles and ``cfg_rst_n`` for at least 8 cfg_clk
cycles. A cfg_clk reset also resets the engine, so the engine's settings never
change under a running tile. The ports of a domain accept no transfer while the
domain is in reset, and the first transfer can complete in the cycle after a
port's ready rises.

Streams
-------

* Send a tile's windows only after its placement has appeared on the position
  stream.
* Send the next tile's two patch pairs in the first half of the current tile's
  blend, so that its placement is ready when the blend ends. ``STATUS.patch_free``
  tells when a pair can enter without stalling the tile stream.
* Refill each mosaic block before the block's windows need it, and write back a
  drained block before the same mosaic block is refilled for a later tile,
  because the block keeps no copy.
* Program ``FEATHER_GAIN`` as floor(65280 / F), with F at least the largest x or
  y overlap between any two tiles that can meet at a mosaic pixel, diagonal
  neighbors included, at the worst placement that the solver can produce.

Physical
--------

The block is an L: a 3:2 rectangle whose northeast corner, 40% of the width by
45% of the height, belongs to the host-interface block. The tile stream pins are
on the west edge, the refill and drain pins on the south edge, and the position
stream, register, interrupt, scan, clock and reset pins on the notch's inner
edges. Signals use M1 to M7. M8 and M9 carry only the power grid, whose straps
are the block's supply pins. The block's static IR drop is held to 2% a rail,
and the SoC's share of the drop adds to it.
