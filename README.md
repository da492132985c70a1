# Burnisher-SLL

Burnisher-SLL is the SSP link layer of an enterprise SSD controller for four
22.5 Gbaud SAS-4 lanes, in ASAP7 at 1.125 GHz (888 ps), with memory BIST and
full scan. Each lane is a hardened partition, `sll_lane`, with a transmit path
that writes frames into a replay buffer and sends them with CRC-32 and the SAS
scrambler, a receive path that checks and stores frames, a window of 32
unacknowledged frames with ACK/NAK timeouts and replay, and a credit and
connection engine. Each lane holds six 256x64 SRAMs. The subsystem, `sll_top`,
places the lane four times (R0, MX, MY, R180) around a spine that maps the
lanes onto two x2 transport ports and holds the register file, the BIST
controller and the timeout timebase.

![Placed lane partition](runs/sll_lane_place.png)

The picture is the placed lane from run P1 (runs/index.rst): the replay
columns face each other across the transmit channel, and the receive column
faces the spine edge on the right.

## Targets and results

Status: **not signed off.** Neither level has been routed yet, so no sign-off
run exists. Figures below name the run that made them; runs are described in
runs/index.rst. SRAM-based figures rest on the typical-only abstract model
of `fakeram_256x64` and are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps | lane WNS -21 ps after placement | P1 | open |
| Cells per lane (estimate 22,000) | at most 44,000 | see runs/index.rst | S2 | open |
| Top own cells (estimate 12,000) | at most 24,000 | see runs/index.rst | S2 | open |
| Lane sustained rate, `bench_lane_mdps` | at least 600 M dwords/s | see runs/index.rst | B1 | open |
| EOF to ACK or NAK at the PHY | at most 8 cycles | bench run `latency` | B1 | open |
| March C- on all 24 macros | under 3,000 cycles | bench run `bist` | B1 | open |
| Scan chains | at most 600 flops | lane 8 chains of 317 and 318 | P1 | lane met, top open |
| Insertion delay, skew | 595 ps, 100 ps | not measured (no clock tree yet) | | open |
| SLVT share | at most 28% | lane 18.4%, top 20.3% after synthesis | S2 | open |
| Partition utilization | 53% | lane 51.5% netlist over core | P1 | open |
| Static IR drop | 1.5% lane, 1.5% top | not measured | | open |
| Sign-off at both levels | SIGNOFF PASS | not run | | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), both Murphi models and the reference model
(model/), the full-size RTL of both levels, and the lane placed on its
designed floorplan.

Open: the items in signoff/pending, the clock trees, routing, GDS and the
hand-off views, and sign-off at both levels.

## Using the repository

You need the tools of the ASAP7 flow on your PATH: `yosys` (with
`read_slang`), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and the
sign-off command `signoff`, which is the project's sign-off and is required.
`make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the CI checks: reference model, bench, mutants, four-state run, lane flow to placement with its checks, early sign-off of both levels (this is the test command) |
| `make model` | both Murphi models |
| `make synth-lane`, `make synth-top` | synthesis |
| `make place-lane`, `make place-top` | floorplan, power grid, scan flop swap and placement |
| `make scan-lane` | chains stitched by location, with `make scan-sim-lane` for the shift simulation |
| `make xcheck` | four-state Icarus run of the top after reset |

Make `build/` a link to a folder outside the checkout before you start; every
result is rebuilt from the committed files.
