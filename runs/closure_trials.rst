Closure trials: clock tree, ports, scan and routing
====================================================

The layout of commit 2762194 missed setup at SS in func mode by 19.8 ps on 124
ends in the third whole sign-off run, 99 of them from drain_tready, and had four
markers of the kit's rule V0.M1.AUX.3. The trials below ran the flow's stages in
folders of their own from the frozen netlist, each from the database of the
trial named as its start, so that one change was judged at a time. Slack is at
SS with the long-life derates, hold at FF, from the flow's own timer on
extracted wires after detailed routing and after the ECO stage.

Port order
----------

drain_tready enables about 260 drain registers of the crossbar, and its pin
stood at the east end of the drain data pins, 218 um from them. With the
handshake pins amid the data pins (trial "pins") the worst path became
pos_ready into the position solver::

   pos_ready (in)              781.12
   hold104579/Y (BUFx2_R)       27.88   three hold buffers ahead of the port buffer
   input56/Y (BUFx2_SL)         26.99
   _125427_/Y (AND3x1_R)        51.08
   hold119564/Y (BUFx2_R)       33.90
   clock network delay (capture) 318.06, launch 409.79
   slack                       -18.00

The launch edge of a port is the mean register arrival, late-derated, and the
capture is early-derated, so a port path pays about 0.2 of the tree's latency
twice over, once in setup and once in the hold buffers that the same spread
calls for at FF.

Clock tree
----------

The tree builder reached the registers at 362 to 384 ps in the "pins" trial, in
10 to 12 levels. Its longest branches ran through the clock gates of the bank
groups and the correlator, which placement had left near their enable logic,
up to 92 um from the centroid of their registers, and below them the branches
ran out and back (crossbar group 0: its gate at x 165, its registers from x 0
to 230). The quick trials built the tree alone on the "pins" placement and read
the builder's latency (SS, before derates):

=====  ==========================================================  ============  ======  =======
Trial  Change                                                      Latency (ps)  Levels  Buffers
=====  ==========================================================  ============  ======  =======
pins   LVT buffers, gates where placement left them                362.3-384.3   12      1,379
q0     SLVT buffers, gates moved to their registers' centroid      311.2-325.9   11      1,340
q1     q0 with at most 150 um between tree cells                   311.2-325.9   11      1,340
q2     q0 with BUFx24 and BUFx16f in the list                      308.5-324.1   11        979
q3     q0 with the gates locked at the centroid                    319.5-334.9   12      1,126
q4     q0 with clock-gate copies allowed                           311.2-325.9   11      1,340
q5     q3 with the gates sized to ICGx8DC                          301.0-316.8   12      1,109
q6     q5 with each gate's registers split under buffers of 450    337.8-357.2   13      1,112
q7     q5 with buffers of 250 registers                            314.0-336.3   14        749
=====  ==========================================================  ============  ======  =======

Without the lock the builder moved the gate of crossbar group 0 back by 54 um.
Splitting a gate's registers by script (q6, q7) only added a level, because the
builder then balanced every branch to the deepest one again. The gate copies of
q4 were not made. q5 became the tree of the flow (SLVT buffers, gates at the
centroid, locked, ICGx8DC). A further trial (v3) took the memories' clock pins
off the tree while it was built and put each on the nearest leaf of its own
branch afterwards; it raised the hold buffers at the clock tree stage from
5,330 to 9,052, so the memories stay on the tree.

The latency that remains follows from the floorplan. The root is at the notch's
inner corner, 412 um (Manhattan) from the southwest corner of the die, and a
bank group's registers span up to 230 um under one gate, which takes three to
four levels below it. With about 30 ps a stage of SLVT BUFx12f and 60 to 90 um
of M6 wire at SS, the derivation in the specification (section Clock tree)
gives 300 to 320 ps, which q5 reaches.

Scan chains and routing
-----------------------

With the tree of q5 (trial vB) one end missed after the ECO: scan_out[0] by
7.7 ps. Its chain ran through the westernmost strip and ended 385 um from its
port. A stronger flop at each chain's end (vC, SDFHx4) cut the flop's delay from
96 to 66 ps but the new placement lengthened the wire, and the end missed by
21.4 ps. The chains were then cut by angle around the notch's corner (vD), with
the scan ports in the first 40 um of the notch's south edge, so that every
chain ends within 70 um of its ports. That placement met setup at the clock tree
stage (WNS -0.0 ps) but missed by 130.8 ps at global route: the bank-to-drain
paths (for example g_bank[7] drain_data[29] to the crossbar's drain_tdata[221])
run some 260 um over the bank array, the placement's estimates had sized their
drivers for far shorter wires (slews of 57 to 75 ps at SS on global routes),
and they pay 57 to 77 ps of derated skew. The ECO rounds treat a miss of that
size as out of reach: with the reachable ends first they ended at -106.7 ps, and
without that setting (vD2) they made no round at all. Two fixes were tried from
vD:

=====  ===========================================================  ==========  =========  ==========
Trial  Change                                                       Route WNS   ECO WNS    ECO hold
=====  ===========================================================  ==========  =========  ==========
vB     q5 tree on the "pins" placement                              -11.7       -7.7       +4.6
vC     vB with SDFHx4 at the chain ends                             -26.3       -21.4      +9.5
vD     chains in wedges, scan ports at the corner                   -86.9       -106.7     +8.9
vE     vD with setup repair on the global routes                    +0.4        +10.3      +8.9
vF     vD with the drain registers one buffer later on the tree     -35.6       +3.7       +2.9
=====  ===========================================================  ==========  =========  ==========

vE closed with the most margin, and its setup repair on the global routes is
now part of the route stage. Every trial above routed from M2 and ended with no
router marker (see below).

Hold buffers (cts, route and ECO stages together): 14,714 in "pins", 11,967 in
vB, 11,152 in vE.

V0.M1.AUX.3
-----------

Each of the four markers sat on a kit cell's V0 cut under an M1 pin that the
router had widened. At (9.66, 77.62) um, for example, the net has two V1 vias on
one M1 pin, 36 nm apart, joined by M1 on the router's track at x 9.657, 3 nm east
of the pin's centre, and the router added 7 nm patches on the west side, so the
M1 over the cut was 25 nm wide against the cut's 18. Global routing used M2 to
M7, but the detailed router was given M1 as its bottom layer, so it drew M1
wires and patches (45,723 wire pieces and 31,202 patches in the final DEF of
2762194). From M2 the router drew no M1 wire or patch in any trial. Whether the
rule is clean is shown only by the sign-off DRC of the rebuilt layout.
