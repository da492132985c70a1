W5: hold buffers on the top's scan chains
=========================================

Cause
-----

Run C5's top holds 6,125 hold buffers for 4,848 spine flops (6,170 instance names contain ``hold``, 45 of them registers of the register crossing). Traced from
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
the 90 clock gates are late, not early: free ``clk`` flops see the clock at
221 to 235 ps at FF and gated flops at 232 to 254 ps, so a step from a free
flop into a gated one lacks 15 ps on average and up to 31 ps. The gate
balancing of the tree stage only delays early gates and left every gate as
it was (``0 of 90 gated groups early``). The reorder also grouped flops by
leaf but not by gate, so 1,180 steps changed branch, where the chain
membership allows 432. Between two gates the clock paths part high in the
spine tree, and the 5% early and late derates on the unshared part cost
about 12.6 ps of slack that a same-leaf step keeps. No step joins ``clk``
and ``reg_clk`` flops, and steps at flops that face a lane show the same
figures as the others.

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
unchanged. While the clocks are ideal, as at the lane's reorder, the order
is by location as before.

.. code-block:: text

   [scan] 4848 flops in 11 chains, 4233 scan inputs moved, wire 6341.6 um before and 21644.5 um after, 1305 and 3529 of 4837 steps on one leaf (at most 3533)
   [scan] 3134 steps between clock gate branches before and 432 after (at least 432), 741 and 10 late steps, worst -30.5 and -3.1 ps

The "before" figures of these lines are the stitched order. C5's reorder
had left 1,180 branch changes, 262 late steps and a worst of -30.5 ps.

Result
------

The new order was tried on C5's top at the tree stage and global route,
with the margins of release 1.1 (15 and 20 ps) and C5's lane views, at 4
threads. Detailed route and sign-off were not run on this trial.

=================================== ============ ============
Figure (top, C5 netlist)            C5           new order
=================================== ============ ============
hold buffers at the tree stage      3,865        3,253
hold buffers at global route        2,260        2,054
cells after global-route repair     25,785       25,051
global route overflow               0            0
setup WNS at global route           0.0          0.0
hold WNS at global route, FF        +18.5        +16.2
=================================== ============ ============

The order removes the series buffers, about 800 of them, but not the one
buffer on each step within a leaf, whose slack before repair (17.0 ps on
average) lies under the 20 ps margin. The target of 1,500 therefore also
needs the smaller margin for those steps (run record W4 and the plan's
Repair margins). With both, the top of run W10 reached global route with
1,385 hold buffers (runs/r_w10_integrated_build.rst).

Estimate against extraction
---------------------------

On C5's routed top every hold endpoint was timed at FF in func mode with
the SPEF, with the placement estimate and with the global-route estimate
(global route run again on the final database). The table gives the
estimated minus the extracted slack, so a positive figure is slack that the
estimate promised and the layout does not have.

.. list-table:: Estimated minus extracted hold slack, C5 top, FF, func (ps)
   :header-rows: 1
   :widths: 16 20 10 10 10 10 10

   * - Estimate
     - Endpoints
     - Count
     - Mean
     - 90%
     - 99%
     - Worst
   * - placement
     - ``SI`` pins
     - 4,848
     - +0.02
     - +0.85
     - +3.69
     - +9.99
   * -
     - all others
     - 5,748
     - 0.00
     - +5.70
     - +16.37
     - +43.90
   * - global route
     - ``SI`` pins
     - 4,848
     - +0.75
     - +1.73
     - +4.01
     - +11.47
   * -
     - all others
     - 5,748
     - +0.04
     - +6.11
     - +13.51
     - +23.06

Over the endpoints within 30 ps of failing the others come to +5.78 ps
(99%) and +6.21 ps (worst) by placement, and +9.82 and +11.36 ps by global
route. The global route on the filled database left 244 pins without a
route (EST-0026), and their nets were not taken out. In C5 most ``SI`` nets
are short nets from a hold buffer, and the new order has longer ``QN`` to
``SI`` wires, so the ``SI`` figures must be measured again on a routed top
with the new order before a margin is taken from them.

Not checked
-----------

The new order has not been routed on its own, and no sign-off run, shift
simulation or flat check has been made on a top built with it; run W10's
top carries it and had reached global route when this record was written.
The ``SI`` estimate error was measured only on C5's order, so the top's
scan margins of 6 and 7 ps rest on that figure and on the lane's. The
chain wire of the top doubles with the new order (10,818 to 21,645 um),
which the routing of W10's top must absorb.
