W11 and W12: the top's skew and its chain steps between leaves
==============================================================

Runs W11 and W12 take the top of release 1.2 on from run W10. Both start
from W10's lane and from W10's placed and stitched top, and build the top
again from the tree stage, at 8 threads, each in a build folder of its own.

What W10's top showed
---------------------

W10's top was not routed to the end; it was stopped once the two findings
below were made.

The flat clock check on W10's tree stage (``make check-clock
LANE_STAGE=6_final TOP_STAGE=4_cts``, func mode) failed the skew limit::

   spine     4762 sinks   404.8 to  490.4 ps, mean  450.7 ps, skew  85.6 ps
   u_lane0   3316 sinks   374.4 to  435.0 ps, mean  407.6 ps, skew  60.7 ps
   check_clock: flat func SS skew 117.6 ps, 372.9 to 490.4 ps (limit 100 ps) FAIL

The same check on C5's tree stage gave 75.4 ps, and C5's routed top 68.4 ps,
so the tree stage reads within about 7 ps of the routed figure. The
spine's registers sat 43 ps after the lanes' at SS. The tree stage had
balanced them by its own figures, 420.7 ps for the spine and 409.1 ps for
the lanes. The two figures are not alike: the spine's is the mean of each
register's early and late arrival, and the lanes' adds the views'
``max_clock_tree_path`` (267.2 ps at SS) to the lane clock pin, which in
flat timing matched the lanes' late arrival within 3 ps. The flat check
reads late arrivals on both sides. In one session on W11's tree stage the
spine's mean was 398.4 ps by the flow's figure and 427.1 ps by late
arrival.

The hold buffers of W10's top had been given in run record W10 as 1,385,
from the repair's log. Counted in the database as ``make power-breakdown``
counts them, the top held 2,117 at the tree stage and 2,797 at global
route. Every chain step at global route was traced back from its ``SI``
pin through the hold buffers to the flop or port before it
(``scripts/hold_buffer_classes.tcl``, whose header gives the command):

.. list-table:: Chain steps and their hold buffers at global route, top
   :header-rows: 1
   :widths: 40 12 12 12 12 12 12

   * - Step
     - W10 steps
     - W10 buffered
     - W10 buffers
     - W11 steps
     - W11 buffered
     - W11 buffers
   * - within one clock leaf
     - 3,337
     - 0
     - 0
     - 3,337
     - 0
     - 0
   * - between leaves of one clock-gate branch
     - 912
     - 774
     - 790
     - 912
     - 772
     - 786
   * - between two branches
     - 588
     - 512
     - 759
     - 588
     - 512
     - 760
   * - from a ``scan_in`` port
     - 11
     - 11
     - 35
     - 11
     - 11
     - 34

The steps within a leaf, at the 6 and 7 ps margins of run record W4, need
no buffer. Every step between two leaves takes the full 15 and 20 ps
margins and nearly every one needs a buffer. The spine's ten ``clk``
chains were stitched by location, and the tree stage reorders each chain
by branch and leaf but keeps its flops, so each leaf was split over
several chains and every piece cost a step between leaves. The table
at the end of this record gives the rest.

W11: the spine aimed at the lanes' figure less 12 ps
----------------------------------------------------

Commit ``678ebb1`` aims the spine's figure at the lanes' figure less
12 ps, about half of the offset between the two readings at SS. The
balancing loop then stops one stage earlier. The flat check of the tree
stage:

