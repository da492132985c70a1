T1: the top placed on the lane's abstract, with its clock tree
==============================================================

The top was placed on the placed lane's abstract (P2), its 43 scan chains
were stitched (ten clk chains of 475 or 476 flops and one reg_clk chain of
86 in the spine), and its clock tree was built against the routed lane's
timing views (``make cts-top``).

The flow's lines::

    func  SS setup WNS 0.0 ps TNS 0.0 ps, hold WNS 27.4 ps
    func  FF setup WNS 0.0 ps TNS 0.0 ps, hold WNS 13.1 ps
    clk SS insertion 355.0 to 519.8 ps, mean 395.7, skew 164.8 ps over 4736 pins, lane flops 399.7 to 399.9 ps

The lanes' flops arrive at 400 ps at SS, inside the 595 ps limit, but the
spine's own flops spread from 355 to 520 ps, a skew of 165 ps against the
100 ps limit. The tree builder balances the spine's sinks among themselves
and not against the lane clock pins, whose internal latency it reads from
the lane's Liberty view. The fix is to build the spine's tree to the lanes'
arrival (a trunk to the four lane pins and the spine taps balanced to the
same insertion), and this is open.

Global placement of the top diverged once (GPL-0324) and left a few hundred
spine cells over the lanes, which legalization moved back with a 160 um
displacement limit; slack dipped to -66 ps and repair recovered it.

Routing, GDS and the top's sign-off run were not reached by this run.

A later run (T2) routed the top with 0 overflow and 0 router markers, but
extracted timing missed: setup -110 ps (TNS -195 ps) at SS and hold -73 ps
at FF, with insertion from 314 to 581 ps and 267 ps of skew. The cause is
placement: 292 of the spine's 4,845 registers (lane FIFO entries and both
port maps) lie in the PHY strips and channels, about 150 um from the clock
tap, so their clocks arrive 100 to 180 ps late. The top's placement must keep
spine cells out of the strips and channels; the top's sign-off run was not
made.
