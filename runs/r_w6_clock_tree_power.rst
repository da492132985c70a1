W6: clock tree power of the lane
================================

Run C5 gives the lane 2.42 mW of clock power at TT on the workload, of
7.44 mW in its cells. Its 479 BUFx12 tree buffers draw 2.33 mW. This
run traced that figure to the leaf buffers of the ungated register tree and
rebuilt the lane's tree with smaller leaves over larger clusters.

Cause
-----

C5's final lane database was walked from the ``clk`` port through every
buffer and clock gate, and each tree cell was matched to its line in
sign-off's TT power table. The ungated tree draws nearly all of the power,
because the 56 clock gates are mostly closed during the workload.

.. list-table:: Lane tree buffers in run C5, sign-off's TT power
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Group
     - BUFx12
     - Fanout
     - Load (fF)
     - Power (mW)
   * - upper levels, ungated (levels 1 to 6)
     - 53
     - 1.5 to 7.9
     - 6 to 24
     - 0.71
   * - leaves of the ungated register tree (level 7)
     - 121
     - 10.1 flops
     - 8.4
     - 1.35
   * - SRAM clock pin leaves
     - 6
     - 1
     - 25.5
     - 0.12
   * - behind the 56 clock gates (58 upper, 240 leaves)
     - 298
     - 8.7 flops a leaf
     - 10.1
     - 0.15

For its 1,222 ungated register sinks the tree builder chose 121 clusters
of about 10 flops, about 6 um across. A BUFx12 leaf loaded with 8.4 fF
runs at 2% of its 368 fF limit, and its own internal power (0.79 mW over
the 121 leaves) is larger than the power it spends switching its flops and
wire (0.55 mW). BUFx12 is therefore not needed at the leaves.

Fix
---

The lane's tree keeps BUFx12 at the root and in the upper levels and gets
BUFx8 leaves over clusters of up to 20 flops within 50 um. The SRAM clock
pins keep their own BUFx12 leaf buffers. The change is in the lane's
``clock_tree_synthesis`` call in flow/cts.tcl::

    clock_tree_synthesis -root_buf $clock_buffer -tree_buf $clock_buffer -buf_list [list $leaf_buffer $clock_buffer] \
        -sink_clustering_buffer $leaf_buffer -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
        -sink_clustering_enable -no_obstruction_aware -repair_clock_nets

The variants below were built from C5's ``3_2_scan.odb`` with flow/cts.tcl
up to its tree report (``4_cts_tree``, before repair) at 4 threads. With
C5's own settings this reproduced C5's tree report line for line. Power
was read with ``report_power`` at TT on wires estimated from placement and
with every clock net at full rate. The ungated part of the tree is given
separately, because at full rate the gated trees count far more than the
workload lets them draw. On C5 the ungated figure came within 3% of
sign-off's workload figure for the same cells.

.. list-table:: Lane tree variants at the tree stage (SS and FF insertion from the lane clock pin)
   :header-rows: 1
   :widths: 30 10 8 8 14 14 8 8

   * - Variant
     - Ungated tree (mW)
     - Buffers
     - Buffer area (um2)
     - SS max, skew (ps)
     - FF max, skew (ps)
     - TT clock pin slew (ps)
     - Hold WNS func SS (ps)
   * - C5 settings
     - 2.385
     - 479
     - 111.7
     - 300.4, 47.9
     - 185.7, 39.6
     - 45.1
     - -31.7
   * - BUFx4 leaves, clusters by the tool (5.6 flops)
     - 2.241
     - 734
     - 119.7
     - 320.3, 62.7
     - 190.1, 34.0
     - 73.0
     - -34.2
   * - BUFx8 leaves, clusters by the tool (8.0 flops)
     - 2.351
     - 570
     - 119.8
     - 302.0, 46.0
     - 185.8, 36.0
     - 51.1
     - -34.1
   * - BUFx4 leaves, BUFx8 upper levels, clusters by the tool
     - 2.364
     - 798
     - 124.1
     - 314.8, 51.6
     - 189.3, 31.6
     - 73.0
     - -29.6
   * - BUFx4 leaves, 20 flops, 50 um
     - 1.386
     - 458
     - 89.8
     - 320.3, 54.3
     - 189.9, 32.9
     - 73.0
     - -39.6
   * - as above, clock gate clusters within 40 um
     - 1.381
     - 462
     - 90.6
     - 334.9, 65.9
     - 197.6, 34.9
     - 61.8
     - -56.4
   * - BUFx8 leaves, 20 flops, 50 um (taken forward)
     - 1.577
     - 438
     - 95.9
     - 302.1, 46.0
     - 185.6, 36.0
     - 51.1
     - -35.5

With a weaker leaf buffer and no cluster size given, the tree builder
shrinks its clusters to the buffer's drive, so the number of leaves grows
and little power is saved. The tree builder also takes its dummy loads from
the smallest buffer in the list, which added 110 BUFx4 or 30 BUFx8 dummy
loads to the ungated tree in those variants. A given cluster size of 20
flops halves the leaves and takes those dummy loads off the ungated tree. BUFx4 leaves then
save the most, but the clock gate clusters, which are also driven by the
leaf buffer, reach 73 ps of slew at TT against the 60 ps limit, and the
skew at SS grows by 6 to 18 ps. BUFx8 leaves keep the slew at 51 ps and
the skew at or below C5's.

Result
------

