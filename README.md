# Burnisher-SLL

Burnisher-SLL is the SSP link layer of an enterprise SSD controller for four
22.5 Gbaud SAS-4 lanes, in ASAP7 at 1.125 GHz (888 ps), with memory BIST and
full scan. Each lane is a hardened partition, `sll_lane`: a transmit path that
writes frames into a replay buffer and sends them with CRC-32 and the SAS
scrambler, a receive path that checks frames and stores them in a ring, a
window of 32 unacknowledged frames with ACK/NAK timeouts and replay, and a
credit and connection engine. Each lane holds six 256x64 SRAMs. The
subsystem, `sll_top`, places the lane four times (R0, MX, MY, R180) around a
spine that maps the lanes onto two x2 transport ports and holds the register
file, the BIST controller and the timeout timebase.

![Routed top, run C1](runs/sll_top_final.png)

The picture is the routed top of run C1: the four lanes in R0 (lower
left), MX (upper left), MY (lower right) and R180 (upper right), each with
its three SRAM columns, around the 34.56 um spine. runs/sll_lane_final.png
shows the routed lane.

## Status

**Release 1.0 is signed off.** Run C1 is one `make signoff` from a fresh
clone of commit `55623e8` with build/ linked to an empty folder. It built
both levels from the RTL to GDS and views, and gave SIGNOFF PASS for
`sll_lane`. The shift simulations of all 8 lane and 43 top chains, the
project's own checks (`make check-own`), the BIST and scan-quiet benches on
the final netlists and `make handoff` passed in it. Its top sign-off run
failed on `levels` and `record`, because a lane sign-off run started by hand
in the same build folder emptied the lane's report while the top's run read
it (runs/r_c1_release.rst). On C1's databases, `signoff run --record` then
gave SIGNOFF PASS at both levels and wrote runs/signoff.csv, and
`signoff run --release` passed at both levels with an empty pending list.
`make signoff` was then run again on the same build, at commit `f397562`
with the corrected order of steps. It rebuilt nothing, since no stage's inputs had changed, and every
step passed, both sign-off runs with SIGNOFF PASS.

**One `make signoff` from an empty build folder passed every step.** Run
C2 is one invocation in a fresh clone of commit `94d207a`, with build/
linked to an empty folder, at 8 threads: 2 hours 22 minutes, ending with
`signoff_all: failed steps: none`, with SIGNOFF PASS for `sll_lane`
(29 checks) and `sll_top` (30 checks, the record among them), the shift
simulations, `make check-own`, the BIST and scan-quiet benches on the final
netlists and the hand-off (runs/r_c2_clean_build.rst). C2's databases are
not C1's: the clock tree stage's final mirroring gave other orientations at
both levels, so C2 is a second result of the same flow (lane setup +24.1 ps
and hold +10.7 ps; top setup +24.0 ps and hold +13.5 ps; flat insertion
441.2 ps and skew 66.4 ps). It was not run with `--record` or `--release`;
release 1.0 is C1's.

The figures below are C1's. C1's lane is run L2 byte for byte. Its top is
run T6's netlist and placement, with one more cell mirrored at the clock
tree stage and the routing that followed from it. Between `55623e8` and the
release commit only documents, runs/, the README, `make help`, the top's
case-analysis check in CI, the SRAM path timing check, the text that the
chain list's generator writes and the order of the steps in
scripts/signoff_all.sh changed. None of them is an input of a flow stage or
of sign-off.

Every figure that depends on the SRAMs is an estimate. The 24 macros are
`fakeram_256x64`, an abstract macro of the ASAP7 PDK whose Liberty view is
characterized at the typical corner only and which has no layout. The
timing of every path that starts or ends at an SRAM therefore rests on the
typical view with a 10% derate at SS and FF, in both levels' slack and in
the flat timing, and so do the insertion and skew at the 24 SRAM clock
pins. The partition utilization and outline rest on the abstract's 702 um2
for each macro, the power and static drop on 1.5 mW for each SRAM in place
of characterized data, and the March C- cycle count on the project's
behavioural model. The SRAMs are empty cells in the GDS, so DRC and LVS do
not cover them. Each of these figures must be measured again against the
real memory's views before tape-out.

## Targets and results

