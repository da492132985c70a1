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

![Routed top, run T4](runs/sll_top_final.png)

The picture is the routed top of run T4: the four lanes in R0 (lower
left), MX (upper left), MY (lower right) and R180 (upper right), each with
its three SRAM columns, around the 34.56 um spine. The spine's logic stays
between the lanes, and only the PHY port buffers stand in the strips at the
die's side edges. runs/sll_lane_final.png shows the routed lane of run R1,
and runs/sll_lane_place.png the placed lane of run P1.

## Targets and results

Status: **the lane is signed off, the top is not.** A whole run of
`signoff run signoff/sll_lane.toml` (run R3, with the current bench) gave
SIGNOFF PASS. A whole run of `signoff run signoff/sll_top.toml` on the
routed top (run T4) passed every check but slack, electrical and ir, whose
misses are listed in signoff/pending, so the run ends SIGNOFF OPEN. The
top's figures come from commit `96b0517` and its flow, built from the RTL
of commit `c58d40f`. The lane's layout is the one built from the frozen RTL
(`e5f1d28`), rebuilt with the current scripts to the same netlist and
parasitics. SRAM-based figures rest on the typical-only abstract model of
`fakeram_256x64` and are estimates. The runs are described in runs/index.rst.

| target | limit | measured | run | status |
|---|---|---|---|---|
| Core clock, lane, SS 0.63 V 100 C, 5% OCV, extracted | 888 ps | setup +21.8 ps, hold +5.7 ps (FF) in every mode | R1, R3 | met |
| Core clock, top, lanes as Liberty views | 888 ps | setup -33.2 ps at SS in func and bist (38 endpoints), hold +15.3 ps | T4 | open |
| Core clock, flat across both levels (make flat-timing) | 888 ps | setup -19.5 ps at SS in func and bist, hold +5.7 ps at FF | T4 | open |
| Lane sustained rate, `bench_lane_mdps` | at least 600 M dwords/s | 600.0 | B1, T4 | met |
| EOF to ACK or NAK at the PHY | at most 8 cycles | 6 cycles | B1 | met |
| Decoded ACK, NAK or RRDY to frame start | same cycle (6 cycles port to port) | 5 cycles port to port | B1 | met |
| March C- on all 24 macros | under 3,000 cycles | 2,640 cycles, results read back per macro | B1, T4 | met |
| Cells per lane (estimate 22,000) | at most 44,000 planned | 21,323 synthesized, 26,054 routed | R1 | met |
| Top own cells (estimate 12,000) | at most 24,000 planned | 18,212 synthesized, 26,350 routed | T4 | met |
| Insertion delay, flat from `clk` (make check-clock) | 595 ps | 440.6 ps worst (bist, SS), 274.4 ps at FF | T4 | met |
| Skew, flat | 100 ps | 64.6 ps worst (SS) | T4 | met |
| SLVT share | at most 28% | lane 11.2%, top 7.8%, design 10.5% of cells | T4 | met |
| Partition utilization | 53% | 52.6% placed, 56.2% routed (the check allows 50 to 56%) | P2, T4 | open |
| Channels between partitions | at most 10 um | 5.0 um, no rows or cells in them | T4 | met |
| Scan chains | at most 600 flops, per partition | lane 8 chains of 413 or 414; spine 10 of 475 to 477, 1 of 86; all 43 shift in simulation | T4 | met |
| Static IR drop | 3% per rail, 1.5% a level | lane 0.86%; top to lane cells 2.53% VDD, 2.48% VSS | R1, T4 | open (top) |
| Slew, top | Liberty's 320 ps | 68 to 78 pins up to 396 ps, all on one reset net | T4 | open |
| DRC, LVS, routing | no marker | pass at both levels, 0 router violations; the deck ran on the windows that signoff drew, 36 of 165 in the lane and 150 of 748 at the top | R3, T4 | met |
| Coverage over all runs | 90% of lines and branches | top 98.8% and 97.9%, lane 98.1% and 96.9% | R3, T4 | met |
| Mutants, top and lane draws | 85% of 30, 70% of 20 | top 30/30 and 19/20, lane 29/30 and 19/20 | R3, T4 | met |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS; top SIGNOFF OPEN (slack, electrical, ir) | R3, T4 | lane met, top open |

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
model (model/), whose receive credit now follows the ring; the full-size
RTL of both levels, frozen at commit `e5f1d28` and changed once since, in
the spine, for the failing bench check of run B2; the self-checking
testbench of twelve runs with the new checks for the mutant survivors; the
lane routed to GDS and signed off; the top routed to GDS with its whole
sign-off run; the scan shift simulation of all 43 chains on the final
netlists; the flat clock check; the chain list (doc/scan_chains.rst); the
hand-off views of both levels from T4 (`make handoff`).

