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

![Routed lane partition](runs/sll_lane_final.png)

The picture is the routed lane of run R1: the two replay columns face each
other across the transmit channel, and the receive column faces the spine
edge on the right. runs/sll_lane_place.png shows the placed lane of run P1.

## Targets and results

Status: **the lane is signed off, the top is not.** After the better
timeout tests, a whole run of `signoff run signoff/sll_lane.toml` on the
routed lane (run R2) gave SIGNOFF PASS with 28 checks passed: setup +21.8 ps,
hold +5.7 ps, insertion 255 ps, skew 45 ps, IR drop 0.86%. The top is placed with its clock tree built but not yet routed, so no
top sign-off run exists. SRAM-based figures rest on the typical-only abstract model of
`fakeram_256x64` and are estimates. The runs are described in runs/index.rst;
figures come from commit `e5f1d28` (RTL freeze) and its flow.

| target | limit | measured | run | status |
|---|---|---|---|---|
| Core clock, lane, SS 0.63 V 100 C, 5% OCV, extracted | 888 ps | setup +21.8 ps, hold +5.7 ps (FF) in every mode | R1 | met (lane) |
| Core clock, top | 888 ps | setup and hold met after the clock tree, before routing | T1 | open |
| Lane sustained rate, `bench_lane_mdps` | at least 600 M dwords/s | 600.0 | B1 | met |
| EOF to ACK or NAK at the PHY | at most 8 cycles | 6 cycles | B1 | met |
| Decoded ACK, NAK or RRDY to frame start | same cycle (6 cycles port to port) | 5 cycles port to port | B1 | met |
| March C- on all 24 macros | under 3,000 cycles | 2,640 cycles, results read back per macro | B1 | met |
| Cells per lane (estimate 22,000) | at most 44,000 planned | 21,323 synthesized, 26,054 placed | R1 | met |
| Top own cells (estimate 12,000) | at most 24,000 planned | 18,199 synthesized | S2 | met |
| Insertion delay, lane alone (SS) | 400 ps planned | 255 ps mean, skew 45 ps | R1 | met (lane) |
| Insertion delay and skew, flat | 595 ps, 100 ps | 520 ps worst, spine skew 165 ps before routing | T1 | open |
| SLVT share | at most 28% | lane 11.2% of cells after routing | R1 | met (lane) |
| Partition utilization | 53% | 52.6% after placement, 56.2% routed | P2, R1 | met |
| Channels between partitions | at most 10 um | 5.0 um | T1 | met |
| Scan chains | at most 600 flops, per partition | lane 8 chains of 413 or 414; spine 10 of 475 or 476, 1 of 86 | T1 | met |
| Static IR drop, lane | 1.5% | 0.86% VDD, 0.44% VSS | R1 | met (lane) |
| DRC, LVS, antennas, routing, lane | no marker | 0 router violations, DRC and LVS pass | R1 | met (lane) |
| Mutants, top and lane draws | 85% of 30, 70% of 20 | top 27/30 and 17/20, lane 26/30 and 15/20 | M1 | met |
| Sign-off at both levels | SIGNOFF PASS | lane: SIGNOFF PASS, 28 checks; top: not run | R2 | lane met, top open |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) with its review
table (doc/design_review.rst); both Murphi models and the Python reference
model (model/); the full-size RTL of both levels, frozen at commit
`e5f1d28`; the self-checking testbench of twelve runs, which passes with 97.7%
line and 96.6% branch coverage; the lane routed to GDS with its views; the
top placed with its scan chains stitched and its clock tree built.

Open, each with its figure in signoff/pending:

- Mutant survivors that no test catches yet: in the lane draw, a window
  link bit, a bit of the CREDIT_BLOCKED counter, the kind bit of a queued
  second response, the frame writer's in-frame guard and one connection
  state compare; in the top draw, a window entry's reset length, a decoded
  CLOSE reset value, a TIMEOUTS counter bit of lane 3, a timer saturation
  compare, a receive-space condition and a response-queue bit. The bars
  pass, and these are listed as weaknesses of the bench.
- The reference model (model/sll_ref.py) still models receive credit as
  three fixed slots. Its CRC, scrambler, framing and primitive vectors, which
  the bench checks, are current.
- The top: routing, GDS, its whole sign-off run, flat timing across both
  levels and the flat insertion and skew check. After the clock tree the
  spine's own flops spread from 355 to 520 ps against 400 ps in the lanes,
  a skew of 165 ps against the 100 ps limit, so the top's tree needs
  balancing to the lanes' latency.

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