| target | limit | measured | run | status |
|---|---|---|---|---|
| Core clock, lane, SS 0.63 V 100 C, 5% OCV, extracted | 888 ps | setup +24.8 ps, hold +10.2 ps (FF) in every mode | C1 | met |
| Core clock, top, lanes as Liberty views | 888 ps | setup +10.5 ps, hold +14.7 ps (FF) in every mode | C1 | met |
| Core clock, flat across both levels (`make flat-timing`) | 888 ps | setup +10.5 ps at SS (func, bist), +549.9 ps (shift); hold +11.0 ps at FF | C1 | met |
| SRAM paths, flat, func (`make sram-timing`) | 888 ps | into the macros setup +189.1 ps (SS), hold +14.2 ps (FF); read data to functional registers +347.3 ps and +187.7 ps | C1 | met, estimate |
| Lane sustained rate, `bench_lane_mdps` | at least 600 M dwords/s | 600.0 | C1 | met |
| EOF to ACK or NAK at the PHY | at most 8 cycles | 6 cycles | B1 | met |
| Decoded ACK, NAK or RRDY to frame start | same cycle (6 cycles port to port) | 5 cycles port to port | B1 | met |
| March C- on all 24 macros, `bench_bist_done_cycles` | at most 2,999 cycles | 2,640 by register polls (2,604 exactly, `make bist-rtl`); one fault in each macro found at its address on the RTL and the C1 netlists | C1 | met, estimate |
| Outline, `die_area_um2` | lane 14,200 um2, top 70,260 um2 | 14,199.5 and 70,259.3 um2 | C1 | met |
| Cells per lane (estimate 22,000) | at most 44,000 planned | 21,323 synthesized, 25,215 routed | C1 | met |
| Top own cells (estimate 12,000) | at most 24,000 planned | 18,212 synthesized, 25,800 routed | C1 | met |
| Insertion delay, flat from `clk` (`make check-clock`) | 595 ps | 439.0 ps worst (SS) | C1 | met |
| Skew, flat | 100 ps | 64.3 ps worst (SS) | C1 | met |
| SLVT share | at most 28% | lane 11.7%, top 8.1%, design 11.0% of cells | C1 | met |
| Partition utilization, placed | 53% +/- 1 point | 52.8% placed (56.0% routed, not judged) | C1 | met |
| Channels between partitions | at most 10 um | 5.0 um, no rows or cells in them | C1 | met |
| Scan chains | at most 600 flops, per partition | lane 8 chains of 413 or 414; spine 10 of 476 or 477, 1 of 86; all 43 shift in simulation | C1 | met |
| Static IR drop | 3% per rail, 1.5% a level | lane 0.87%, top 0.67% (VDD) | C1 | met, estimate |
| Slew, capacitance, fanout | Liberty's limits | no pin over at any mode and corner | C1 | met |
| DRC, LVS, routing | no marker | pass at both levels, 0 router violations; the deck ran on the windows that sign-off drew | C1 | met |
| Coverage over all runs | 90% of lines and branches | top 98.8% and 97.9%, lane 98.1% and 96.9% | C1 | met |
| Mutants, top and control draws | 85% of 30, 70% of 20 | top 30/30 and 19/20, lane 29/30 and 19/20 | C1 | met |
| Power at TT, workload | none set | 151.9 mW (lanes 35.7 mW each) | C1 | estimate |
| Sign-off at both levels | SIGNOFF PASS | SIGNOFF PASS with `--record` and with `--release`, lane then top | C1 | met |

## Slack by mode and corner

Sign-off's slack at each corner, with the lanes as their Liberty views at
the top (run C1). SS is 0.63 V and 100 C, FF 0.77 V and 0 C, TT 0.7 V and
25 C; setup uncertainty is 30 ps and hold 10 ps, with 5% derates and 10% on
the SRAMs.

| level | mode | setup SS | setup TT | setup FF | hold SS | hold TT | hold FF |
|---|---|---|---|---|---|---|---|
| `sll_lane` | func | +24.8 | +173.8 | +228.0 | +30.1 | +20.5 | +10.2 |
| `sll_lane` | bist | +24.8 | +173.8 | +228.0 | +30.1 | +20.5 | +10.2 |
| `sll_lane` | shift | +8,601.5 | +8,854.4 | +8,985.6 | +30.1 | +20.5 | +10.2 |
| `sll_top` | func | +10.5 | +133.3 | +186.6 | +44.8 | +26.6 | +14.7 |
| `sll_top` | bist | +10.5 | +133.3 | +186.6 | +44.8 | +26.6 | +14.7 |
| `sll_top` | shift | +549.9 | +650.5 | +704.3 | +44.8 | +26.6 | +14.7 |

All figures are in ps. Shift runs at 100 MHz.

## Worst paths

The three worst setup endpoints of each level at SS in func mode, from
sign-off's timing reports (run C1):

