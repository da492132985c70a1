W7 to W10: the integrated build of release 1.2
==============================================

Runs W7 to W10 build both levels from the RTL with every change of release
1.2 together: the SRAM clock gates (run record W2), the register clock
gates (W3), the hold repair by class (W4) and the chain order by clock-gate
branch (W5). Each is a fresh clone of the commit named below, built with
``make final-lane gds-lane views-lane`` and then the same for the top, at 8
threads, in a build folder of its own. The top's synthesis, placement and
scan stitching started beside the lane once the lane had left placement.

W7: the outlines moved
----------------------

W7 (commit ``8b85a8c``) derived the lane outline from the gated netlist, as
the floorplan script did for every netlist until then. The gated netlist
holds 0.5% less cell area than the frozen one, so the outline shrank, and
the spine grew with the spine's new clock gates::

   [floorplan] outline 140.616 x 100.440 um                       (C5: 140.994 x 100.710)
   [top] 2970 um2 of spine cells need 34.8 um: spine 34.992 um    (C5: 34.560)
   [ERROR MPL-0034] Cannot place u_lane1 at (10.044, 106.56) (150.66, 207), outside of the core

The outlines are the specification's and joined the limits at RTL freeze,
so commit ``4ae6fb3`` fixes them at the values of the frozen netlist
(``LANE_OUTLINE`` and ``TOP_SPINE_WIDTH`` in flow/pnr.mk). The gated lane
then places at 52.6% of the same core, inside 53% +/- 1 point.

W7's lane also had the leaf buffers of run W6 (``BUFx8`` over clusters of
up to 20 flops). On the gated netlist they widened the lane's skew at the
tree stage, where the same netlist with ``BUFx12`` leaves gave less:

============================== =============== =============== ===============
Tree stage, SS (flow estimate)  C5, ``BUFx12``  W7, ``BUFx8``   W7 netlist,
                                                                ``BUFx12``
============================== =============== =============== ===============
insertion                       252.5 to 300.4  258.8 to 325.9  258.7 to 313.9
skew                            47.9            67.1            55.3
============================== =============== =============== ===============

The ``BUFx8`` leaves were taken out again in the same commit, and the tree
is built as in release 1.1.

W8: the BIST bench
------------------

W8 (``4ae6fb3``) was stopped after the floorplan, because ``make bist-rtl``
failed on the gated RTL::

   [3390] macro  4 lane 0 receive 0 coupling <down;1>  victim 255 bit 33, aggressor   3 bit  5  expected M5, seen M7 at 255; BIST_RESULT 000003ff
   [3390] ERROR macro 4 read no wrong word, expected M5 to catch its fault at 255

The collar found the fault (``BIST_RESULT`` gives word 255), but the bench
takes each read word at the macro's next clock edge, and the last read of a
March pass got none. Commit ``3c69bca`` opens the gate in the cycle after
each BIST read as well (review row L9 in doc/design_review.rst).

W9: hold at steps between leaves
--------------------------------

W9 (``3c69bca``) routed the lane with no router marker. The flow's
extracted report showed two hold misses at FF, and sign-off's ``slack``
check failed on the second::

   [check] 6_final: func  FF setup WNS 0.0 ps TNS 0.0 ps, hold WNS -8.7 ps
   fail hold/func/FF: -0.004686 ns (at least 0), u_window/g_entry[27].start_address[5]$_DFFE_PP_/QN to sts_rx_error$_SDFF_PN0_/SI; 2 of 7126 endpoints miss, by 0.005113 ns in all

