T5: slew on the spine reset, and clock gates kept out of repair
===============================================================

Cause
-----

In run T4, 68 to 78 pins in every mode and corner passed the 320 ps slew
limit, up to 396 ps at FF, all on ``u_spine/net1169``. That net carried the
spine's synchronous core reset to 94 loads from one BUFx10, which repair
had sized on estimated wires. Nothing in the flow limited fanout, and the
estimate of such a spread net was short by about 75 ps of slew.

Run T2 had also shown six clock gates cloned by repair with an open clock
pin. Nothing in the flow forbade it, and only the flat clock check caught
the result.

Fix
---

flow/rules.tcl sets a fanout limit of 32 and a transition limit of 280 ps
before the first repair at both levels, so the reset and any other wide net
are built as placed trees, with 40 ps held back for the step to extracted
wires. Every ICG cell is dont_use in every repair, repair_timing skips gate
cloning, and each repair stage compares its clock gates with those it
started from and stops on any difference. A dont_touch mark on the gates
was tried first and dropped, because the tree builder must rewire their
clock pins (ODB-0370) and repair must buffer the scan enable into them
(RSZ-3006).

Result
------

=================================== ================ ================
Figure (top, sign-off)              T4               T5
=================================== ================ ================
pins over 320 ps, SS / TT / FF      71 / 68 / 78     0 / 0 / 0
worst slew, SS                      373.2 ps         280.8 ps
worst slew, FF                      395.8 ps         230.2 ps
clock gates changed by repair       not checked      0 of 90
=================================== ================ ================

The check on the clock gates was seen to fail on a lane database with one
gate swapped to ICGx2 (``clock gates changed in repair``).
