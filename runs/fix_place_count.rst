Count resets: the fix stage
===========================

The fault
---------

The reset sweep of the event crossing (``+test=reset_sweep +crossing=event``)
failed at one offset on release 1.0: a position record taken as a core_clk reset
reaches the position solver was counted in ``PLACE_COUNT`` for one core_clk cycle
only, and the register block missed it when that cycle ended between cfg_clk
edges (the specification, section Verification). The RTL change clears the
count one register stage after the leaf reset; with it all 16 bench runs pass,
this one included (``make bench``, 83 s of bench time).

First attempt: a new layout of the changed RTL
----------------------------------------------

With the same change in the block sequencer's ``TILE_COUNT``, synthesis gave
120,708 cells whose structure differs widely from the released netlist's
(synthesis's own estimate missed the clock by 87 ps on a path from the update
crossbar into the row buffer, where the released netlist met it by 1 ps). Laid
out with the unchanged flow on the same outline, it reached -5.7 ps at
placement (released netlist +22.4), -38.9 ps after the clock tree with 28 ends
missing (released: 0), and global routing stopped with overflow at the channel
of spectrum memories 4 to 6 (141% demand near (116.3, 212.0) um; three gcell
edges short). Closing that layout again was not attempted.

Second attempt: the change as an ECO on the routed database
-----------------------------------------------------------

The layout now starts from the released netlist, which synthesis makes from the
RTL with eco/place_count_reset.patch taken back; it equals the netlist of
release 1.0 byte for byte (sha256 8fade811...), and the floorplan, placement,
clock-tree, route and ECO stages give the same DEF files as release 1.0's. The
fix stage (flow/fix.tcl, scripts/eco_reset_stage.tcl) then adds the register
``u_position_solver.count_rst_n`` (a scan flop on the count's leaf clock net,
spliced into the scan chain ahead of ``place_count[0]``, with an inverter at each
side) and moves 23 inputs of the 52 cells that feed only the count from the leaf
reset's nets to the new register's. The shared reset buffer keeps the leaf
reset. 10 changed nets were routed again (one router marker, cleared in the
first pass), and setup stayed +10.4 ps at SS before any repair. The repair round
that follows padded 471 narrowly met hold ends (169 hold buffers, 59 resized
cells, 285 nets routed again, 0 markers).

.. list-table::
   :header-rows: 1

   * - Figure (fix stage's report, fix_checks.rpt)
     - ECO stage (release 1.0)
     - Fix stage
   * - Setup WNS at SS
     - +10.3 ps
     - +10.3 ps
   * - Hold WNS at FF
     - +8.9 ps
     - +8.9 ps
   * - Router markers
     - 0
     - 0

The tile count
--------------

The same ECO on ``TILE_COUNT`` (16 targets, 50 own cells, 7 inputs moved) was
laid out first, and sign-off's equivalence check (``--only equiv,rtl,frozen,gatesim``)
then failed 16 of 28,145 registers: the ``TILE_COUNT`` bits. Synthesis had merged
the count's clear with the start handshake, which reads the leaf reset as well,
into cells that ``tile_active`` and ``sent_blocks`` share (``_160192_`` and its
inverse ``_160193_`` give leaf_rst & !(place_valid & !tile_active)), so moving
only the count's own inputs leaves the old reset in those paths. A copy of the
count's next-state logic taken from the new synthesis (103 cells) was exact but
missed setup by 137 ps on the routed wires, and repairing it on estimated wires
resized 62,485 cells of the closed layout, so it was dropped. The gate-level
runs of that layout passed all 24 items, which shows that the bench did not
reach the difference.

The fix that stands keeps each count bit's D logic (next, the old next state)
and wraps it, ``next' = count_rst & (next | (!leaf_rst & count))``, which holds
the bit in the leaf reset's first cycle and clears it a stage later. Every
register stores the value with QN as its inverse, so a bit takes a NOR2 of the
leaf reset and its own QN and an OA21 with the new register
``u_block_sequencer.count_rst_n`` (scripts/eco_reset_stage.tcl, proc
eco_clear_hold; 35 cells and the register). A first version took QN as the
value and the equivalence check found the difference (NOT-EQUIVALENT at
``axil_rdata[0]``); with the polarity read from a register that samples an input
port directly (D is the next value), the own equivalence check of fix.def
against the fixed RTL (``make equiv CHECK_DEF=build/layout/fix.def``) gave
EQUIVALENT in under a minute. The fix stage's report is unchanged:

.. list-table::
   :header-rows: 1

   * - Figure (fix_checks.rpt)
     - Position count only
     - Both counts
   * - Setup WNS at SS
     - +10.3 ps
     - +10.3 ps
   * - Hold WNS at FF
     - +8.9 ps
     - +8.9 ps
   * - Hold buffers, resized cells
     - 169, 59
     - 169, 59
   * - Router markers
     - 0
     - 0

The first whole sign-off run of this layout failed its parasitics check on 12
of the 16 nets between a NOR2 and its OA21 (``fail SS: 12 of 191919 loaded nets
have no or partial parasitics``), and the timer warned ``STA-1652 ... pin
u_block_sequencer.eco_tile_count_keep_1:10 not found``. Each net had the name of
its NOR2 cell, and SPEF writes a net's inner nodes as NET:N, so the reader took
them for pins of that cell. The nets now have names of their own, and the
hand-off stops on STA-1652 in a timer's log.

A version that also held the block sequencer's clock gate open while the leaf
reset is low was built and dropped: the engine reset's clock-gate force
(``cg_force``, the inverse of the port reset) already holds that gate open from
before the leaf reset until after it, so the count's delayed clear finds its
clock edge.

The tile crossing of the reset sweep (``+test=reset_sweep +crossing=tile``)
covers the fault. On the RTL without the fix it failed at offset -1::

   ERROR cycle 2200473: tile, core reset at -1: IRQ_STATUS 2 with the last drain beat taken

and on the fixed RTL it passed (``make bench-own``, 65 s). The run is kept out of
the sign-off's bench list, which holds at most 12 runs of 40 s together.

Sign-off of the fixed layout
----------------------------

Recorded in runs/signoff_release.rst, section Release 1.1.