The first is the step from ``scan_in[0]`` to the first flop of chain 0. The
second is a chain step from a window entry, clocked at 126 ps at FF behind
its gate, to a status flop on the free tree at 176 ps. Both had taken the
small scan margin of W4, and on both the estimate was more than 11 ps
optimistic, because the port's wire or the uncommon part of the two clock
paths is long. Commit ``9c66292`` keeps the small margin for chain steps
whose two flops share a clock leaf (2,783 of the lane's 3,310 steps) and
gives every other step the full margin. Every other check of the lane's
sign-off run on W9 passed, among them power (19.06 mW), equivalence,
routing, LVS and the gate-level runs.

W10
---

W10 (``9c66292``) is the build of the flow as it stands. The lane routed
with no router marker, and the flow's extracted report met hold in every
mode (worst +3.3 ps at FF in func mode). The small margin went to 2,783
chain steps of the lane and 3,337 of the top::

   [check] sll_lane cts: 2783 chain steps within a leaf take the 6 ps hold margin
   [check] 5_1_grt_repair: func  hold WNS 12.7 ps at chain steps within a leaf, 20.0 ps elsewhere
   [check] 6_final: func  FF setup WNS 0.0 ps TNS 0.0 ps, hold WNS 3.3 ps

Sign-off passed every check of the lane with ``--record``::

   figures: ... cell_area_um2=3205.3 ... power_mw=19.069 period_ns=0.888 setup_slack_ns=0.030038 hold_slack_ns=0.003104 ...
   SIGNOFF PASS sll_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hold slack of +3.1 ps at FF is the thinnest the lane has been signed
off with (C5: +13.7 ps), on a chain step between two leaves at the full
margin. ``make scan-sim-lane SCAN_STAGE=6_final`` passed on all eight
chains. runs/sll_lane_w10.png is the routed lane.

The top was built on W10's lane views through global route, with no
overflow. The hold buffers of the top were first given here as 1,385, the
sum of the repair's ``Inserted N hold buffers`` lines (705 at the tree
stage and 680 at global route), which falls short of the database. Why
the log's lines add up to less was not traced. Counted in the database as
``make power-breakdown`` counts them (instances whose last name is
``hold`` with a number), W10's top held 2,797 hold buffers at global route
(2,117 at the tree stage), against 6,125 in C5's final top; run record W11
has the figures. The lane's 808 is a count of its final database and
stands. Two figures of the top need watching. Its
skew at the tree stage grew from 49.3 to 77.8 ps at SS (379.6 to
457.4 ps), because the balancing loop took its fifth step of about 22 ps
and left the spine's mean 10.8 ps after the lanes' latest register, and
the new gated branches of the spine sit later again. After the top's
global-route repair and rerouting, the worst hold at endpoints outside the
chain steps within a leaf read 11.7 ps at FF in shift mode, under the
20 ps margin. The top's detailed route had not finished when this record
was written, so its slack, power and sign-off are open.

Result
------

Figures of the lane, from the flow's reports and, where marked, sign-off's.

=================================== ============ ============ ============
Figure (lane)                       C5           W9           W10
=================================== ============ ============ ============
hold buffers, final                 3,155        472          808
cells, final                        25,156       22,592       22,938
cell area, final (um2)              3,369.0      3,180.0      3,205.3
utilization, placed                 52.8%        52.6%        52.6%
utilization, final                  55.9%        54.6%        54.8%
power at TT, sign-off (mW)          35.72        19.06        19.07
setup and hold, sign-off (ps)       +25.7/+13.7  +7.1/-4.7    +30.0/+3.1
=================================== ============ ============ ============

Power of the lane by class
--------------------------

The table below was generated by scripts/power_breakdown.py from W10's
sign-off report and final netlist (``make power-breakdown`` gives both
levels once the top is signed off). Every SRAM figure is an estimate on the
abstract's typical-only view and the specification's 1.5 mW a macro.

sll_lane
~~~~~~~~

.. list-table:: Power of sll_lane by class (TT, workload, mW)
   :header-rows: 1
   :widths: 30 9 11 10 10 10 10 10

   * - Class
     - Count
     - Area (um2)
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - SRAM macros, clock pin
     - 6
     - 4,213.4
     - 2.681
     - 0.000
     - 0.000
     - 2.681
     - 14.1
   * - SRAM macros, other pins and leakage
     - 
     - 
     - 0.108
     - 0.034
     - 0.773
     - 0.916
     - 4.8
   * - SRAM macros, fixed figure of the limits
     - 
     - 
     - 
     - 
     - 
     - 9.000
     - 47.2
   * - Clock tree, free-running
     - 149
     - 34.8
     - 0.998
     - 0.807
     - 0.001
     - 1.805
     - 9.5
   * - Clock tree, behind a clock gate
     - 334
     - 77.9
     - 0.120
     - 0.112
     - 0.002
     - 0.234
     - 1.2
   * - Clock tree, dummy loads
     - 277
     - 20.3
     - 0.066
     - 0.000
     - 0.002
     - 0.068
     - 0.4
   * - Clock gates
     - 68
     - 17.8
     - 0.037
     - 0.003
     - 0.000
     - 0.041
     - 0.2
   * - Flops behind a clock gate
     - 2,316
     - 844.2
     - 0.325
     - 0.026
     - 0.007
     - 0.357
     - 1.9
   * - Flops on the free-running clock
     - 994
     - 362.3
     - 1.520
     - 0.138
     - 0.003
     - 1.661
     - 8.7
   * - Hold buffers
     - 885
     - 64.5
     - 0.070
     - 0.036
     - 0.000
     - 0.106
     - 0.6
   * - Other repair buffers
     - 1,413
     - 170.7
     - 0.111
     - 0.434
     - 0.003
     - 0.547
     - 2.9
   * - Port buffers
     - 224
     - 22.9
     - 0.046
     - 0.034
     - 0.000
     - 0.080
     - 0.4
   * - Logic
     - 16,278
     - 1,589.9
     - 0.769
     - 0.761
     - 0.042
     - 1.573
     - 8.2
   * - Fill and taps
     - 174,153
     - 4,960.7
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 
     - 
     - 
     - 
     - 
     - 19.069
     - 100.0

