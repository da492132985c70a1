C1: clean-checkout build and release 1.0
=========================================

``make signoff`` was run at 8 threads in a fresh clone of commit
``55623e8``, with build/ linked to an empty folder. It synthesized both
levels, built the lane to GDS and views in 35 minutes and the top in 57,
and then ran the shift simulations, both sign-off runs, the project's own
checks, the BIST and scan-quiet benches and the hand-off, 2 hours 29 minutes
in all.

The lane came out exactly as in run L2: the same check lines at every stage,
and the same SPEF and Liberty views byte for byte. The top matched T6 up to
the clock tree stage, whose detailed placement mirrored one cell more::

   [INFO DPL-0020] Mirrored 9864 instances      (T6)
   [INFO DPL-0020] Mirrored 9865 instances      (C1)

Global routing then used 28 fewer vias, detailed routing took other paths
from its first iteration (9,894 violations against 9,846), and the extracted
timing differs from T6. The netlist is the same. The flow therefore repeats
exactly for the lane and only to the cell for the top.

The difference is one hold buffer, ``hold2543``, in R0 in T6 and in MY in
C1. ``optimize_mirroring`` makes one pass and flips each cell that shortens
its nets at that moment. ``hold2543`` gains from a flip only while its
neighbour ``hold5591`` is still in R0 (4,250 against 4,319 nm of half
perimeter), and loses once ``hold5591`` has been flipped (4,213 against
4,192 nm), so the result depends on which of the two the command visits
first. That order follows the tool's memory layout. In trials on copies of
the stage's inputs, the unchanged stage gave T6's database once and, with two
extra database saves added, C1's. The mirroring step alone on one database
gave either result with a changed memory allocator setting and always the
same result with address randomization turned off. Two runs of the stage
without ``optimize_mirroring`` after the final legalization gave identical
databases, at 1.8% more estimated wire. That change was not made, because
it would replace the released top.

First run of make signoff
-------------------------

Every step passed except the top's sign-off run, which failed on two checks::

   FAIL  levels       0 of 1 items passed, 0 s
           fail sll_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 9.055, recorded as 151.91 (within 3.04)

Both came from outside the design. To save time, the lane's record run and
then its release run were started by hand in the same build folder, and the
release run overlapped the top's run. A run empties
build/signoff/sll_lane first, so the top's ``levels`` check found no lane
verdict, and its power left out the four lanes. The script
(scripts/signoff_all.sh) also started the top's run without waiting for the
lane's, which only a top that takes no time to build exposes. It now waits
for the lane's verdict first.

Record and release
------------------

On C1's databases, ``signoff run --record`` passed at both levels (lane 28
checks, top 29) and wrote runs/signoff.csv. ``signoff run --release`` then
passed at the lane (29 checks, the record among them) and at the top
(30 checks), both with ``release`` set in their reports. A release run compares every figure with the record and
allows nothing on the pending list, which is empty.

Second run of make signoff
--------------------------

With the wait in place, ``make signoff`` was run again in the same clone and
build folder, at commit ``f397562``. It rebuilt nothing, since no stage's
inputs had changed, and every step passed: the shift simulations, the lane's
sign-off (29 checks) and then the top's (30 checks, the record among them),
``make check-own``, the BIST benches on the RTL and the final netlists, the
scan-quiet bench on the final netlists and the hand-off. This shows the
steps after the build, not a build from an empty folder.

Figures
-------

================================ ================ ================ ================
Figure                           L2 and C1 lane   T6 (sll_top)     C1 (sll_top)
================================ ================ ================ ================
verdict                          SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
setup WNS, func and bist, SS     +24.8 ps         +17.8 ps         +10.5 ps
hold WNS, FF                     +10.2 ps         +13.2 ps         +14.7 ps
flat setup, SS / flat hold, FF   n/a              +17.8 / +11.0 ps +10.5 / +11.0 ps
flat insertion / skew, SS        n/a              440.6 / 65.2 ps  439.0 / 64.3 ps
static drop, VDD                 0.87%            0.67%            0.67%
power at TT                      35.7 mW          151.9 mW         151.9 mW
cells, final                     25,215           25,800           25,800
wire length                      145,363 um       164,157 um       164,104 um
================================ ================ ================ ================

The worst setup path of C1's top is the one of T6, from
``u_spine/g_lane_fifo[2].u_egress/read_row[0]`` into the receive skid of port
map 1, now 7.3 ps shorter of slack through its routing.

SRAM paths
----------

``make sram-timing`` on C1's databases, flat, in func:

======================================== ============ ============
Paths, func mode                         setup, SS    hold, FF
======================================== ============ ============
into the SRAM inputs                     +189.1 ps    +14.2 ps
SRAM read data to functional registers   +347.3 ps    +187.7 ps
SRAM read data to BIST registers         +265.9 ps    +249.3 ps
======================================== ============ ============

In bist mode the paths into the SRAM inputs have +329.0 ps of setup at SS
and +19.2 ps of hold at FF. The figures equal those of L2 and T6, since the
paths lie inside the lane and its clock tree. They rest on the typical-only
SRAM model with its 10% derate, so they are estimates.

Not run
-------

The ECO stage was not needed and not run. C1's own ``drc`` at the top ran on
the windows that sign-off drew, as in every run. No ``make signoff`` has yet
started from an empty build folder and ended with every step passing in one
invocation.
