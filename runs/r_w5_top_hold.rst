W5: hold buffers on the top's scan chains
=========================================

Cause
-----

Run C5's top holds 6,125 hold buffers for 4,848 spine flops (6,170 instance
names contain ``hold``, 45 of them registers of the register crossing). Traced from
each flop's ``QN`` to the next flop's ``SI``, 5,097 of them sit on the
4,837 flop-to-flop chain steps and 53 on the 86 steps from and to the scan
ports. The tree stage was run again from C5's ``3_2_scan.odb`` with hold
repair left out, which gave the same tree and chain order, and each step's
hold slack at FF was read there with the placement estimate. Func and shift
give the same slack on every ``SI`` pin that shift times.

.. list-table:: C5 chain steps by clock relation, FF, before repair
   :header-rows: 1
   :widths: 28 10 12 14 18 18

   * - Step
     - Steps
     - Hold buffers
     - Buffers per step
     - Launch minus capture arrival, mean and worst (ps)
     - Slack before repair, mean and worst (ps)
   * - same leaf
     - 3,529
     - 2,952
     - 0.84
     - 0.0, -2.3
     - 17.0, 12.7
   * - gated to another gate's branch
     - 978
     - 1,630
     - 1.67
     - +0.1, -13.9
     - 4.4, -15.0
   * - free to gated
     - 102
     - 302
     - 2.96
     - -15.1, -30.6
     - -12.1, -32.1
   * - gated to free
     - 100
     - 93
     - 0.93
     - +14.3, +4.8
     - 14.5, 3.9
   * - same branch, other leaf
     - 128
     - 120
     - 0.94
     - +0.1, -6.7
     - 14.0, -0.5

The series buffers come from two faults of the order. The branches behind
the 90 clock gates are late rather than early. Free ``clk`` flops see the
clock at 221 to 235 ps at FF and gated flops at 232 to 254 ps, so a step
from a free flop into a gated one lacks 15 ps on average and up to 31 ps. The gate
balancing of the tree stage only delays early gates and left every gate as
it was (``0 of 90 gated groups early``). The reorder also grouped flops by
leaf but not by gate, so 1,180 steps changed branch, where the chain
membership allows 432. Between two gates the clock paths part high in the
spine tree, and the 5% early and late derates on the unshared part cost
about 12.6 ps of slack that a same-leaf step keeps. No step joins ``clk``
and ``reg_clk`` flops. The 247 steps launched by a flop that drives a lane
pin are a little worse (1.05 buffers a step on one leaf against 0.82),
which is small beside the two faults above.

The remaining buffer on most same-leaf steps is margin, not skew. Such a
step has 17.0 ps before repair (12.7 ps at worst), and the global route
repairs hold to 20 ps.

Fix
---

flow/scan_reorder.tcl now reads the clock arrival of every scan flop at FF
and its clock gate when the tree is in place. Each chain visits the branch
of one gate as a whole, latest branch first, and the leaves inside a branch
also latest first, taking the nearest among those within 2 ps of the latest
left. The closing wire pass reverses no segment that spans two gates or
more than 2 ps of arrival. Chain membership, ports, lengths, the
synchronizer pairs and the check that every chain holds the same flops are
unchanged. The lane's chains are ordered in the same way; in run W10 its
reorder left 145 steps between branches, against 1,774 in the stitched
order (runs/r_w10_integrated_build.rst).

.. code-block:: text

   [scan] 4848 flops in 11 chains, 4233 scan inputs moved, wire 6341.6 um before and 21644.5 um after, 1305 and 3529 of 4837 steps on one leaf (at most 3533)
   [scan] 3134 steps between clock gate branches before and 432 after (at least 432), 741 and 10 late steps, worst -30.5 and -3.1 ps

The "before" figures of these lines are the stitched order. C5's reorder
had left 1,180 branch changes, 262 late steps and a worst of -30.5 ps.

Result
------