.. list-table:: Tree stage, flat clock check, func mode (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * -
     - W10 SS
     - W11 SS
     - W10 FF
     - W11 FF
   * - spine, late arrival
     - 404.8 to 490.4
     - 381.3 to 466.9
     - not run
     - 228.5 to 279.3
   * - spine mean
     - 450.7
     - 427.1
     - not run
     - 255.2
   * - lanes' mean
     - 406.1 to 407.6
     - 406.1 to 407.6
     - not run
     - 253.6 to 255.2
   * - skew, flat
     - 117.6
     - 94.0
     - not run
     - 53.1

W11 reached global route with no overflow and 2,674 hold buffers (W10:
2,797), and routed with no router marker. The flat clock check of the
routed top (``make check-clock``) passed in every mode and corner; in func
mode:

.. list-table:: Routed W11, flat clock check, func mode (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * -
     - SS
     - TT
     - FF
   * - spine
     - 375.2 to 453.3
     - 280.6 to 340.0
     - 226.7 to 276.6
   * - lane 0
     - 371.5 to 432.2
     - 282.8 to 334.0
     - 232.4 to 281.6
   * - insertion, flat (limit 595)
     - 453.3
     - 340.0
     - 281.7
   * - skew, flat (limit 100)
     - 83.1
     - 59.4
     - 55.0

C5's routed top read 443.2 ps and 68.4 ps at SS. The spine's own spread,
78.1 ps at SS, is now most of the skew.

Sign-off of W11's top (a plain run, so that ``record`` still held the top
to release 1.1's figures) passed 27 checks and failed two::

   figures: ... cell_area_um2=3479.2 wire_length_um=1.7525e+05 power_mw=84.421 period_ns=0.888 setup_slack_ns=0.022157 hold_slack_ns=0.012509 ...
   FAIL  gatesim      0 of 24 items passed, 1665 s
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: sll_sram.sv:132: Assertion failed in sll_tb.dut.u_u_lane0.u_tx.u_replay0: 'assert' failed.
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL sll_top (not signed off): 27 passed; failed: gatesim, record; not applicable: lock, frozen, antenna, rebuilt, faults

The top's gate-level runs simulate the lanes from their RTL inside the
top's netlist, start every register at a random value in the seeded runs,
and take the lanes' reset from the spine's synchronizer. The checker
beside each SRAM gate began to compare one cycle after it first saw its
reset input high, so it could compare two random bits before any reset
had reached it, and every seeded run stopped in its first cycle; the runs
that start every register at 1 passed. The lane's own gate-level runs
simulate its netlist, from which synthesis removes the checker, and the
RTL benches start registers at 0, so neither had met it. Commit
``16f91cf`` makes the checker wait for a clock edge with reset asserted,
from bits set to 0 by their declarations (review row L10). The
synthesized lane is the same netlist byte for byte, ``make sram-clock``
passes and ``make sram-clock-bad`` still catches all six broken gates, and
``signoff run signoff/sll_top.toml --only gatesim`` on W11 with the change
passed 24 of 24. ``record`` fails until the release runs renew the top's
rows.

W12: chains dealt out by leaf, and a margin for steps between leaves
--------------------------------------------------------------------

Commit ``eea65d2`` makes two changes at the top, both written in the
plan (Repair margins, Scan):

- At the tree stage the flops of the spine's ten ``clk`` chains are dealt
  out again, whole leaves at a time: leaves sorted by the height of their
  centroid, each chain taking them up to its stitched length, synchronizer
  pairs kept together. Each chain is then ordered by branch and leaf as
  before.
- Chain steps between two flops of different leaves get hold margins of
  13 ps at the tree stage and 12 ps at global route, above the worst
  estimate error of that class on C5's and W5's routed tops (12.74 and
  11.47 ps, run record W5). The lane keeps the full margins for them.

The lane's flow is unchanged. W12's lane was built again because the
hashed inputs of its stages changed; its final netlist, GDS and timing
views are byte for byte W10's, and every figure of its stage logs is the
same apart from the new hold class line.

At the tree stage the dealing left 521 steps between leaves where W11 had
1,511::

   [scan] clk: 4762 flops of 10 chains dealt out again by clock leaf, 513 leaves
   [scan] 4848 flops in 11 chains, 4351 scan inputs moved, wire 6398.8 um before and 15316.4 um after, 1200 and 4316 of 4837 steps on one leaf (at most 3339)
   [scan] 3305 steps between clock gate branches before and 174 after (at least 588), 763 and 6 late steps, worst -49.5 and -3.0 ps
   [check] sll_top cts: 4316 chain steps within a leaf take the 6 ps hold margin
   [check] sll_top cts: 521 chain steps between leaves take the 13 ps hold margin

The "at most" and "at least" figures of these lines are counted from the
stitched chains, and once the chains are dealt out again they no longer
bound the result. The chains' wire after reordering came to 15,316 um,
against 24,075 um in W11.

.. list-table:: Top hold buffers by a count of the database (scripts/hold_buffer_classes.tcl); buffers (steps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Where the buffer sits
     - C5, final
     - W10, global route
     - W11, global route
     - W12, global route
   * - chain steps within a leaf
     - 2,952 (3,529)
     - 0 (3,337)
     - 0 (3,337)
     - 0 (4,316)
   * - chain steps between leaves of one branch
     - 120 (128)
     - 790 (912)
     - 786 (912)
     - 137 (347)
   * - chain steps between branches
     - 2,025 (1,180)
     - 759 (588)
     - 760 (588)
     - 143 (174)
   * - chain steps from ``scan_in``
     - 53 (11)
     - 35 (11)
     - 34 (11)
     - 41 (11)
   * - all hold buffers
     - 6,125
     - 2,797
     - 2,674
     - 1,455
   * - driving an ``SI`` pin
     - 4,129
     - 1,283
     - 1,281
     - 284
   * - driving a ``D`` pin
     - 171
     - 309
     - 213
     - 214
   * - driving other logic or a lane pin
     - 431
     - 368
     - 370
     - 376
   * - driving another hold buffer
     - 1,394
     - 837
     - 810
     - 581

W11's final database holds the same 2,674 as its global route.

The counts of buffers per chain step include the buffers in series ahead
of the ``SI`` pin. W12's global-route repair met 12.6 ps at chain steps
within a leaf, 12.1 ps at steps between leaves and 10.7 ps at the other
endpoints at FF in func mode, where the margin is 20 ps::

   [check] 5_1_grt_repair: func  hold WNS 12.6 ps at chain steps within a leaf, 12.1 ps at chain steps between leaves, 10.7 ps elsewhere
   [check] 5_1_grt: func  FF setup WNS 0.0 ps TNS 0.0 ps, hold WNS 10.8 ps

W12 routed
----------

W12's top routed with no router marker and kept its 1,455 hold buffers
(``scripts/hold_buffer_classes.tcl`` on ``6_final.odb``), with 21,238
cells and 3,381.3 um2 of cell area in the flow's final report (W11: 22,533
and 3,479.2 um2). The flow's extracted report met setup in every mode and
hold at FF by 10.2 ps (func), 10.6 ps (bist) and 12.6 ps (shift).

``make check-own STAGE=6_final`` on W12 passed the clock and target checks
and failed flat timing:

.. list-table:: W12, the project's own checks on the final databases
   :header-rows: 1
   :widths: 40 40 20

   * - Check
     - Result
     - Verdict
   * - flat insertion and skew, 9 sessions
     - 453.8 ps and 84.4 ps at SS (func, bist, shift), 56.3 ps at FF
     - pass
   * - utilization, channels, SLVT share, layers, chains
     - lane 52.6% placed; SLVT 13.0% lane, 10.0% top, 12.4% design;
       longest chain 477 flops
     - pass
   * - flat timing, setup at SS, func and bist
     - -8.7 ps on one endpoint, ``scan_out[30]``
     - fail
   * - flat timing, hold at FF
     - +11.7 ps (func, bist), +10.2 ps (shift)
     - pass
   * - flat timing, shift setup
     - +568.0 ps at SS
     - pass

The failing path starts at the last flop of lane 3's chain 6, a window
entry behind its clock gate, runs through five wire buffers inside the
lane to the lane's ``scan_out[6]`` pin (285 ps from the flop's clock pin),
and from there over the top's wire to the top's ``scan_out[30]`` port on
the bottom edge (167 ps, most of it the wire between the lane pin and the
top's buffer ``wire1014``). The lane budgets its scan outputs with 470 ps
outside and the top its scan outputs with 445 ps, so the top's part of a
lane's scan output has 25 ps, and the path relies on slack inside the lane.
Since commit ``8b85a8c`` the lane's chains are ordered by clock-gate
branch, latest first, and chain 6 now ends on a window entry far from its
port; C5's lane, ordered by leaf alone, gave a flat worst setup slack of
+25.7 ps, on a path inside the lane. Lane 3 sits in the upper half, away
from the top's scan ports on the bottom edge. The lane's own sign-off and
the top's, on the lane's view, both pass this path, and only flat timing
sees the sum. W11 and W10 share the lane and the top's port placement, and
were not timed flat. Ending each chain near its scan port, or a faster
top route from the lane's pin to the port, are the two fixes at hand; the
lane's and the top's budgets stay.

Sign-off of W12's top with ``--record`` ran on W12's checkout with commit
``16f91cf`` added, since its gate-level runs need the checker change::

   figures: ... cell_area_um2=3381.3 wire_length_um=1.6538e+05 power_mw=84.346 ... setup_slack_ns=0.006625 hold_slack_ns=0.011545 ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail sll_lane: build/signoff/sll_lane/report.json says PASS, but changed since: rtl/lane/sll_sram.sv
   SIGNOFF FAIL sll_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

``gatesim`` passed 24 of 24. ``levels`` failed because the lane's sign-off
in that folder had run before the checker change. The worst setup path is
the ``max_delay`` of the register crossing, from ``u_regfile/access_rdata``
to ``u_reg_cdc/reg_rdata``. The rows that this run wrote into
runs/signoff.csv were not committed. ``make sram-timing`` and ``make
bist-gates`` passed on W12's final databases.

Commit ``56c4799`` ends each chain on the leaf with its flop nearest the
scan output (the plan's Scan). On W12's placed lane the tree stage then
ends the eight chains 2.7 to 64.7 um from their ports, where W12's lane
ended them 9.7 to 182.7 um away (chain 6: 51.3 um against 182.7 um). No
routed build has timed it yet.
