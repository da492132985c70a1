C2: one make signoff from an empty build folder
===============================================

``make signoff`` was run at 8 threads in a fresh clone of commit
``94d207a``, with build/ linked to an empty folder, and nothing else was
run in that clone or build folder while it ran. Another build of the
project, in its own clone and build folder, ran on the same machine for the
whole time. The invocation took 2 hours 22 minutes and ended with::

   signoff_all: failed steps: none

Every step passed in that one invocation: the lane's build to GDS and views,
the top's build, the shift simulations of the 8 lane and 43 top chains, the
lane's sign-off run (SIGNOFF PASS, 29 checks), the top's sign-off run
(SIGNOFF PASS, 30 checks, ``levels`` and ``record`` among them), the
project's own checks (``make check-own``), the BIST benches on the RTL and
the final netlists, the scan-quiet bench on the final netlists and the
hand-off. Between ``55623e8``, which C1 built, and ``94d207a`` no input of a
flow stage or of sign-off changed.

Neither level repeated C1
-------------------------

C2's lane is not run L2's or C1's lane. Synthesis, floorplan, placement and
scan insertion gave the same databases byte for byte, and the clock tree
stage's final ``optimize_mirroring`` then mirrored a different number of
cells from the same input at the same thread count::

   [INFO DPL-0020] Mirrored 9246 instances      (L2 and C1 lane)
   [INFO DPL-0020] Mirrored 9244 instances      (C2 lane)
   [INFO DPL-0020] Mirrored 9245 instances      (trial build beside C2)

The trial build was the flow with the top's final mirroring removed; it was
stopped at the top's routing, when the lane's counts showed that the lane
needed the same change (run C4).

A sorted dump of the three tree-stage databases differs in the orientation
of ``hold3432`` and of one flop of the receive reader, and hold repair at
global route then numbered and placed its buffers differently, so the routed
lanes differ. The lane views changed with it, and so did the top. This is
the cause that run C1 found at the top (one greedy pass whose order follows
the tool's memory layout); C1 had taken the lane's equal result for a
repeating flow, and C2 shows that it was not. The top's tree stage in C2
mirrored 9,865 cells, as in C1, from other inputs.

Figures
-------

Sign-off's figures (report.json of each level) and the project's flat
checks, for C1 and C2:

================================ ================ ================ ================ ================
Figure                           C1 lane          C2 lane          C1 top           C2 top
================================ ================ ================ ================ ================
verdict                          SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
setup WNS, func and bist, SS     +24.8 ps         +24.1 ps         +10.5 ps         +24.0 ps
hold WNS, FF                     +10.2 ps         +10.7 ps         +14.7 ps         +13.5 ps
flat setup, SS / flat hold, FF   n/a              n/a              +10.5 / +11.0 ps +24.0 / +12.6 ps
flat insertion / skew, SS        n/a              n/a              439.0 / 64.3 ps  441.2 / 66.4 ps
static drop, VDD                 0.87%            0.87%            0.67%            0.67%
power at TT                      35.7 mW          35.7 mW          151.9 mW         151.9 mW
cells, final                     25,215           25,215           25,800           25,799
wire length                      145,363 um       145,347 um       164,104 um       164,098 um
================================ ================ ================ ================ ================

The lane's three worst setup paths are C1's, from ``u_window/skip[4]`` into
``u_window/tail[3]`` and the scrambler mask, at +24.1, +28.5 and +29.4 ps.
The top's worst setup path is now inside the spine's register file, from
``u_spine/u_reg_cdc/access_addr[5]`` to the clock gates of the lane 2 and 3
counters (+24.0 and +26.9 ps) and to ``access_rdata[14]`` (+28.7 ps). C1's
worst endpoint, ``out_data[44]`` of the receive skid of port map 1, has
+32.1 ps in C2, from ``u_spine/g_lane_fifo[2].u_egress/read_bank``.

C2 was not run with ``--record`` or ``--release``: release 1.0 remains C1's
databases, and C2's top run compared its figures with C1's record and
passed. The difference between the two is what the mirroring order gives;
the flow change that removes it is run C4's.
