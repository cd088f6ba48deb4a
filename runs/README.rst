Runs
====

One row for each run that decided something. The records beside this table give
the failing paths, the diagnosis and the fix. Slack is at SS with the long-life
derates, scan flops, clock gates and uncertainty; hold is at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Synthesis, LANES 8
     - synth_lanes.rst
     - synthesis
     - +3 (estimate)
     - 0
     - not judged
     -
     -
     - 124,969 cells
   * - Synthesis, LANES 4
     - synth_lanes.rst
     - synthesis
     - +1 (estimate)
     - 0
     - not judged
     -
     -
     - 104,252 cells
   * - Placement, scan_en timed at core_clk
     - floorplan_place.rst
     - placement
     - -293.2
     - -1,271,107
     - -15.1
     -
     -
     - L 96,411
   * - Placement, saturation path in one cycle
     - floorplan_place.rst
     - placement
     - -179.3
     - -179.3
     - -25.5
     -
     -
     - L 96,411
   * - Placement at density 0.60
     - floorplan_place.rst
     - placement
     - -60.8
     - -4,340
     - -18.5
     -
     -
     - L 96,411
   * - Placement, 104,252 cells
     - floorplan_place.rst
     - placement
     - -40.5
     - -45.2
     - not read
     -
     -
     - L 96,711
   * - Clock tree, 104,252 cells
     - floorplan_place.rst
     - clock tree
     - -138.2
     - -22,749
     - met after 13,511 buffers
     -
     -
     - L 96,711
   * - Route and GDS, 120,044 cells (frozen RTL)
     - route_detailed.rst
     - GDS
     - -40.4
     - -1,104.6
     - +3.9
     - 0
     - 0
     - 69,710 cells, L 99,293
   * - First whole sign-off run on that layout
     - signoff_first.rst
     - sign-off
     - -33.5
     - -648.2
     - met
     - 0
     - see record
     - L 99,293
   * - ECO trial on that routed layout (three rounds)
     - grid_ports_eco.rst
     - ECO
     - -0.8
     - -0.8
     - +10.0
     -
     - not read
     - L 99,293
   * - New grid, port buffers, route
     - grid_ports_eco.rst
     - route
     - -45.3
     - -2,357.1
     - +3.2
     - 0
     - 0
     - L 99,293
   * - Same, ECO stage with eight rounds, and GDS
     - grid_ports_eco.rst
     - GDS
     - -15.2
     - -1,097.0
     - +4.2
     - 0
     - 0
     - 69,980 um2 of cells, L 99,293
   * - Second whole sign-off run on that layout
     - signoff_second.rst
     - sign-off
     - -19.8
     - -1,141
     - +4.1
     - 0
     - V0.M1.AUX.3: 4
     - L 99,293
   * - Trial: drain handshake pins amid the drain data
     - grid_ports_eco.rst
     - ECO
     - -18.0
     - -40.4
     - +7.9
     -
     -
     - L 99,293
   * - Trial vB: SLVT tree, clock gates at their centroid, routing from M2
     - closure_trials.rst
     - ECO
     - -7.7
     - -7.7
     - +4.6
     - 0
     - router 0
     - L 99,293
   * - Trial vC: vB with stronger chain-end flops
     - closure_trials.rst
     - ECO
     - -21.4
     - -39.1
     - +9.5
     - 0
     - router 0
     - L 99,293
   * - Trial vD: scan chains in wedges, scan ports at the corner
     - closure_trials.rst
     - ECO
     - -106.7
     - -1,843.7
     - +8.9
     - 0
     - router 0
     - L 99,293
   * - Trial vE: vD with setup repair on the global routes
     - closure_trials.rst
     - ECO
     - +10.3
     - 0
     - +8.9
     - 0
     - router 0
     - L 99,293
   * - Trial vF: vD with the drain registers later on the tree
     - closure_trials.rst
     - ECO
     - +3.7
     - 0
     - +2.9
     - 0
     - router 0
     - L 99,293
   * - Flow of commit 4287153 (the closed layout, as vE)
     - closure_trials.rst
     - GDS
     - +10.3
     - 0
     - +8.9
     - 0
     - router 0
     - L 99,293
   * - Fourth whole sign-off run on that layout
     - signoff_release.rst
     - sign-off
     - +8.2
     - 0
     - +8.4
     - 0
     - pass
     - L 99,293
   * - Sixth whole sign-off run, with the release bars, on the release commit
     - signoff_release.rst
     - sign-off
     - +8.2
     - 0
     - +8.4
     - 0
     - pass
     - L 99,293
   * - Fix stage, both count resets, on the released netlist
     - fix_place_count.rst
     - fix
     - +10.3
     - 0
     - +8.9
     - 0
     - router 0
     - L 99,293
   * - Ninth whole sign-off run (make signoff, release bars), release 1.1
     - signoff_release.rst
     - sign-off
     - +8.5
     - 0
     - +8.4
     - 0
     - pass
     - L 99,293
   * - Base layout of release 1.1's RTL, whole sign-off (make signoff)
     - power_release.rst
     - sign-off
     - -4.4
     - -15.0
     - +4.5
     - 0
     - pass
     - L 99,293
   * - First layout of the gated RTL (g1), sign-off power and timing
     - power_release.rst
     - sign-off, some groups
     - +0.8
     - 0
     - +2.6
     - 0
     - not judged
     - L 99,293
   * - Gated RTL at density 0.57 (g10), ECO stage
     - power_release.rst
     - ECO
     - +4.5
     - 0
     - +5.3
     - 0
     - router 0
     - L 99,293
   * - Same layout with the final stage's repair, sign-off groups with --record
     - power_release.rst
     - sign-off, some groups
     - +2.8
     - 0
     - +3.4
     - 0
     - not judged
     - L 99,293
   * - Release run of release 1.2 (make signoff, release bars)
     - power_release.rst
     - sign-off
     - +1.4
     - 0
     - +4.8
     - 0
     - drc pass, slew FAIL
     - L 99,293
   * - Second release run, commit 0d5ed8b (make signoff, release bars)
     - power_release.rst
     - sign-off
     - +1.5
     - 0
     - +4.1
     - 0
     - drc pass; own trunk and skew FAIL
     - L 99,293
   * - Trial E6, clock routing rule narrowed, sign-off slack, clocks, electrical
     - power_release.rst
     - sign-off, some groups
     - +4.8
     - 0
     - +4.1
     - 0
     - not judged
     - L 99,293
   * - Third release run, commit 5c70529 (make signoff, release bars)
     - power_release.rst
     - sign-off
     - +4.8
     - 0
     - +4.1
     - 0
     - drc pass; own clock-net slew FAIL at 1 pin
     - L 99,293
   * - Trial E10, ECO hold margin 8 ps and hold buffers traded back, sign-off slack, clocks, electrical
     - power_release.rst
     - sign-off, some groups
     - +12.9
     - 0
     - +5.1
     - 0
     - not judged
     - L 99,293
   * - Trial E14, outputs repaired under the stand-alone reading with slew repair, sign-off slack, electrical
     - power_release.rst
     - sign-off, some groups
     - -27.7
     - -27.7
     - +5.2
     - 0
     - not judged
     - L 99,293
   * - Trial E19, the outputs' round timing-only, sign-off slack, electrical
     - power_release.rst
     - sign-off, some groups
     - +13.6
     - 0
     - +5.4
     - 0
     - not judged
     - L 99,293
   * - Trial E23, the outputs' round after the main rounds, sign-off slack, electrical
     - power_release.rst
     - sign-off, some groups
     - +8.1
     - 0
     - +5.5
     - 0
     - not judged
     - L 99,293
   * - Fourth release run, commit 0af29af (make signoff, release bars)
     - power_release.rst
     - sign-off
     - +8.1
     - 0
     - +5.5
     - 0
     - drc pass; own clock-net slew FAIL at 1 pin
     - L 99,293
   * - Trial E29, gated-tree far loads pulled, scan chains in leaf order, routing repair without rebuilt cones, sign-off slack, electrical
     - power_release.rst
     - sign-off, some groups
     - +11.0
     - 0
     - +5.7
     - 0
     - not judged; netlist not equivalent
     - L 99,293
   * - Release run, commit 2e0717d (make signoff, release bars), stopped
     - power_release.rst
     - sign-off, equivalence FAILED
     - +11.0
     - 0
     - +5.7
     - 0
     - not reached
     - L 99,293
   * - Trial E33, the scan order's fix at the scan_out ports, sign-off slack, electrical
     - power_release.rst
     - sign-off, some groups
     - +8.0
     - 0
     - +6.6
     - 0
     - not judged; EQUIVALENT (own check)
     - L 99,293
   * - Mended netlist, first layout, scan order stopped at a clock inverter
     - mends_release13.rst
     - clock tree
     -
     -
     -
     -
     -
     - L 99,293
   * - Mended netlist, second layout, every endpoint timed, sign-off slack
     - mends_release13.rst
     - sign-off, some groups
     - -13.2
     - -13.2
     - +7.1
     - 0
     - not judged
     - L 99,293
   * - Mended netlist, memory clocks taken earlier, sign-off slack, electrical
     - mends_release13.rst
     - sign-off, some groups
     - +8.3
     - 0
     - +3.4
     - 0
     - not judged; EQUIVALENT (own check); trunk 94.1% FAIL
     - L 99,293
   * - Release run, commit 9bf0524 (make signoff, release bars)
     - mends_release13.rst
     - sign-off, record FAILED
     - +8.3
     - 0
     - +3.4
     - 0
     - drc pass; own trunk FAIL (94.1%)
     - L 99,293
   * - Release run, commit 82c6671 (make signoff, release bars)
     - mends_release13.rst
     - sign-off
     - +8.3
     - 0
     - +3.4
     - 0
     - drc pass; own trunk FAIL (94.1%)
     - L 99,293
   * - Trunk held to M5 to M7, first layout (commit d20912c)
     - trunk_release14.rst
     - final stage
     - +9.0 (flow)
     - not read
     - +11.9 (flow)
     - 0
     - not judged; trunk 99.4%; own clock-net slew FAIL (69.5 ps at SS)
     - L 99,293
   * - Trunk held, registers held in the final stage's legalization
     - trunk_release14.rst
     - final stage
     - -24.7 (flow)
     - not read
     - +9.9 (flow)
     - 0
     - not judged
     - L 99,293
   * - Trunk held, memory clock drivers grown only into free sites beside them
     - trunk_release14.rst
     - final stage
     - -10.0 (flow)
     - not read
     - +11.9 (flow)
     - 0
     - not judged
     - L 99,293
   * - Trunk held, grown memory clock driver moved to free room (commit 9cbcbb9), sign-off slack, electrical
     - trunk_release14.rst
     - sign-off, some groups
     - +5.7
     - 0
     - +11.7
     - 0
     - not judged; trunk 99.4%, skew 54.9 ps
     - L 99,293
   * - Release run, commit e8b0059 (make signoff, release bars)
     - trunk_release14.rst
     - sign-off
     - +5.7
     - 0
     - +11.7
     - 0
     - drc pass; own checks pass, trunk 99.4%
     - L 99,293
   * - Clock drivers grown at 46 ps under sign-off's reading, from the release 1.4 ECO database (trial S1)
     - clock_slew_release15.rst
     - final stage
     - -17.7 (flow)
     - -45.2 (flow)
     - +11.9 (flow)
     - 0
     - not judged
     - L 99,293
   * - Clock drivers grown at 48 ps under sign-off's reading (trial S2; commit 4aac81f), sign-off slack, electrical
     - clock_slew_release15.rst
     - sign-off, some groups
     - +7.4
     - 0
     - +11.7
     - 0
     - not judged; own clock-net slew 47.0 ps, skew 56.3 ps
     - L 99,293
   * - Release run, commit 3d98c03 (make signoff, release bars)
     - clock_slew_release15.rst
     - sign-off
     - +7.4
     - 0
     - +11.7
     - 0
     - drc pass; own checks pass, clock-net slew 47.0 ps under sign-off's extraction
     - L 99,293
