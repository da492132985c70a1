S1: first synthesis of both levels
==================================

Both levels were synthesized at full size from the first complete RTL, with
``WINDOW_DEPTH`` 16, LVT first and SLVT allowed, against 888 ps at SS
(``make synth-lane synth-top``).

=================== ========== =========== ======================
Figure              sll_lane   sll_top own Estimate
=================== ========== =========== ======================
Cells               14,677     26,527      22,000 and 12,000
Flops               2,518      7,136
Clock gates         36         96
SLVT share          18.1%      22.2%       at most 28%
WNS, ideal clocks   -44 ps     +88 ps
=================== ========== =========== ======================

The lane came in at two thirds of its estimate. Trial runs at other window
depths, with the same settings, gave 12,713 cells at ``WINDOW_DEPTH`` 8 and
20,075 at 32. The specification allows 8 to 32, and 32 comes nearest the
estimate, so the window was set to 32 and the ``WINDOW`` status field grew to
six bits.

The top's own logic was 2.2 times its estimate, almost all of it flop
storage: four egress FIFOs of 2,394 cells, four ingress FIFOs of 2,001, the
register file of 3,818, the BIST controller of 1,498 and two port maps of
1,227. The FIFOs were cut to the depth that the loop latencies need, storage
went behind clock gates, and the egress FIFO is now read directly, which
took the spine to 18,185 cells and 4,841 flops (run S2 in the README table
is that netlist). The spine still has 4,755 ``clk`` flops, more than seven
scan chains of 600 can hold, so the top was given ten ``clk`` chains.

Every failing lane path started at the unregistered ``phy_tx_ready`` port
(420 ps budget) and ran through the transmit scheduler into the window
entries, because the load enable also qualified the frame start and the EOF
event. The transmit register now loads from a two-dword queue whose fill
count is registered, so ``phy_tx_ready`` drives only the load and the queue
pop, and the window sees registered events.