Open, with the signoff rows in signoff/pending:

- Top setup at SS: -33.2 ps with the lanes as views and -19.5 ps flat, on
  paths from `tp0_rx_ready` through three hold buffers and a buffer that
  drives 102 loads in port map 0. Global routing's estimate had them met.
- Top slew: one spine reset net of 94 loads on one BUFx10 reaches 373 ps at
  SS and 396 ps at FF against 320 ps.
- Top IR drop: 2.53% from the top's M9 pins to cells inside the lanes, of
  which the lane's own grid takes 0.86%, against a top share of 1.5%.
- An ECO on the routed top, tried for the first two, broke the routing and
  was dropped (run T4). These three need a new top run with repair on
  extracted or more pessimistic wires and a finer M7 to M9 mesh.
- Flat timing also shows `scan_in[12]` to a lane's scan input at -13.9 ps
  in func mode, where scan_en is 0 and the path carries nothing. In shift
  mode the same path has 9.1 ns to spare. No exception is written for it.
- Lane utilization after routing is 56.2%, over the check's 50 to 56%
  window around the 53% target. The outline was sized for 53% at
  placement (52.6%), and the tree, scan and repair added 3.6 points.
- Mutant survivors: in the lane draw, the frame writer's `pending` reset
  value and its in-frame guard; in the top draw, the fourth entry of the
  response queue. The in-frame guard is not reachable through the spine,
  and the response queue never holds four responses, so no top-level test
  can reach either. The `pending` reset value writes one stale word that
  no frame reads before it is written again.
- The flow does not forbid repair from cloning clock gates. Run T2 had six
  clones with an open clock pin; T3 and T4 have none, and the flat clock
  check fails on any flop that no clock reaches.

## Using the repository

You need the ASAP7 flow tools on your PATH: `yosys` (with `read_slang`),
`openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and the sign-off
command `signoff`, which is the project's sign-off and is required. `make
model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the CI checks, and the project's test command: reference model and vectors, the bench with coverage and mutants, the four-state run, the lane flow through global placement with its floorplan check, the case-analysis check and its inverted case, early sign-off of both levels |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make synth-lane`, `make synth-top` | synthesis, with counts and timing at SS |
| `make place-lane`, `make place-top` | floorplan, power grid, scan flop swap and placement |
| `make scan-lane`, `make scan-top` | chains stitched by location; `make scan-sim-lane` and `scan-sim-top` shift through every chain |
| `make final-lane`, `make gds-lane`, `make views-lane` | clock tree, routing, fill, GDS and the lane's LEF and Liberty views |
| `make final-top`, `make gds-top`, `make views-top` | the same for the top, on the lane's views |
| `make check-own` | the project's own checks on the final databases: flat insertion and skew, flat timing, and the floorplan, Vt, layer and scan targets (doc/checks.rst) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff/ |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at each level, the shift simulations and the project's own checks |
| `make xcheck` | four-state Icarus run of the top: no control output unknown after reset |

Make `build/` a link to a folder outside the checkout before you start.
Every result is rebuilt from the committed files, and a stage is redone when
the content of its inputs changes.

The scan chain list is doc/scan_chains.rst, the BIST register map and the
procedure are in doc/interface.rst, the budgets and the pin order are in
doc/plan.rst, and doc/integration.rst has the notes for chip integration.
doc/checks.rst describes the project's own checks.