The top was built again from C5's ``3_2_scan.odb`` through the tree stage,
global and detailed routing and the final stage, at 4 threads, with C5's
lane views and C5's repair margins.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3136 hold buffers.
   [INFO RSZ-0032] Inserted 117 hold buffers.
   [check] 4_cts: 22990 cells, 3491.6 um2, taps 145.0 um2, macros 56798.0 um2, utilization 87.5%
   [INFO RSZ-0032] Inserted 2035 hold buffers.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   [check] 5_route: 0 DRC markers after detailed routing
   [check] 6_final: 25051 cells, 3642.8 um2, taps 145.0 um2, macros 56798.0 um2, fill 5358.3 um2, utilization 87.7%
   figures: period_ns=0.888 setup_slack_ns=0.02705 hold_slack_ns=0.012091 timed_endpoints=31720 exceptions=15 excepted_endpoints=596 max_delays_ns=0.888

.. list-table:: Top before and after the new order
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - C5
     - W5
   * - hold buffers inserted at the tree stage
     - 3,865
     - 3,253
   * - hold buffers inserted at global route
     - 2,260
     - 2,054
   * - hold buffers in the final netlist
     - 6,125
     - 5,307
   * - hold buffers on flop-to-flop chain steps
     - 5,097
     - 4,284
   * - steps with two or more hold buffers
     - 709
     - 220
   * - steps between clock gate branches
     - 1,180
     - 432
   * - steps with the capture clock over 2 ps late, worst
     - 262, -30.5 ps
     - 10, -3.1 ps
   * - chain wire by the reorder's count
     - 10,818 um
     - 21,645 um
   * - cells, final
     - 25,785
     - 25,051
   * - global route overflow, DRC markers
     - 0, 0
     - 0, 0
   * - setup WNS at global route, every mode and corner
     - 0.0 ps (none failing)
     - 0.0 ps (none failing)
   * - hold WNS at global route, FF (func, shift)
     - +18.5, +17.6 ps
     - +16.2, +16.2 ps
   * - sign-off setup WNS, SS (func and bist, shift)
     - +34.6, +556.8 ps
     - +27.1, +545.1 ps
   * - sign-off hold WNS, FF, every mode
     - +15.3 ps
     - +12.1 ps
   * - shift simulation on the final netlist
     - 43 chains pass
     - 43 chains pass

The hold buffers are counted by instance name (``hold`` and a number) in
the final netlist. Sign-off ran with ``--only timing`` and passed its eight
groups. The worst setup path is now ``g_lane_fifo[2].u_egress/read_bank``
to the port map 1 skid buffer. That flop's own chain step is a 4.4 um step
on one leaf without a buffer, so the 7.5 ps loss is put down to the new
routing, which was not examined further.

The order removes the series buffers (steps with three or more fell from
161 to 3), about 800 in all, but not the one buffer on each step within a
leaf, whose slack before repair (17.0 ps on average) lies under the 20 ps
margin. A step between two gates keeps 1.32 buffers, since the derate on
the unshared clock path stays. The target of 1,500 therefore also needs
the smaller margin for steps within a leaf (run record W4 and the plan's
Repair margins). With both, the top of run W10 reached global route with
2,797 hold buffers by a count of its database (runs/r_w10_integrated_build.rst).

Estimate against extraction
---------------------------

On the routed tops of C5 and W5 every hold endpoint was timed at FF in func
mode with the SPEF, with the placement estimate and with the global-route
estimate (global route run again on the final database). The table gives
the estimated minus the extracted slack, so a positive figure is slack that
the estimate promised and the layout does not have. The other endpoints are
the ``D`` pins, the clock gate enables, the lane pins and the ports.