The full stages were run with the change from C5's ``3_2_scan.odb`` in a
build folder of its own at 4 threads (``make cts-lane``, then global
route, detailed route and ``6_final``), and sign-off's timing and power
groups were run on the final database (``signoff run signoff/sll_lane.toml
--only timing`` and ``--only power``). Both passed.

.. list-table:: Lane, run C5 against W6
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - C5
     - W6
   * - clock power at TT, sign-off, workload (mW)
     - 2.415
     - 1.603
   * - lane power at TT, sign-off, workload (mW)
     - 35.72
     - 34.90
   * - tree buffers and their power, sign-off (mW)
     - 479 BUFx12, 2.33
     - 331 BUFx12 and 107 BUFx8, 1.56
   * - leaves of the ungated tree
     - 121, 10.1 flops
     - 63, 19.4 flops
   * - insertion and skew at SS, ``4_cts`` (ps)
     - 252.5 to 300.4, 47.9
     - 256.0 to 302.1, 46.0
   * - insertion and skew at FF, ``4_cts`` (ps)
     - 146.2 to 185.7, 39.6
     - 149.6 to 185.6, 36.0
   * - insertion and skew at SS, ``6_final`` (ps)
     - 230.5 to 276.1, 45.5
     - 232.7 to 281.5, 48.8
   * - insertion and skew at FF, ``6_final`` (ps)
     - 135.2 to 170.5, 35.2
     - 137.8 to 175.8, 38.0
   * - chain steps on one leaf after the reorder
     - 2,819 of 3,302
     - 2,869 of 3,302
   * - hold endpoints under 15 ps before repair, func and shift
     - 1,078 and 396
     - 1,131 and 408
   * - hold buffers, ``4_cts`` (bist, shift, func)
     - 1,659 (1,421, 236, 2)
     - 1,644 (1,468, 174, 2)
   * - hold buffers, ``5_1_grt``
     - 1,496
     - 1,480
   * - setup before repair at ``5_1_grt``, func SS
     - -24.3 ps (TNS -197.2 ps)
     - -40.9 ps (TNS -436.4 ps)
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
   * - cells, area and utilization, ``6_final``
     - 25,156, 3,369.0 um2, 55.9%
     - 24,959, 3,342.7 um2, 55.8%
   * - sign-off setup and hold slack (ps)
     - +25.7, +13.7
     - +35.3, +11.5
   * - sign-off clock skew and port skew (ps)
     - 45.5, 23.1
     - 48.8, 23.7
   * - sign-off clock slew at TT (ps)
     - 43.8
     - 45.5

Sign-off's lines for W6::

    PASS  slack        54 of 54 items passed, 254 s
    PASS  clocks       15 of 15 items passed, 463 s
    figures: period_ns=0.888 setup_slack_ns=0.035312 hold_slack_ns=0.011494 timed_endpoints=21660 exceptions=8 excepted_endpoints=0
    PASS  power        3 of 3 items passed, 427 s
    figures: power_mw=34.902

The clock power of a lane falls by 0.81 mW (34%), which is 3.3 mW over the
four lanes at the top. Sequential and combinational power move by less
than 0.01 mW.
The tree stage shows no cost in skew or hold buffers. On the routed and
extracted lane the skew is 3.3 ps larger at SS and 2.8 ps larger at FF
than in C5, the hold slack 2.2 ps smaller and the port skew 0.6 ps larger,
all inside their limits. The latest flop arrives 5.4 ps later at SS, which would put the flat
insertion (443.2 ps in C5) near 449 ps against 595 ps, but this was not
measured.
The global route found more setup to repair before its repair pass, which
that pass closed.

The top's spine tree
--------------------

The spine's ungated tree has the same make-up in run C5: 103 BUFx12 leaves
of 13.6 flops and 41 upper BUFx12, 2.37 mW by the estimate above. The same
setting, tried at the top's tree stage on C5's lane views, cut that to
1.76 mW with 71 BUFx8 leaves of 19.7 flops. The spine's skew rose from 49.3
to 56.6 ps at SS and from 33.1 to 35.9 ps at FF, and hold WNS before repair
went from -35.0 to -43.8 ps in func. The top keeps its settings, because
its skew sets hold buffers on the scan chain steps.

Not checked
-----------

Every W6 figure comes from C5's netlist and placement with this one change.
The tree was not built again on the design that followed C5, whose SRAMs
are clocked through clock gates and which gates more of its registers, so
its ungated tree has fewer flops. The SRAM clock gates hang one level
above a leaf, and their arrival against the new BUFx8 leaves was not
measured there. The lane's views were not written again, so neither the
top built on them nor the flat insertion, skew and timing across both
levels were run. The shift simulations, the other sign-off groups and the
GDS were not run. The stages ran at 4 threads, and C5 ran at 8; only the
tree stage was shown to repeat C5 at 4 threads. The first detailed route
was ended from outside the run and was started again from the same global
route.

Not adopted
-----------

The setting went into the first integrated build of release 1.2, run W7,
on the gated netlist. There the lane's skew at the tree stage came out at
67.1 ps at SS (258.8 to 325.9 ps), where the same netlist with the
``BUFx12`` tree of release 1.1 gave 55.3 ps; the free-running flops, now
fewer because more registers are gated, were the late ones. A tree that
trades skew for clock power is against the rule of this job, so commit
``4ae6fb3`` builds the lane's tree as in release 1.1 and the 0.8 mW stays
unsaved (runs/r_w10_integrated_build.rst). A leaf setting sized for the
gated netlist's ungated flops was not tried.