| level | slack | from | to |
|---|---|---|---|
| `sll_lane` | +24.8 ps | `u_window/skip[4]` | `u_window/tail[3]` |
| `sll_lane` | +28.5 ps | `u_window/skip[4]` | `u_tx/u_scheduler.u_scrambler.mask[29]` |
| `sll_lane` | +29.4 ps | `u_window/skip[4]` | `u_tx/u_scheduler.u_scrambler.mask[21]` |
| `sll_top` | +10.5 ps | `u_spine/g_lane_fifo[2].u_egress/read_row[0]` | `u_spine/u_port_map1/u_rx_skid.out_data[44]` |
| `sll_top` | +12.1 ps | `u_spine/g_lane_fifo[2].u_egress/read_row[0]` | `u_spine/u_port_map1/u_rx_skid.out_data[4]` |
| `sll_top` | +12.3 ps | `u_spine/g_lane_fifo[2].u_egress/read_row[0]` | `u_spine/u_port_map1/u_rx_skid.out_data[25]` |

The top's worst path is the one of run T6, with 7.3 ps less slack after
C1's routing. The paths of run T4's setup miss, from `tp0_rx_ready` into
port map 0, are no longer among the worst (runs/r_t5_setup.rst).

## RTL freeze

The RTL was frozen at commit `e5f1d28` with 21,323 synthesized cells in the
lane and 18,199 in the top's own logic. At 53% utilization these give a lane
outline of 141.0 x 100.7 um and a die of 336.6 x 208.7 um, with a 34.56 um
spine and 5.0 um channels. One change followed, in the spine's register
crossing, for the failing bench check of run B2 (runs/r_b2_status_after_reset.rst).
It brought the top to 18,212 synthesized cells and left the lane and both
outlines as they were.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) with its review
table (doc/design_review.rst); both Murphi models and the Python reference
model (model/); the full-size RTL of both levels, frozen at commit
`e5f1d28` and changed once since, in the spine, for the failing bench check
of run B2; the self-checking testbench with the checks for the mutant
survivors; the BIST bench with one fault in each of the 24 macros and its
per-macro read-back on the RTL and the final netlists; the scan-quiet bench
that backs the scan-input exception; both levels built from a clean
checkout and signed off with `--record` and `--release` (C1), with the
project's own checks; the hand-off views and their guide (`make handoff`,
doc/handoff.rst, doc/integration.rst, the pin tables and the chain list).
The closure work is recorded by class: the top mesh
(runs/r_g1_top_mesh.rst), setup (r_t5_setup.rst), slew and clock gates
(r_t5_slew.rst), the scan inputs in flat timing (r_t5_scan_inputs.rst), lane
utilization and hold buffers (r_l2_lane_hold.rst), the first sign-off of
both levels (r_t6_top_signoff.rst), and the clean build and release
(r_c1_release.rst).

Open:

- Neither level repeats exactly. The clock tree stage ends with
  `optimize_mirroring`, which flips each cell once, in an order that follows
  the tool's memory layout. From the same input and thread count the
  top's stage mirrored 9,864 (T6) or 9,865 (C1) cells, and the lane's
  9,246 (L2, C1), 9,244 (C2) or 9,245 (a trial build), and the routing and
  timing followed from that. Trials on copies of the top's stage reproduced
  both of its results, and two runs without that call gave identical
  databases, for 1.8% more estimated wire. Synthesis, floorplan, placement
  and scan insertion gave the same databases in every build so far.
- The ECO stage (`make eco-lane`, `make eco-top`) was used on the routed T4
  top, where it took setup from -35.2 ps to +8.7 ps and the 71 slew misses
  to none with 0 router markers (runs/r_e1_eco.rst), and found nothing to
  repair on the R3 lane. OpenROAD's own `check_drc` finds 12 new
  corner-spacing markers on that result, and no ECO layout has been through
  sign-off's `drc`. C1 did not need the stage, and it is not part of
  `make final-lane` or `final-top`.
- Mutant survivors: in the lane draw, the frame writer's `pending` reset
  value and its in-frame guard; in the top draw, the fourth entry of the
  response queue. The in-frame guard is not reachable through the spine,
  and the response queue never holds four responses, so no top-level test
  can reach either. The `pending` reset value writes one stale word that
  no frame reads before it is written again.
- In shift mode OpenSTA turns off the rising arc of a clock gate whose
  `SE` is held at 1, so the flow's shift-mode repair does not see the flops
  behind clock gates. Sign-off times them, and their scan paths are also
  timed in func and bist on the same tree.
- The `min_clock_tree_path` and `max_clock_tree_path` arcs of the top's
  Liberty views do not describe the tree. The timer that writes them takes
  the earliest and latest register without derates, and for a register
  inside a lane it writes the lane pin's arrival without the lane's own
  tree, so at FF both arcs are lane pin arrivals (80.3 to 85.2 ps).
  doc/integration.rst gives the insertion to balance against instead.
- The flow's final report of the top loads SS and FF in one session, and
  its FF insertion (mean 229.7 ps) is 6.9 ps below that of a session with
  FF alone (236.5 ps). doc/integration.rst gives both.
