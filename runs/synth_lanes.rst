Synthesis at eight and four lanes
=================================

The block was synthesized at both supported values of ``LANES`` from the same
RTL, with the functional constraints (core_clk 689.6 ps), the slow-corner
Liberty of the RVT and LVT flavors, the long-life derates (cells 1.1235 late,
nets 1.05 late) and effort high. Registers were kept as written and in their
own polarity. The runs were ``make synth-counts LANES=8`` and
``make synth-counts LANES=4`` on 22 December at 21:04. Each run copies the RTL it
reads into ``build/synth/lanesN/src``, and the two copies were identical. The
counts come from ``scripts/cell_count.py`` on the netlists in those folders, and
the slack is the synthesis tool's own estimate of the layout (wires, clock tree
and port buffers).

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 8
     - LANES = 4
   * - Cells
     - 124,969
     - 104,252
   * - Registers
     - 31,529
     - 27,801
   * - Clock gates
     - 16
     - 12
   * - SRAM macros
     - 48
     - 48
   * - LVT share of standard cells
     - 23.5%
     - 20.8%
   * - SLVT share
     - 0%
     - 0%
   * - Worst slack by the estimate
     - +3 ps
     - +1 ps
   * - Wall time (4 threads)
     - 88 s
     - 62 s

Four lanes save 20,700 cells, about 17% of the block: four blend lanes and the
wider lane side of the update crossbar and the tile row buffer. The banks, the
correlator and the solver do not change. Both builds meet the clock by the
estimate, with the worst paths in the lane interpolation (eight lanes) and the
correlator's peak fit divider (four lanes). Earlier runs of the same evening,
before each lane took its own copy of the tile parameters, missed by 17 ps
(eight lanes) and 8 ps (four lanes) on the path from the block sequencer's
``tp_fx`` register into every lane's products.

Choice
------

The block is built with ``LANES = 4``, the default of the top Makefile. The
blend throughput goal is normalized to eight lanes (``tile_cycles_8_lanes``
multiplies the measured cycles by ``LANES / 8``), so four lanes are held to the
same 600,000-cycle figure (the bench measures it; this record does not), while
the cell count stays closer to the planned size of about 80,000 cells. The layout gains most from the smaller count: placement,
repair and buffering add to it, and the sign-off run's memory grows with the
flat cell count on ASAP7. Eight lanes remain a supported build
(``make synth LANES=8``).

What was not checked
--------------------

The estimate and the tool's own path report differ. The report (``paths.txt``,
``endpoints.txt``) times ideal clocks with wires by fan-out and leaves
high-fan-out nets unbuffered for the layout, so it shows misses of up to 280 ps
on nets such as the tile ingress read pointer that the layout will buffer. The
worst of these are listed by unit for the RTL owners, but no layout has yet
confirmed either figure. Hold time is not judged at synthesis.
