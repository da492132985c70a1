T6 and L2: both levels signed off
=================================

The lane (L2) and then the top (T6) were built with the scripts of commit
``5c131fc`` at 8 threads: the design rules and clock-gate check, the repair
margins of the plan, the scan chains reordered by clock leaf after the
tree, and the aligned top mesh. The top reused T5's placement, which the
same scripts reproduced byte for byte, and took the clock tree onwards on
L2's views. ``signoff run`` with ``--record`` judged the lane first, then
the top, and wrote runs/signoff.csv.

Sign-off
--------

================================ ================ ================
Figure                           L2 (sll_lane)    T6 (sll_top)
================================ ================ ================
verdict                          SIGNOFF PASS     SIGNOFF PASS
checks passed                    28               29
setup WNS, func and bist, SS     +24.8 ps         +17.8 ps
hold WNS, FF                     +10.2 ps         +13.2 ps
static drop                      0.87%            0.67%
power at TT                      35.7 mW          151.9 mW
clock latency / skew             255.7 / 42.3 ps  389.8 / 46.3 ps
cells, final                     25,215           25,800
mutants, top and control draw    96.7%, 95%       100%, 95%
lines and branches covered       98.1%, 96.9%     98.8%, 97.9%
================================ ================ ================

The top's ``drc`` ran on 150 of 748 windows and the lane's on its own draw,
as sign-off chooses them. signoff/pending is empty.

Project checks on the same databases
------------------------------------

``make check-own`` passed: flat setup +17.8 ps at SS in func and bist,
+550.1 ps in shift, flat hold +11.0 ps at FF in every mode, flat insertion
440.6 ps and skew 65.2 ps (worst of nine sessions), the placed lane at
52.8%, channels 5.0 um, SLVT and layers, and chains of at most 477 flops.
The shift simulation passed on all 8 lane chains and all 43 top chains,
``make bist-gates`` passed with every macro failing at its injected address
and clean passes, and ``make scan-quiet-gates`` passed (17,043 cycles,
460,161 comparisons). doc/scan_chains.rst was written again from the final
databases.

Not run
-------

``make signoff`` from a clean checkout was not run on this commit; the
levels were built in a working build folder, stage by stage. The top's ECO
stage was not needed and not run on T6.