.. list-table:: Sign-off groups of sll_lane
   :header-rows: 1
   :widths: 30 15 15 15

   * - Group
     - report.json (mW)
     - Sum of the classes (mW)
     - Share (%)
   * - Clock
     - 2.148
     - 2.148
     - 11.3
   * - Sequential
     - 2.018
     - 2.018
     - 10.6
   * - Combinational
     - 2.306
     - 2.306
     - 12.1
   * - Macro
     - 12.597
     - 12.597
     - 66.1
   * - Pad
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 19.069
     - 19.069
     - 100.0

sll_lane holds 22,938 standard cells besides fill and taps, 3,310 flops and 68
clock gates. 2,316 flops (70.0%) are behind a clock gate.

Each macro's clock pin draws 1.345 pJ a transition in its Liberty view,
whatever ce_in is. The access rate is the duty of ce_in in sign-off's activity
file, the share of the workload's 16,767.7 ns (18,882 cycles) in which ce_in is
high. The activity comes from a simulation without delays, where ce_in changes
only at rising clock edges, so the duty equals the share of cycles that sample
ce_in high. A clock gate opened by ce_in leaves the clock pin that share of its
power.

.. list-table:: SRAM macros of sll_lane (estimate)
   :header-rows: 1
   :widths: 30 8 11 12 12 12 13

   * - Macro
     - Clock gate
     - Access rate (%)
     - Cycles with ce_in high
     - Instance power (mW)
     - Clock pin (mW)
     - Saved by gating (mW)
   * - ``u_rx/u_receive0/u_macro``
     - yes
     - 21.69
     - 4,096
     - 0.822
     - 0.668
     - 0.000
   * - ``u_rx/u_receive1/u_macro``
     - yes
     - 19.83
     - 3,744
     - 0.774
     - 0.612
     - 0.000
   * - ``u_tx/u_replay0/u_macro``
     - yes
     - 12.30
     - 2,322
     - 0.534
     - 0.383
     - 0.000
   * - ``u_tx/u_replay1/u_macro``
     - yes
     - 10.85
     - 2,048
     - 0.488
     - 0.339
     - 0.000
   * - ``u_tx/u_replay2/u_macro``
     - yes
     - 10.85
     - 2,048
     - 0.489
     - 0.339
     - 0.000
   * - ``u_tx/u_replay3/u_macro``
     - yes
     - 10.85
     - 2,048
     - 0.490
     - 0.339
     - 0.000

.. list-table:: Clock tree of sll_lane
   :header-rows: 1
   :widths: 14 12 26 9 10 12 12

   * - Branch
     - Role
     - Cell
     - Count
     - Sinks per leaf
     - Internal (mW)
     - Total (mW)
   * - free-running
     - leaf
     - ``BUFx12_ASAP7_75t_L``
     - 130
     - 8.2
     - 0.873
     - 1.490
   * - free-running
     - trunk
     - ``BUFx12_ASAP7_75t_L``
     - 19
     - 
     - 0.125
     - 0.315
   * - gated
     - leaf
     - ``BUFx12_ASAP7_75t_L``
     - 270
     - 8.6
     - 0.100
     - 0.195
   * - free-running
     - dummy load
     - 12 inverter and buffer cells
     - 91
     - 
     - 0.060
     - 0.061
   * - gated
     - trunk
     - ``BUFx12_ASAP7_75t_L``
     - 64
     - 
     - 0.020
     - 0.039
   * - gated
     - dummy load
     - 9 inverter and buffer cells
     - 186
     - 
     - 0.006
     - 0.007

.. list-table:: Free-running flops of sll_lane by the share of cycles with an output change
   :header-rows: 1
   :widths: 24 12 14 14

   * - Output changes
     - Flops
     - Internal (mW)
     - Total (mW)
   * - 0% to 1%
     - 459
     - 0.628
     - 0.630
   * - 1% to 5%
     - 22
     - 0.029
     - 0.030
   * - 5% to 20%
     - 150
     - 0.221
     - 0.239
   * - 20% to 50%
     - 354
     - 0.618
     - 0.729
   * - 50% and more
     - 9
     - 0.023
     - 0.033

