B1: workload below 600 with fixed receive slots
================================================

The first complete bench run on the full RTL passed every functional check,
but the workload printed::

    FIGURE lane_mdps 580.9

Transmit reached 600.0 M dwords/s on every lane; receive gave 600.0, 594.4,
580.9 and 582.5. Only the far end's transmit side fell short, and only while
it waited for the lane's credit.

The receive buffer was then three fixed slots of 264 dwords, with one RRDY
for each free slot. A slot came back about one frame length plus 60 cycles
after its EOF (mean 200 to 230 cycles, worst 310), because frames go to the
spine whole at one dword a cycle. A maximum frame followed by two short ones
therefore used all three slots for about 263 cycles, and the far end sat idle
for credit. This follows from the slot scheme, not from a fault in the RTL or
the bench.

The receive buffer became a 512-word ring in which each outstanding credit
reserves the 132 words of a maximum frame, and space is freed word by word as
frames go to the spine. The change went through a review of its own (rows L1
to L5 of the design review table), which found five faults that were fixed
before the RTL freeze.

============================= ============== ==============
Figure                        fixed slots    ring
============================= ============== ==============
``lane_mdps``                 580.9          600.0
Far-end slots idle for credit 0, 61, 204, 187 0 on each lane
EOF to RRDY, mean and worst   210 and 310    15 to 18 and 41 to 43
Lane cells at synthesis       20,243         21,323
============================= ============== ==============

Not measured: the rate with only one-dword frames behind a maximum frame,
where the lane's own loopback test saw 99.7 to 99.9% of slots busy, because
for about 30 cycles after a maximum frame commits only two credits fit.
