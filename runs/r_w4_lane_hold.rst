W4: hold margins by net class in the lane
==========================================

Run C5's lane holds 3,155 hold buffers (``BUFx2_ASAP7_75t_R``), 12.5% of its
25,156 cells and 230.0 um2 of its 3,369.0 um2 of cell area. Release 1.2
allows at most 1,200. This record measures where the repair margins call for
them, repairs scan chain steps with a margin of their own, and gives the
result on the C5 lane from the clock tree stage on.

Cause
-----

Almost every hold buffer sits on a scan chain step, from the QN pin of one
flop to the SI pin of the next. After the reorder by clock leaf, 2,819 of
the 3,302 steps join flops of one leaf. On C5's routed lane at FF in func
mode the launch and capture clock pins of those steps are within 0.3 ps of
each other on 80% of the steps (1.1 ps on 99%), so the step's slack is the
flop's own clock to QN against the SI hold time and the 10 ps uncertainty,
a few ps. The tree stage's 15 ps and the global route's 20 ps margins then
asked for a buffer on 1,790 of the 2,819 same-leaf steps. The C5 logs show
the repair::

   [cts] repairing bist
   [INFO RSZ-0032] Inserted 1421 hold buffers.
   [cts] repairing shift
   [INFO RSZ-0032] Inserted 236 hold buffers.
   ...
   [INFO RSZ-0032] Inserted 1447 hold buffers.     (global route, bist)

The margins came from the estimate error over all endpoints of runs T4 and
R3. Measured on C5's lane by class, the 99th percentile of the estimated
minus extracted hold slack at the scan chain steps is 5.7 ps by placement
and 6.5 ps by global route, against 8.4 to 10.3 ps at the other endpoints
(the plan's Repair margins gives the whole table). The measurement is::

   FLOW_DESIGN=sll_lane SDC_FILE=constraints/sll_lane.sdc HOLD_DATABASE=build/sll_lane/6_final.odb \
     HOLD_PARASITICS=placement HOLD_OUT=c5_placement.txt openroad -no_init -exit scripts/hold_slack.tcl
   (again with HOLD_DATABASE=build/sll_lane/5_1_grt.odb HOLD_PARASITICS=global_route, and with
    HOLD_DATABASE=build/sll_lane/6_final.odb HOLD_PARASITICS=build/sll_lane/6_final.spef)
   tclsh scripts/hold_error.tcl c5_placement.txt c5_global_route.txt c5_extracted.txt

``hold_error.tcl`` stops on a list it cannot read, a line it does not
understand, and a mode or class without endpoints, and ``hold_slack.tcl``
stops on a missing database and on a mode without endpoints. Both were seen
to fail: ``hold_error.tcl`` on a missing list, an empty list, a list without
shift mode and a list with a cut line, and ``hold_slack.tcl`` on a missing
database.

Fix
---

``flow/rules.tcl`` gives each level two more margins, ``cts_hold_scan`` and
``grt_hold_scan``, and the hold repair of both stages runs through
``repair_hold``. It disables the CLK to SI checks of every scan flop, repairs
the other endpoints at the full margin, enables the checks and repairs again
at the scan margin. The lane's scan margins are 6 ps at the tree stage and
7 ps after global routing, and the top takes the same values. Each stage
prints the worst hold slack of both classes in every mode after its repair.

Result
------

Run W4 is C5's lane from the clock tree stage on, at 4 threads (the tree
and global route stages at 3), with C5's placement kept. Its tree repair and
the global route's repair ended with both classes at their margins::

   [check] 4_cts_repair: func  hold WNS 6.0 ps at scan chain steps, 15.0 ps elsewhere
   [check] 4_cts_repair: bist  hold WNS 6.0 ps at scan chain steps, 15.1 ps elsewhere
   [check] 4_cts_repair: shift hold WNS 6.2 ps at scan chain steps, 15.0 ps elsewhere
   [check] 5_1_grt_repair: func  hold WNS 7.0 ps at scan chain steps, 20.0 ps elsewhere
   [check] 5_1_grt_repair: bist  hold WNS 7.0 ps at scan chain steps, 20.0 ps elsewhere
   [check] 5_1_grt_repair: shift hold WNS 8.7 ps at scan chain steps, 20.0 ps elsewhere

The tree stage inserted 849 hold buffers (C5 1,659) and global route 143
(C5 1,496). Detailed routing ended with no markers, and ``signoff run
signoff/sll_lane.toml --only timing -j 4`` passed all eight timing groups::

   PASS  slack        54 of 54 items passed, 213 s
   figures: period_ns=0.888 setup_slack_ns=0.035756 hold_slack_ns=0.002361 timed_endpoints=21660

=================================== ============== ==============
Figure (lane)                       C5             W4
=================================== ============== ==============
hold buffers                        3,155          992
hold buffer area                    230.0 um2      72.3 um2
cells, final                        25,156         22,988
cell area, final                    3,369.0 um2    3,210.9 um2
utilization, placed                 52.8%          52.8%
utilization, final                  55.9%          54.8%
setup slack, SS                     +25.7 ps       +35.8 ps
setup slack, TT                     +172.9 ps      +174.6 ps
setup slack, FF                     +223.4 ps      +230.5 ps
hold slack, SS                      +35.3 ps       +20.7 ps
hold slack, TT                      +22.3 ps       +11.0 ps
hold slack, FF                      +13.7 ps       +2.4 ps
clock insertion at SS               255.7 ps       250.5 ps
clock skew at SS                    45.5 ps        44.1 ps
=================================== ============== ==============

Slack is sign-off's, the same in func, bist and shift mode (shift setup
aside). The worst hold paths are scan chain steps between two leaves, such
as ``u_tx/u_reader.g_word[0].value[36]`` to ``g_word[3].value[36]``
(+2.4 ps). On W4's final database no step within one leaf has a hold buffer.
The 287 buffers left on scan paths are 266 on 210 of the 483 steps between
two leaves (199 of them on the 243 steps whose launching flop is clocked
earlier than the capturing one) and 21 on the 8 steps from the scan inputs.
The other 705 serve functional endpoints, the SRAM inputs among them.

A first trial with scan margins of 5 ps at both stages gave 951 hold buffers
at global route and was not routed. It sat below the 99th percentiles above,
so the margins were set from them.

A second trial on W4's settings freed ``HB1xp67_ASAP7_75t_R`` for the hold
passes alone. The cell is smaller than ``BUFx2_ASAP7_75t_R`` (0.0583 against
0.0729 um2) and slower at small loads (rising, 16.4 against 12.8 ps at FF
into 1.44 fF with a 5 ps input slew), and repair took it for every hold
buffer. At global route it gave 907 hold buffers of 52.9 um2 against 992 of
72.3 um2, 22,909 cells of 3,192.0 um2 and 54.7% utilization, with every
class at its margin and no setup miss by the estimate. It was not routed or
run through sign-off, the benches or the shift simulations, so the flow
keeps the platform's list of cells that repair must not use.

Not checked
-----------

The rest of sign-off (netlist simulation, equivalence, power, DRC, LVS and
the others), the shift simulations of the chains, the BIST and scan-quiet
benches and ``make check-own`` were not run on W4. The top was not built
with the new margins, and its scan chain steps have not been measured as a
class, so its 6 and 7 ps rest on the lane's figures alone.

``flow/rules.tcl`` is an input of the placement stages, so every level's
placement runs again after this change. The placement script reads only the
design rules from it, which did not change, and in W4 the placement was
kept from C5 rather than built again. W4 was built from C5's netlist and
flow scripts with only this change, at 3 and 4 threads, so a build at 8
threads will not repeat its figures exactly.
