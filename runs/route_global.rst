Global routing and the repair behind it
=======================================

These runs took the clock-tree database of the 104,252-cell netlist
(``build/layout/cts.odb``, from the runs in the floorplan and placement record)
into global routing. The router's global stage was judged first, and the
detailed route was started only once it ended without overflow.

Layer adjustment
----------------

With the flow's earlier adjustment of 0.15 on M2 to M7, the global route ended
with 227 gcell edges over their adjusted capacity, 244 tracks in all. None was
over the real track count. The edges lay at x 112 to 125 um and y 170 to 210 um,
on both sides of the channel of the spectra column pair in the west memory
array. Over the memories only M6 runs east to west, since the macros block M1
to M4, and M6 also carries the supply straps. The congestion report shows one or
two tracks too many per edge::

   violation type: Horizontal congestion
           comment: capacity:7 usage:9 congestion:2
           bbox = (113.4300, 188.1000) - (114.0000, 188.6700) on Layer -

The same database was routed again at other adjustments, with nothing else
changed:

.. list-table::
   :header-rows: 1

   * - Adjustment on M2 to M7
     - Edges over capacity
     - Tracks over
   * - 0.15
     - 227
     - 244
   * - 0.10
     - 34
     - 34
   * - 0.05
     - 34
     - 34
   * - 0.15, M6 at 0
     - 4
     - 4
   * - 0
     - 0
     - 0

The flow now routes at 0 (``routing_adjustments`` in ``flow/settings.tcl``). The
detailed router then had to find room at the crowded edges, which it did (see
the detailed routing record).

Repair after global routing
---------------------------

The flow repaired design rules, setup and hold on the global routes, and then
rerouted the changed nets incrementally. On this database the design-rule repair
added 11,235 buffers (it buffers nets that meet their limits only narrowly),
the setup repair ran for 10 minutes and left the worst slack at -250.8 ps where
it had started at -168.7 ps, and hold repair added 5,174 buffers. The
incremental route then found 18% of the die over what detailed routing can
fill, up to 149% near (124.3, 179.0) um, and stopped with a congestion error.
That is the failure that the earlier routing attempt had met.

Setup and design-rule repair belong to the clock-tree stage, which sees the
same wires by estimate. The route stage now repairs hold alone, inside an
incremental routing session:

.. list-table::
   :header-rows: 1

   * - Repair at global route
     - Buffers added
     - Run time
     - Incremental route
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - design rules, setup and hold
     - 11,235 + 17,619 + 5,174
     - 19 min
     - stopped, 18% of the die over
     - -1,643.9 (after the failed reroute)
     - -457.5
   * - hold only
     - 5,385
     - 15 s
     - ended, no edge short of tracks
     - -168.7
     - +0.3

The setup figure of -168.7 ps at global route is the clock-tree stage's
-138.2 ps seen on routed wires. Its worst ends are logic paths that the RTL
shortens (the clock-gate enables and the refill input path), so the route
stage does not chase them.

Hold margin
-----------

The libraries give time in ps, and the flow's hold margin of 0.010 was meant as
10 ps, so the repairs kept 0.01 ps in hand. On the 111,115-cell netlist the
hold slack at FF after the detailed route (on global-route estimates) then came
out at -1.4 ps on a scan input (``u_phase_correlator.tile_scaled_im[1]``). The
margin is now 10.0, and the route of the 120,044-cell netlist ended at +3.9 ps
at FF on extracted wires.

Not checked here
----------------

Only one placement was routed at each setting, and the adjustments were not
tried on the new netlists.
