Burnisher-SLL runs
==================

Each row is one run of the flow that decided something. Slack is at SS
(0.63 V, 100 C) with 30 ps setup uncertainty and 5% derates, from the
flow's own timer before extraction unless the row says otherwise. Area is
standard-cell area without fill, plus the six SRAMs of a lane.
runs/signoff.csv holds the figures that ``signoff run --record`` wrote for
the last recorded runs of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 9 9 8 9 8 9 18

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - S1
     - both
     - synthesis
     - -44 (lane), +88 (top)
     - -8,800 (lane)
     - not timed
     - n/a
     - n/a
     - 14,677 lane, 26,527 top
     - r_s1_first_synthesis.rst
   * - P1
     - sll_lane
     - detailed placement
     - 0.0
     - 0.0
     - not timed
     - 0 (estimate)
     - n/a
     - 14,983 placed, 2,154 um2 of cells
     - r_p1_lane_placement.rst
   * - B1
     - sll_top
     - bench, workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_mdps 580.9, then 600.0
     - r_b1_receive_credit.rst
   * - S2
     - both
     - synthesis, RTL freeze
     - +23.3 (lane), +228.4 (top)
     - 0
     - not timed
     - n/a
     - n/a
     - 21,323 lane, 18,199 top
     - r_s1_first_synthesis.rst
   * - P2
     - both
     - detailed placement, scan stitched
     - +13.4 (lane), +52.4 (top)
     - 0
     - not timed
     - 0
     - n/a
     - lane 52.6% utilized
     - r_r1_lane_route.rst
   * - R1
     - sll_lane
     - routed, GDS, whole sign-off run
     - +21.8 (extracted)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 26,054 placed, 3,402 um2
     - r_r1_lane_route.rst
   * - T1
     - sll_top
     - clock tree, global route
     - 0.0 after repair
     - 0
     - +13.1 (FF)
     - see record
     - n/a
     - 26,930 placed
     - r_t1_top_clock_tree.rst
   * - M1
     - both
     - mutants after the timeout tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 15/20 control, top 17/20
     - r_r1_lane_route.rst
   * - R2
     - sll_lane
     - whole sign-off run
     - +21.8 (extracted)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 28 checks
     - r_r1_lane_route.rst
   * - T2
     - sll_top
     - routed, extracted
     - -110
     - -195
     - -73 (FF)
     - 0
     - 0
     - 292 spine flops outside the spine
     - r_t1_top_clock_tree.rst
   * - B2
     - sll_top
     - bench, new checks for the mutant survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - LANE_STATUS over a core reset read 0, fixed in the spine
     - r_b2_status_after_reset.rst
   * - R3
     - sll_lane
     - whole sign-off run with the new bench
     - +21.8 (extracted)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - SIGNOFF PASS, mutants 29/30 and 19/20
     - r_t4_top_signoff.rst
   * - T3
     - sll_top
     - routed, GDS, layout and timing checks of sign-off
     - 0.0 (extracted)
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 25,933 placed, skew 41 ps
     - r_t3_top_spine.rst
   * - T4
     - sll_top
     - routed, GDS, whole sign-off run
     - -33.2 (extracted)
     - -772
     - +15.3 (FF)
     - 0
     - 0
     - 26,350 placed, SIGNOFF OPEN
     - r_t4_top_signoff.rst
   * - L1
     - sll_lane
     - routed, whole sign-off run, with the design rules and new margins
     - +32.5 (extracted)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 26,519, 56.7% routed; only the record check failed
     - r_l2_lane_hold.rst
   * - G1
     - sll_top
     - floorplans of six meshes, static drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.53% to 0.61% VDD
     - r_g1_top_mesh.rst
   * - T5
     - sll_top
     - routed on L1, whole sign-off run, own checks
     - +12.2 (extracted)
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 27,458, IR 0.64%, every former miss met
     - r_t5_setup.rst, r_t5_slew.rst, r_t5_scan_inputs.rst
   * - L2
     - sll_lane
     - routed with the chains reordered, whole sign-off run
     - +24.8 (extracted)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 25,215, 56.0% routed, SIGNOFF PASS
     - r_l2_lane_hold.rst
   * - T6
     - sll_top
     - routed on L2 with the chains reordered, whole sign-off run, own checks
     - +17.8 (extracted)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 25,800, IR 0.67%, SIGNOFF PASS
     - r_t6_top_signoff.rst
   * - E1
     - both
     - ECO stage on the routed T4 top and R3 lane
     - +8.7 (extracted, T4)
     - 0
     - +15.5 (FF)
     - n/a
     - 0
     - 6 resized, 1 added, 12 nets routed again
     - r_e1_eco.rst
   * - C1
     - both
     - clean-checkout make signoff, record and release runs
     - +10.5 (top, extracted), +24.8 (lane)
     - 0
     - +14.7 (top, FF), +10.2 (lane, FF)
     - 0
     - 0
     - lane equal to L2; top 25,800, IR 0.67%, SIGNOFF PASS with --release
     - r_c1_release.rst
   * - C2
     - both
     - one make signoff from an empty build folder, every step passed
     - +24.0 (top, extracted), +24.1 (lane)
     - 0
     - +13.5 (top, FF), +10.7 (lane, FF)
     - 0
     - 0
     - lane 25,215 and top 25,799, both differ from C1 by the mirroring order; SIGNOFF PASS at both levels
     - r_c2_clean_build.rst
   * - C4
     - both
     - one make signoff at 38e0315: no final mirroring at the tree stage, the top's clock tree arcs from the mean register arrival, the final report's SPEF read per corner
     - +34.6 (top, extracted), +25.7 (lane)
     - 0
     - +15.3 (top, FF), +13.7 (lane, FF)
     - 0
     - 0
     - lane 25,156, top 25,785; every step passed but the top's record (setup beyond the tolerance of release 1.0's figure); build folder lost with its machine
     - r_c4_repeatable_flow.rst
   * - C5
     - both
     - one make signoff at 38e0315 on a new machine, then record and release 1.1
     - +34.6 (top, extracted), +25.7 (lane)
     - 0
     - +15.3 (top, FF), +13.7 (lane, FF)
     - 0
     - 0
     - equal to C4: the same tree-stage databases byte for byte and the same figures where C4 kept them; SIGNOFF PASS with --record and --release at both levels
     - r_c4_repeatable_flow.rst
   * - W1
     - both
     - power breakdown of C5 by cell class (``make power-breakdown``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 35.72 mW, of which 18.18 mW on the six SRAM clock pins at 10.9 to 21.7% access; top 151.9 mW
     - r_w1_power_breakdown.rst
   * - W2
     - sll_lane
     - RTL with a clock gate at each SRAM, benches, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane and top benches pass, BIST 2,604 cycles, top mutants 29/30 and 18/20
     - r_w2_sram_clock_gating.rst
   * - W3
     - both
     - RTL with register clock gates, benches, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 gates on 228 flops a lane, 7 on 360 in the spine; about 0.6 and 0.9 mW by C5's activity
     - r_w3_register_clock_gating.rst
   * - W4
     - sll_lane
     - C5's netlist, hold repair at 6 and 7 ps for every chain step, routed, sign-off timing
     - +35.8 (extracted)
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 992 hold buffers (C5 3,155), 22,988 cells, 54.8% final
     - r_w4_lane_hold.rst
   * - W5
     - sll_top
     - C5's top, chains reordered by clock-gate branch, routed, sign-off timing, shift simulation
     - +27.1 (extracted)
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 5,307 hold buffers (C5 6,125), 3,253 at the tree stage and 2,054 at global route; 43 chains shift
     - r_w5_top_hold.rst
   * - W6
     - sll_lane
     - C5's netlist, ``BUFx8`` leaf buffers over 20-flop clusters, routed, sign-off timing and power
     - +35.3 (extracted)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - clock power 2.415 to 1.603 mW, lane 34.90 mW; not adopted, since it widened the gated lane's skew (W7)
     - r_w6_clock_tree_power.rst
   * - W7, W8
     - both
     - integrated builds stopped at the floorplan (outlines, BIST bench)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane outline 140.616 x 100.440 um derived from the gated netlist, top floorplan MPL-0034
     - r_w10_integrated_build.rst
   * - W9
     - sll_lane
     - integrated build at 3c69bca, routed, whole sign-off run
     - +7.1 (extracted)
     - 0
     - -4.7 (FF)
     - 0
     - 0
     - 472 hold buffers, 22,592 cells, 19.06 mW; sign-off failed slack (two chain steps) and record
     - r_w10_integrated_build.rst
   * - W10
     - both
     - integrated build at 9c66292; lane routed and signed off with --record, top through global route
     - +30.0 (lane, extracted)
     - 0
     - +3.1 (lane, FF)
     - 0 (both)
     - 0 (lane)
     - lane 808 hold buffers, 22,938 cells, 19.07 mW, SIGNOFF PASS; top 2,797 hold buffers at global route (given as 1,385 at first, from the repair log)
     - r_w10_integrated_build.rst
   * - W11
     - sll_top
     - top from the tree stage at 678ebb1 on W10's lane, spine balanced to the lanes' figure less 12 ps; routed
     - +22.2 (sign-off)
     - 0
     - +12.5 (sign-off, FF)
     - 0
     - 0 (router)
     - 2,674 hold buffers, 22,533 cells, 84.42 mW; flat skew 83.1 ps and insertion 453.3 ps at SS; sign-off failed gatesim (SRAM gate checker, fixed in 16f91cf) and record
     - r_w11_top_skew_and_chains.rst
   * - W12
     - sll_top
     - top from the tree stage at eea65d2, chains dealt out by leaf, steps between leaves at 13 and 12 ps; routed, project checks
     - -8.7 (flat, SS, one endpoint: scan_out[30])
     - -8.7 (flat)
     - +10.2 (flat, FF)
     - 0
     - 0 (router)
     - 1,455 hold buffers (W11: 2,674), 21,238 cells; flat skew 84.4 ps; make check-own failed flat timing
     - r_w11_top_skew_and_chains.rst
   * - T14
     - both
     - build at ac4b8d4 with each chain ended on the leaf nearest its port; routed, project checks
     - +35.0 (flat, SS)
     - 0
     - +10.0 (flat, FF)
     - 0
     - 0 (router)
     - 881 and 1,456 hold buffers, 22,929 and 21,242 cells; flat skew 82.2 ps, insertion 454.3 ps; make check-own passed; not signed off
     - r_f1_link_repairs.rst
   * - F1
     - sll_lane
     - build at 245b948 with the link-layer repairs; stopped at global route
     - -37.9 (placed), -63.5 (global-route repair)
     - -392.7 (placed)
     - not timed
     - 0
     - n/a
     - lane missed setup on the ring's room compare through send_rrdy and the scheduler's DONE decode; the router ended in GRT-0228
     - r_f1_link_repairs.rst
   * - F2
     - both
     - build at eaac5fb with the link-layer repairs and the scheduler decode; routed, project checks, sign-off
     - +11.6 (lane and flat), +25.7 (top, sign-off)
     - 0
     - +3.4 (lane), +10.0 (top and flat, FF)
     - 0
     - 0 (router)
     - lane SIGNOFF PASS with --record and --release, 1,140 hold buffers, 19.19 mW; top 1,704 hold buffers, 85.28 mW, sign-off failed gatesim (writer assertion before reset, errors run's overrun case); make check-own passed
     - r_f1_link_repairs.rst
   * - F3
     - both
     - make signoff at 13fc2d0 with the spine's exact receive grant and the writer's room at two dwords; sign-off with --record and --release
     - +14.5 (lane), +16.0 (top), +2.6 (flat)
     - 0
     - +5.3 (lane), +9.4 (top), +6.1 (flat, FF)
     - 0
     - 0 (router)
     - lane and top SIGNOFF PASS with --record and --release; 1,096 and 1,557 hold buffers, 19.05 and 84.66 mW; make signoff failed only the top's record against release 1.1's rows; not released
     - r_f3_receive_grant.rst
   * - F4
     - both
     - lane and top built by make targets with the quiet time and the FLUSH hold of transmit frames; top finished from the timing ECO (one buffer R to SL); sign-off with --record and --release
     - +24.1 (lane), +13.8 (top), +10.2 (flat)
     - 0
     - +11.0 (lane), +10.5 (top), +10.5 (flat, FF)
     - 0
     - 0 (router)
     - lane and top SIGNOFF PASS with --record and --release; 1,064 and 1,543 hold buffers, 18.99 and 84.41 mW; make check-own passed; no make signoff invocation, not released
     - r_f4_quiet_time.rst
   * - F6
     - both
     - lane and top built by make targets with the CLOSE_SENT rules; top finished again from the timing ECO that now repairs below its margin (two buffers R to L); sign-off with --record and --release
     - +24.6 (lane), +23.9 (top), +20.7 (flat)
     - 0
     - +8.9 (lane), +10.2 (top), +8.9 (flat, FF)
     - 0
     - 0 (router)
     - lane and top SIGNOFF PASS with --record and --release; 1,162 and 1,523 hold buffers, 19.07 and 84.69 mW; make check-own passed with flat skew 99.2 ps; the first finished top missed flat setup by 6.8 ps; no make signoff invocation, not released
     - r_f6_close_sent.rst
