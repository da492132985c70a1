T5: scan inputs in flat timing
==============================

Cause
-----

The project's flat timing of run T4 (``make flat-timing``) failed setup at
SS in func mode by 13.9 ps from ``scan_in[12]`` to a flop's scan input in
lane 1. The path crosses the top from the bottom edge to the upper left lane
(126 ps of wire) and then the four hold buffers that the lane's own flow put
behind its scan input. In func and bist modes ``scan_en`` and ``scan_mode``
are held 0, so no scan flop selects its scan input and the path carries
nothing.

Fix
---

The top's SDC cuts setup from ``scan_in[*]`` in func and bist, and keeps
hold. Sign-off then takes the scan inputs as asynchronous in those modes,
and the configuration lists them as a static crossing with the same reason.
The exception rests on a testbench assertion. ``make scan-quiet`` (RTL) and
``make scan-quiet-gates`` (final netlists) run two tops in lockstep, one
with every scan input random each cycle, through register accesses,
traffic on all four lanes and two March C- passes, and compare every output
bit every cycle::

   17,043 cycles, 460,161 port comparisons, 0 mismatches   SCAN QUIET PASS

The same bench with ``scan_en`` driven to 1 for four cycles in the toggled
copy failed with 138,269 mismatches on the T4 netlists.

Result
------

=================================== ============ ============
Figure (flat, both levels linked)   T4           T5
=================================== ============ ============
setup WNS, func and bist, SS        -19.5 ps     +12.2 ps
setup WNS, shift, SS                n/a          +568.1 ps
hold WNS, FF, every mode            +5.7 ps      +9.9 ps
=================================== ============ ============

The scan-quiet run on the netlists was made on run T4's netlists. It covers
one stimulus, not every state, and leaves shift mode and timing out.
