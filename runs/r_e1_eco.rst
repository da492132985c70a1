E1: the ECO stage on the routed T4 top
======================================

Cause
-----

An ECO tried on run T4's routed top (extraction, repair, incremental
routing) broke the routing: one attempt stopped in the router on a broken
net, another left 733,124 router markers. Extraction rewrites every wire in
memory and drops the router's patches, and the detailed router ripped up
every net it could see.

Fix
---

flow/eco.tcl is a stage of its own (``make eco-lane``, ``make eco-top``,
from ``5_route.odb`` to ``5_3_eco.odb``). Extraction and timing run in a
child session, once before and once after. Setup is mended first by sizing
cells of the worst paths, each move judged on the extracted wires, then by
buffers if sizing is not enough, then slew, capacitance and hold. Changed
cells alone are legalized, with every other cell locked. Unchanged wires are
held as fixed wiring while the changed nets are routed, then put back and
checked. The stage fails with no output on any router marker, any net
without a wire, an unparsed report line, or timing or slew worse than
before. Clock gates and clock nets are never touched.

Result
------

=================================== ================= =================
Figure (T4 top, extracted)          before            after
=================================== ================= =================
setup WNS, func / bist, SS          -35.2 / -32.6 ps  +8.7 / +11.3 ps
setup TNS, func, SS                 -847.7 ps         0
hold WNS, FF, func / shift          15.3 / 16.7 ps    15.5 / 12.6 ps
slew misses, SS / FF                71 / 78           0 / 0
router markers                      n/a               0
cells resized / added / nets routed n/a               6 / 1 / 12
run time, 4 threads                 n/a               768 s
=================================== ================= =================

The six resized cells lie on the ``tp0_rx_ready`` path and the added buffer
on the reset net ``u_spine/net1169``. On run R3's routed lane the stage
found nothing to repair and wrote a copy in 190 s. Two bad inputs were seen
to stop it: a net with its wire taken off, and a blockage over a load pin.

Not checked
-----------

OpenROAD's ``check_drc`` finds 12 corner-spacing markers on the result that
the input did not have, between rerouted nets and fixed neighbours. The
router does not count them, and sign-off's ``drc`` was not run on an ECO
layout. The stage routes once a session, so a miss left after one round is
reported and not repaired again. T4 itself was replaced by the new flow, so
this ECO result was never signed off, and neither L2 nor T6 needed the
stage.