Of the 994 flops on the free-running clock, 424 in 129 register groups change
their output in fewer than 5% of cycles. Gating them could save at most 0.582
mW of flop internal power, 0.395 mW of it in 291 flops that synthesis built
with an enable. The largest groups follow.

.. list-table:: Quiet registers on the free-running clock of sll_lane
   :header-rows: 1
   :widths: 40 8 8 14 10 12

   * - Register group
     - Flops
     - Enable
     - Changes per 1,000 cycles (most active bit)
     - Power (mW)
     - Bound of saving (mW)
   * - ``u_rx/length_data[*]``
     - 41
     - yes
     - 2.5
     - 0.056
     - 0.056
   * - ``u_rx/first_dword[*]``
     - 32
     - yes
     - 2.5
     - 0.045
     - 0.044
   * - ``u_tx/u_writer.tail[*]``
     - 11
     - yes
     - 1.8
     - 0.014
     - 0.014
   * - ``u_tx/u_writer.frame_base[*]``
     - 10
     - yes
     - 1.7
     - 0.013
     - 0.013
   * - ``u_rx/committed[*]``
     - 10
     - yes
     - 1.6
     - 0.013
     - 0.013
   * - ``u_rx/published[*]``
     - 10
     - yes
     - 1.6
     - 0.013
     - 0.013
   * - ``u_rx/publish_pointer[*]``
     - 10
     - yes
     - 1.6
     - 0.013
     - 0.013
   * - ``u_rx/length_address[*]``
     - 9
     - yes
     - 1.5
     - 0.012
     - 0.012
   * - ``u_credit/blocked_cycles[*]``
     - 8
     - yes
     - 0.0
     - 0.011
     - 0.011
   * - ``u_tx/u_replay1/bist_fail_address[*]``
     - 8
     - yes
     - 0.0
     - 0.011
     - 0.011
   * - ``u_tx/u_replay0/compare_address[*]``
     - 8
     - no
     - 0.0
     - 0.011
     - 0.011
   * - ``u_tx/u_replay3/compare_address[*]``
     - 8
     - no
     - 0.0
     - 0.011
     - 0.011
   * - ``bist_res_addr[*]``
     - 8
     - no
     - 0.0
     - 0.011
     - 0.011
   * - ``u_rx/u_receive1/bist_fail_address[*]``
     - 8
     - yes
     - 0.0
     - 0.011
     - 0.011
   * - ``u_tx/u_replay0/bist_fail_address[*]``
     - 8
     - yes
     - 0.0
     - 0.011
     - 0.011

.. list-table:: Resizer buffers of sll_lane
   :header-rows: 1
   :widths: 24 10 12 14 12

   * - Name
     - Count
     - Area (um2)
     - Share of cell area (%)
     - Power (mW)
   * - ``hold<N>``
     - 885
     - 64.5
     - 2.0
     - 0.106
   * - ``place<N>``
     - 731
     - 64.1
     - 2.0
     - 0.407
   * - ``fanout<N>``
     - 262
     - 20.6
     - 0.6
     - 0.098
   * - ``load_slew<N>``
     - 235
     - 57.4
     - 1.8
     - 0.020
   * - ``wire<N>``
     - 153
     - 26.0
     - 0.8
     - 0.011
   * - ``rebuffer<N>``
     - 28
     - 2.2
     - 0.1
     - 0.006
   * - ``split``, ``split<N>``
     - 4
     - 0.5
     - 0.0
     - 0.004

.. list-table:: Pins that the hold buffers of sll_lane lead to
   :header-rows: 1
   :widths: 40 15 15

   * - Pin reached through buffers
     - Hold buffers
     - Share (%)
   * - scan input of a flop
     - 412
     - 46.6
   * - data input of a flop
     - 317
     - 35.8
   * - logic input
     - 101
     - 11.4
   * - data input of a flop and logic input
     - 54
     - 6.1
   * - logic input and scan input of a flop
     - 1
     - 0.1

.. list-table:: Scan inputs of sll_lane by the hold buffers directly in front
   :header-rows: 1
   :widths: 20 15

   * - Hold buffers in a row
     - Scan inputs
   * - 0
     - 2,962
   * - 1
     - 309
   * - 2
     - 31
   * - 3
     - 7
   * - 4
     - 1

The generator also prices SRAM clock gating from the access rates, which
no longer applies to a gated lane, and that part of its output is left
out here.