- The top's tree is balanced against each lane's latest register (the
  lane view's `max_clock_tree_path`, 255.1 ps at SS) where the lane's mean
  (229.7 ps) belongs. In C1's flat clock check the lanes' registers
  average 398.8 to 400.4 ps at SS against 417.3 ps in the spine. The flat
  skew of 64.3 ps includes this.
- The clock-to-output arcs that the timer writes into a level's Liberty
  view moved by up to 8 ps at FF with what the session had computed before
  the call, in trials on the T6 database. Which is right was not settled.
  Flat timing does not read the views and passes.
- The lane's remaining 3,224 hold buffers sit mostly on chain steps within
  one clock leaf, which the global route's 20 ps hold margin calls for.

## Using the repository

You need the ASAP7 flow tools on your PATH: `yosys` (with `read_slang`),
`openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and the sign-off
command `signoff`, which is the project's sign-off and is required. Set
`FLOW_HOME` to the OpenROAD flow folder that holds `platforms/asap7` (for
example `/opt/orfs/flow`), because the flow and the simulations read the PDK
from there. `make model` also needs the Debian package `rumur`, a C compiler
and Python 3. OpenROAD stages use `THREADS` threads (8 unless you set it),
and the figures above were made at 8.

| command | what it does |
|---|---|
| `make ci` | the CI checks, and the project's test command: reference model and vectors, the bench with coverage and mutants, the four-state run, the BIST benches on the RTL, the scan-quiet bench on the RTL, the lane flow through global placement with its floorplan check, the case-analysis checks of both levels and their inverted cases, the top's synthesis, early sign-off of both levels |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis, with counts and timing at SS |
| `make place-lane`, `make place-top` | floorplan, power grid, scan flop swap and placement |
| `make scan-lane`, `make scan-top` | chains stitched by location; `make scan-sim-lane` and `scan-sim-top` shift through every chain of the stage in `SCAN_STAGE` (default `3_2_scan`; `SCAN_STAGE=6_final` for the final chains, which the clock tree step reorders) |
| `make final-lane`, `make gds-lane`, `make views-lane` | clock tree with the chains reordered by clock leaf, routing, fill, GDS and the lane's LEF and Liberty views |
| `make final-top`, `make gds-top`, `make views-top` | the same for the top, on the lane's views |
| `make eco-lane`, `make eco-top` | timing and slew ECO on the routed database: sizing, then buffers, legalization of the changed cells, incremental routing, extraction; fails on any router marker or open |
| `make bist-rtl`, `make bist-gates`, `make bist-latency` | March C- with one fault in each of the 24 macros and clean passes, read back per macro through the register port, on the RTL and on the final netlists; the SRAM read latency with the collar |
| `make scan-quiet`, `make scan-quiet-gates` | two tops in lockstep, scan inputs random in one, every output compared (RTL, final netlists) |
| `make check-own` | the project's own checks on the final databases: flat insertion and skew, flat timing, and the utilization, channel, Vt, layer and scan targets (doc/checks.rst) |
| `make check-clock`, `make flat-timing`, `make check-targets` | the three parts of `make check-own`, each alone, at any `STAGE` |
| `make check-own-bad`, `make sram-timing-bad` | the checks on bad inputs from tests/cases, which must fail |
| `make sram-timing` | worst setup and hold of the SRAM paths in the flat design, func and bist, SS and FF |
| `make check-floorplan-lane`, `make check-floorplan-top` | utilization, aspect, macros, keep-outs, pin sides, layers and scan flops of the placed level |
| `make check-case`, `make check-case-top` | the test-mux case analysis of the synthesized lane and the case values at the lanes' pins in the top; `check-case-inverted` and `check-case-top-inverted` must fail |
| `make check-sdc-lane`, `make check-sdc-top` | the constraints of every mode on the synthesized netlist: no unmatched name, no unconstrained endpoint |
| `make pin-tables` | the pin order of both levels (doc/pins_sll_lane.rst, doc/pins_sll_top.rst) from the final databases |
| `make scan-chains-doc SCAN_STAGE=6_final` | doc/scan_chains.rst from the final databases |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the guides in build/handoff/ (doc/handoff.rst) |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at each level (PASS required), the shift simulations, the project's own checks, the BIST and scan-quiet benches on the final netlists and the hand-off |
| `make xcheck` | four-state Icarus run of the top: no control output unknown after reset |

Make `build/` a link to a folder outside the checkout before you start.
Every result is rebuilt from the committed files, and a stage is redone when
the content of its inputs changes.

doc/handoff.rst is the user guide to the hand-off views, with the budgets of
both levels and the pin tables. The scan chain list is doc/scan_chains.rst,
the BIST register map and procedure are in doc/interface.rst, and
doc/integration.rst has the notes for chip integration. doc/plan.rst derives
the sizes, margins and the power mesh, and doc/checks.rst describes the
project's own checks. runs/index.rst lists the runs, with a record of each.