.. list-table:: Estimated minus extracted hold slack, top, FF, func (ps)
   :header-rows: 1
   :widths: 10 16 16 10 10 10 10 10

   * - Run
     - Estimate
     - Endpoints
     - Count
     - Mean
     - 90%
     - 99%
     - Worst
   * - C5
     - placement
     - ``SI`` pins
     - 4,848
     - +0.02
     - +0.85
     - +3.69
     - +9.99
   * -
     -
     - others
     - 5,748
     - 0.00
     - +5.70
     - +16.37
     - +43.90
   * -
     - global route
     - ``SI`` pins
     - 4,848
     - +0.75
     - +1.73
     - +4.01
     - +11.47
   * -
     -
     - others
     - 5,748
     - +0.04
     - +6.11
     - +13.51
     - +23.06
   * - W5
     - placement
     - ``SI`` pins
     - 4,848
     - -0.04
     - +0.65
     - +3.98
     - +12.74
   * -
     -
     - others
     - 5,748
     - -1.66
     - +3.89
     - +14.70
     - +41.95
   * -
     - global route
     - ``SI`` pins
     - 4,848
     - +0.62
     - +1.61
     - +3.49
     - +10.38
   * -
     -
     - others
     - 5,748
     - -1.71
     - +3.99
     - +12.68
     - +23.06

Split by chain step, the ``SI`` errors are small only within a leaf.

.. list-table:: Estimated minus extracted hold slack at ``SI`` pins by step, FF, func (ps)
   :header-rows: 1
   :widths: 10 16 22 10 10 10 10 10

   * - Run
     - Estimate
     - Step
     - Count
     - Mean
     - 90%
     - 99%
     - Worst
   * - C5
     - placement
     - within a leaf
     - 3,529
     - +0.02
     - +0.55
     - +1.76
     - +9.99
   * -
     -
     - between leaves
     - 1,308
     - +0.04
     - +1.94
     - +5.96
     - +7.26
   * -
     - global route
     - within a leaf
     - 3,529
     - +0.78
     - +1.57
     - +2.36
     - +11.14
   * -
     -
     - between leaves
     - 1,308
     - +0.71
     - +2.41
     - +8.59
     - +11.47
   * - W5
     - placement
     - within a leaf
     - 3,529
     - -0.04
     - +0.50
     - +1.68
     - +6.10
   * -
     -
     - between leaves
     - 1,308
     - -0.04
     - +1.35
     - +6.29
     - +12.74
   * -
     - global route
     - within a leaf
     - 3,529
     - +0.73
     - +1.58
     - +2.36
     - +6.90
   * -
     -
     - between leaves
     - 1,308
     - +0.36
     - +1.87
     - +7.08
     - +10.38

In W5 the largest ``SI`` errors by placement sit on the longest new steps
(61 to 107 um between branches), which keep 20 to 51 ps of extracted
slack. Over the ``SI`` endpoints within 30 ps of failing, W5's worst is
+12.53 ps by placement and +10.29 ps by global route. Beyond 6 ps by
placement lie 16 ``SI`` endpoints of W5 (17 of C5), and beyond 7 ps by
global route 14 (25 of C5). On W5 the worst step within a leaf comes to +6.10 ps by
placement and +6.90 ps by global route, so margins of 6 and 7 ps for those
steps leave no room, and steps between leaves need the full margin.
The global route on the filled database left 184 pins of W5 and 244
of C5 without a route (EST-0026), and their nets were not taken out.

Not checked
-----------

* The ``SI`` figures were measured on C5 and W5, which both carry
  release 1.1's margins. A top built with the smaller margins has shorter
  ``SI`` nets without buffers, and its figures were not measured here.
* The lane was not built again in W5. Run W10 shows that the new order
  does change the lane's chains (145 steps between branches after the
  reorder, 1,774 before).
* Flat timing, the flat insertion and skew check, the SRAM path timing,
  power and the rest of sign-off were not run on W5. The flow's own final
  report gives ``clk`` skew 52.5 ps at SS (C5 48.8 ps).
* The first detailed route of W5 was ended by a SIGTERM from outside the
  run after 70 minutes. The second ran to the end in 133 minutes.
* Every W5 stage ran at 4 threads and C5 at 8, and other thread counts
  are not known to give the same databases.
* In shift mode the flow's timer finds 3,774 hold endpoints on C5 against
  10,596 in func, and no timed path there starts or ends at a flop behind a
  clock gate. The cause was not looked into. The ``SI`` hold of those
  flops is timed in func and bist, on the same clock tree.
