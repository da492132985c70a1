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

![Routed top, run C5](runs/sll_top_final.png)

The picture is the routed top of run C5: the four lanes in R0 (lower
left), MX (upper left), MY (lower right) and R180 (upper right), each with
its three SRAM columns, around the 34.56 um spine. runs/sll_lane_final.png
shows the routed lane.

## Status

**Release 1.1 is the last signed-off release, on run C5**, at commit
`7bf27f8` (the README's last edit of it is `95e67ba`). The tables under
Targets and results, Slack by mode and corner and Worst paths give C5's
figures and describe release 1.1. To build release 1.1, check out `95e67ba`
in a new clone, link build/ to an empty folder and run `make signoff` (about
4 h 20 min at 8 threads). Run C5 repeated run C4 exactly, and the records of
both are in runs/r_c4_repeatable_flow.rst.

**Main holds two sets of RTL changes since release 1.1, signed off at
both levels and not yet released.** The first is the power and area
recovery, listed in the table below with the runs W10 to W12 that built
it. The second is the link-layer repairs, listed under Link-layer
repairs. Their layout is run F6 (runs/r_f6_close_sent.rst), built at 8
threads into an empty build folder by `make final-lane gds-lane
views-lane` and `make final-top gds-top views-top` on the RTL of
`c00446f`. The first finished top met setup at sign-off by only +6.8 ps on
lane 3's chain end to `scan_out[30]`, which missed by 6.8 ps in flat
timing. The timing ECO stage of `make final-top` now also repairs a mode
whose setup lies below its 20 ps margin (`10fc987`). It resized two
buffers on the scan-output paths from the R to the L flavor, and the top
was finished again from its database. Both levels gave SIGNOFF PASS with
`--record`, lane first: the lane with setup +24.6 ps at SS, hold +8.9 ps
at FF, 19.07 mW at TT and 1,162 hold buffers; the top with setup
+23.9 ps, hold +10.2 ps, 84.69 mW and 1,523 hold buffers. Each
level then gave SIGNOFF PASS with `--release`, the lane with 29 checks and
the top with 30, the record among them. runs/signoff.csv
holds the rows of both levels since commit `b1056fc`, and the README's F6
figures come from those runs and from F6's `make check-own`, which passed
every check (flat setup +20.7 ps, flat hold +8.9 ps, skew 99.2 ps,
insertion 478.4 ps). F6 has not been through one `make signoff`
invocation from a clean clone. A clean `make signoff` of `c00446f` was
started beside F6 and stopped during its top, once the top's flat miss
showed that the flow had to change. Its lane had come out identical to
F6's (same final netlist and DEF). The pictures of F6 are runs/sll_lane_f6.png and
runs/sll_top_f6.png, and those of F4, the layout before the CLOSE_SENT
rules, are runs/sll_lane_f4.png and runs/sll_top_f4.png.

| change | commits | record |
|---|---|---|
| each SRAM clocked through a clock gate of its own, open in its access cycles and in the cycle after a BIST read | `1401105`, `3c69bca` | runs/r_w2_sram_clock_gating.rst |
| 6 clock gates on 228 quiet flops in each lane and 7 on 360 in the spine | `e431c77` | runs/r_w3_register_clock_gating.rst |
| hold repair in classes: chain steps within one clock leaf at 6 and 7 ps, every other endpoint at 15 and 20 ps, from the measured estimate error | `8b85a8c`, `9c66292` | runs/r_w4_lane_hold.rst, doc/plan.rst (Repair margins) |
| scan chains reordered by clock-gate branch, latest branch first | `8b85a8c` | runs/r_w5_top_hold.rst |
| lane outline and spine width fixed at their RTL-freeze values | `4ae6fb3` | runs/r_w10_integrated_build.rst |
| the top's spine balanced to the lanes' clock figure less 12 ps, for the flat skew | `678ebb1`, `7e51826` | runs/r_w11_top_skew_and_chains.rst, doc/plan.rst (Clock) |
| the spine's ten `clk` chains dealt out again by clock leaf at the tree stage, and the top's chain steps between leaves repaired at 13 and 12 ps | `eea65d2` | runs/r_w11_top_skew_and_chains.rst, doc/plan.rst (Repair margins, Scan) |
| the SRAM gate checker (simulation only) waits for a clock edge with reset asserted | `16f91cf` | runs/r_w11_top_skew_and_chains.rst, review row L10 |
| each scan chain ends on the clock leaf nearest its scan port | `56c4799` | runs/r_f1_link_repairs.rst (T14) |

The power breakdown that decided these fixes is runs/r_w1_power_breakdown.rst
(`make power-breakdown`). Leaf buffers of `BUFx8` for the clock tree's own
power were tried and not adopted, because they widened the gated lane's skew
(runs/r_w6_clock_tree_power.rst and r_w10_integrated_build.rst).

Runs W10 to W12 and T14 built these changes at 8 threads, each from a fresh
clone in a build folder of its own:

- W10 (commit `9c66292`): the lane gave SIGNOFF PASS with `--record`, which
  renewed the lane's rows of runs/signoff.csv, and then with `--release`.
  Its top was stopped after global route, where the flat clock check of its
  tree stage read 117.6 ps of skew at SS against the limit of 100 ps.
- W11 (commit `678ebb1`): the top with the spine balanced to the lanes'
  figure less 12 ps, routed, flat skew 83.1 ps at SS. Its sign-off failed
  `gatesim`, on the SRAM gate checker fixed in `16f91cf`, and `record`.
- W12 (commit `eea65d2`): the top with its chains dealt out by leaf, 1,455
  hold buffers. Flat timing failed by 8.7 ps at SS on the path from lane 3's
  chain 6 to the top's `scan_out[30]`, whose chain ended 182.7 um from its
  port.
- T14 (commit `ac4b8d4`): both levels with the chain-end fix. `make
  check-own` passed every check: flat setup +35.0 ps, flat hold +10.0 ps,
  flat skew 82.2 ps, insertion 454.3 ps, with 881 hold buffers in the lane
  and 1,456 in the top. T14 was not signed off, because the link-layer
  repairs change both levels' RTL.
- F2 (commit `eaac5fb`): both levels with six of the link-layer repairs.
  The lane gave SIGNOFF PASS. The top's sign-off failed `gatesim`, on an
  assertion that fired before reset and on the released errors run's
  overrun case, which the spine's receive grant in F3 repairs.
- F3 (commit `13fc2d0`): one `make signoff` from a clean clone, and both
  levels signed off with `--record` and `--release`: the lane with setup
  +14.5 ps and 1,096 hold buffers, the top with setup +16.0 ps and 1,557
  hold buffers, flat setup +2.6 ps. It lacked the last two link-layer
  repairs (runs/r_f3_receive_grant.rst).
- F4 (lane `1db5103`, top `924febd`, flow `e7383dd`): both levels with
  the quiet time and the FLUSH hold of transmit frames, signed off with
  `--record` and `--release`: the lane with setup +24.1 ps and 1,064 hold
  buffers, the top with setup +13.8 ps and 1,543 hold buffers, flat setup
  +10.2 ps. It lacked the CLOSE_SENT rules (runs/r_f4_quiet_time.rst).
- F6 (RTL `c00446f`, flow `10fc987`): the layout of main (above).

Run records: runs/r_w10_integrated_build.rst,
runs/r_w11_top_skew_and_chains.rst, runs/r_f1_link_repairs.rst,
runs/r_f3_receive_grant.rst, runs/r_f4_quiet_time.rst and
runs/r_f6_close_sent.rst.

### Link-layer repairs

Verification against the interface found seven defects of the link layer
in `ac4b8d4`, an eighth in the FLUSH repair of `32a9fcf`, and a last case
of the first, closes on timeouts shorter than the link delay, in
`1db5103`. All are repaired on main, each with a run of its own in the defect bench
(tb/defects, `make defects`), which fails on the RTL before its repair and
passes now.

| defect | repair | defect run | before the repair | now |
|---|---|---|---|---|
| FLUSH cut a received frame that the transport had begun | the port map holds a FLUSH, and the lane's enable, until the open frame's last beat is taken | `flush_open_frame` | frame 0 stays open with 64 dwords taken, and the next frame cuts it (`ac4b8d4`) | passes |
| a lane took less than a dword a cycle from the transport | the spine's ingress FIFO holds 7 beats, from its five-cycle credit loop, and the lane's transmit writer offers room with two dwords queued | `tx_rate` | two maximum frames in 697 cycles (`ac4b8d4`) | the rate passes (two frames in 521 to 527 cycles, three in 791), and the run fails after it, see below |
| RRDY after the lane's own CREDIT_BLOCKED | no RRDY once CREDIT_BLOCKED is sent in the connection | `rrdy_after_blocked` | RRDY 34 cycles after CREDIT_BLOCKED (`ac4b8d4`) | passes |
| the credit timer ran on across an RRDY spent at once | the timer stops at every RRDY taken | `credit_timer_restart` | DONE_CREDIT_TIMEOUT with an RRDY every 600 cycles (`ac4b8d4`) | passes |
| a frame whose SOF an abort dropped went out after a disable or DONE | a frame counts as sent once its SOF is in the PHY register | `abort_lost_sof` | frame sent after ENABLE was cleared (`ac4b8d4`) | passes |
| an ACK taken in its frame's expiry cycle, and still a timeout | the response is taken and no timeout follows | `ack_at_timeout` | DONE_ACK_NAK_TIMEOUT after the ACK (`ac4b8d4`) | passes |
| frames lost, and connections opening for ever, when one end reopens soon after opening | the lane stays CLOSED and sends ALIGN for a quiet time of 848 cycles after a reset, a fall of `link_up`, BIST or a disable in OPENING, and the interface bounds the link delay at 400 cycles each way | `reopen_soon`, `reopen_repeated` | 14 of 15 and 18 of 20 cases fail, frames lost and connections pairing off (`32a9fcf`) | passes, 0 of 15 and 0 of 20 |
| frames lost, and connections reopening for ever, after a lane closed on timeouts shorter than the link delay | an OPEN received in CLOSE_SENT opens the next connection only after a valid dword other than OPEN has arrived in the connection, and a CLOSE_SENT timeout in a connection that has received nothing but OPEN starts the quiet time | `timeout_reopen` | 7 of 12 cases fail, with frames lost, responses taken in the next connection and 55 to 655 open bursts in a stretch with no traffic (`b493c1e`) | passes, 0 of 12 |
| transmit frames given while a FLUSH waited for a received frame were dropped | the take decision at `sof` reads ENABLE, and the frames taken meanwhile wait in the spine's ingress FIFO, which the flush clears when it is taken, until the flush lands | `flush_wait_enable` | DROPPED_BEATS 0 to 144 while the flush waits, and no frame at the far end (`32a9fcf`) | passes |

CI runs every defect run except `tx_rate`, which fails on its far end,
the released bench's link model. Its four rate measurements pass. In each
case the far end closes every connection as soon as it opens, about every
9 cycles, to start a connection without credit, and in CLOSE_SENT it takes
any OPEN as the CLOSE and the next OPEN, where the interface's connection
rules take an OPEN there only after a valid dword other than OPEN. After
the fourth case, when the far end is set to grant credit again, it opens a
connection on an OPEN of lane 0's burst for the connection that it was
closing, the two ends' connections pair off by one, and the far end reports
a frame that lane 0 started without credit, then a CLOSE inside that frame.
With that one rule of the far end changed in a scratch copy of the bench,
the run passes on main's RTL (`c00446f`). The released bench is locked, so
the run stays in as a listed miss (open list).

The defect runs are not an extra bench of the top's
sign-off, because `abort_lost_sof` and `ack_at_timeout` time their cases
from signals inside the lanes, which the mutant builds do not keep, so they
count neither for coverage nor for mutants.

`reopen_repeated` joins lanes 0 and 2 PHY to PHY through a delay line. It
runs the reported case of four drops on a link of 113 cycles, drops of
either link on links of 110 to 150 cycles and of 400 cycles, block resets
at the bound, disables in OPENING, and three drops of a link a few cycles
into its OPEN fill at the bound, where the far end's burst comes back two
link delays later. With a quiet time of 780 cycles those three cases fail
and the others pass; with the quiet time restarted only by a drop, the
disable cases fail. The link model checks the same rule, with a reset, a
link loss or a disable in OPENING of either lane at any time, on a channel
that holds a whole OPEN fill and open burst (model/README.rst, A quiet
time).

The spine's receive FIFO changed with the repairs too. Its ready to the
lane rose only with six of its eight entries free, so a transport that took
one beat (two dwords) in a pulse left its lane stopped, and a lane whose
transport took two beats every 200 cycles beside its partner lane moved
nothing into the spine for about 400 cycles and sent CREDIT_BLOCKED by the
Credit rules. The released errors run's overrun case then found no credit
for its replay, and failed on F2's top netlist from every start. The FIFO
now grants the lane one dword for each entry that no ready of the last
three cycles has claimed (`sll_lane_egress`), which is exact because the
lane sends a dword only in the second cycle after a high `rxf_ready`. An
assertion checks that no dword arrives without an entry. With the grant
one cycle short it fires in `flush_open_frame` and `rrdy_after_blocked`.

### Main against release 1.1

| figure | limit or target | release 1.1 (C5) | F4 | F6 |
|---|---|---|---|---|
| lane power at TT, workload | at most 26 mW | 35.72 mW | 18.99 mW | 19.07 mW |
| top power at TT, workload | at most 115 mW | 151.9 mW | 84.41 mW | 84.69 mW |
| lane hold buffers | at most 1,200 | 3,155 | 1,064 | 1,162 |
| top hold buffers (own logic) | at most 1,500 | 6,125 | 1,543 (over) | 1,523 (over) |
| lane cells, final | | 25,156 | 22,579 | 22,727 |
| lane cell area, final | | 3,369.0 um2 | 3,200.6 um2 | 3,215.2 um2 |
| top own cells, final | | 25,785 | 22,240 | 22,247 |
| top cell area, final | | 3,692.9 um2 | 3,583.7 um2 | 3,584.5 um2 |
| lane placed utilization | 53% +/- 1 point | 52.8% | 52.5% | 52.6% |
| lane setup and hold slack, sign-off | 0 or more | +25.7 ps, +13.7 ps | +24.1 ps, +11.0 ps | +24.6 ps, +8.9 ps |
| top setup and hold slack, sign-off | 0 or more | +34.6 ps, +15.3 ps | +13.8 ps, +10.5 ps | +23.9 ps, +10.2 ps |
| flat insertion and skew at SS, extracted | 595 ps and 100 ps | 443.2 ps, 68.4 ps | 449.5 ps, 85.9 ps | 478.4 ps, 99.2 ps |
| flat setup and hold slack | 0 or more | +25.7 ps, +14.0 ps | +10.2 ps, +10.5 ps | +20.7 ps, +8.9 ps |
| sign-off | SIGNOFF PASS | both levels, `--record` and `--release` | both levels, `--record` and `--release`, not released | both levels, `--record` and `--release`, not released |

The figures of W10 to W12 and F3 are in their run records and in
runs/index.rst.

Hold buffers are counted in the database as the instances whose last name
is `hold` with a number, the buffers that hold repair inserts, as `make
power-breakdown` counts them. The top's 6,125 excludes the 45 registers
of the register crossing whose names start with `hold_`. F6's top holds
1,523 and F4's 1,543, over the 1,500 of the power and area work, with 268
more ingress FIFO flops in the spine than W12 (1,455). The hold buffer and
cell counts of F4 and F6 come from `make power-breakdown` on the reports of
their `--record` runs, and the other figures from sign-off's `--record`
runs and `make check-own`. The top's cell area
of C5 is sign-off's recorded figure.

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
| Core clock, lane, SS 0.63 V 100 C, 5% OCV, extracted | 888 ps | setup +25.7 ps, hold +13.7 ps (FF) in every mode | C5 | met |
| Core clock, top, lanes as Liberty views | 888 ps | setup +34.6 ps, hold +15.3 ps (FF) in every mode | C5 | met |
| Core clock, flat across both levels (`make flat-timing`) | 888 ps | setup +25.7 ps at SS (func, bist), +556.8 ps (shift); hold +14.0 ps at FF | C5 | met |
| SRAM paths, flat, func (`make sram-timing`) | 888 ps | into the macros setup +203.7 ps (SS), hold +14.8 ps (FF); read data to functional registers +350.4 ps and +192.7 ps | C5 | met, estimate |
| Lane sustained rate, `bench_lane_mdps` | at least 600 M dwords/s | 600.0 | C5 | met |
| EOF to ACK or NAK at the PHY | at most 8 cycles | 6 cycles | B1 | met |
| Decoded ACK, NAK or RRDY to frame start | same cycle (6 cycles port to port) | 5 cycles port to port | B1 | met |
| March C- on all 24 macros, `bench_bist_done_cycles` | at most 2,999 cycles | 2,640 by register polls (2,604 exactly, `make bist-rtl`); one fault in each macro found at its address on the RTL and the C5 netlists | C5 | met, estimate |
| Outline, `die_area_um2` | lane 14,200 um2, top 70,260 um2 | 14,199.5 and 70,259.3 um2 | C5 | met |
| Cells per lane (estimate 22,000) | at most 44,000 planned | 21,323 synthesized, 25,156 routed | C5 | met |
| Top own cells (estimate 12,000) | at most 24,000 planned | 18,212 synthesized, 25,785 routed | C5 | met |
| Insertion delay, flat from `clk` (`make check-clock`) | 595 ps | 443.2 ps worst (SS) | C5 | met |
| Skew, flat | 100 ps | 68.4 ps worst (SS) | C5 | met |
| SLVT share | at most 28% | lane 11.7%, top 8.3%, design 11.0% of cells | C5 | met |
| Partition utilization, placed | 53% +/- 1 point | 52.8% placed (55.9% routed, not judged) | C5 | met |
| Channels between partitions | at most 10 um | 5.0 um, no rows or cells in them | C5 | met |
| Scan chains | at most 600 flops, per partition | lane 8 chains of 413 or 414; spine 10 of 476 or 477, 1 of 86; all 43 shift in simulation | C5 | met |
| Static IR drop | 3% per rail, 1.5% a level | lane 0.86%, top 0.67% (VDD) | C5 | met, estimate |
| Slew, capacitance, fanout | Liberty's limits | no pin over at any mode and corner | C5 | met |
| DRC, LVS, routing | no marker | pass at both levels, 0 router violations; the deck ran on the windows that sign-off drew | C5 | met |
| Coverage over all runs | 90% of lines and branches | top 98.8% and 97.9%, lane 98.1% and 96.9% | C5 | met |
| Mutants, top and control draws | 85% of 30, 70% of 20 | top 30/30 and 19/20, lane 29/30 and 19/20 | C5 | met |
| Power at TT, workload | none set | 151.9 mW (lanes 35.7 mW each) | C5 | estimate |
| Sign-off at both levels | SIGNOFF PASS | SIGNOFF PASS with `--record` and with `--release`, lane then top | C5 | met |

## Slack by mode and corner

Sign-off's slack at each corner, with the lanes as their Liberty views at
the top (run C5). SS is 0.63 V and 100 C, FF 0.77 V and 0 C, TT 0.7 V and
25 C; setup uncertainty is 30 ps and hold 10 ps, with 5% derates and 10% on
the SRAMs.

| level | mode | setup SS | setup TT | setup FF | hold SS | hold TT | hold FF |
|---|---|---|---|---|---|---|---|
| `sll_lane` | func | +25.7 | +172.9 | +223.4 | +35.2 | +22.3 | +13.7 |
| `sll_lane` | bist | +25.7 | +172.9 | +223.4 | +35.2 | +22.3 | +13.7 |
| `sll_lane` | shift | +8,593.0 | +8,830.8 | +8,966.2 | +35.2 | +22.3 | +13.7 |
| `sll_top` | func | +34.6 | +135.3 | +187.9 | +44.9 | +26.9 | +15.3 |
| `sll_top` | bist | +34.6 | +135.3 | +187.9 | +44.9 | +26.9 | +15.3 |
| `sll_top` | shift | +556.8 | +654.7 | +707.3 | +44.9 | +26.9 | +15.3 |

All figures are in ps. Shift runs at 100 MHz.

## Worst paths

The three worst setup endpoints of each level at SS in func mode, from
sign-off's timing reports (run C5):

| level | slack | from | to |
|---|---|---|---|
| `sll_lane` | +25.7 ps | `u_window/head[1]` | `u_tx/u_writer.retire_words[7]` |
| `sll_lane` | +39.1 ps | `u_window/send[0]` | `u_tx/u_reader.fetch_left[7]` |
| `sll_lane` | +39.3 ps | `u_tx/u_reader.read_pointer[1]` | `u_tx/u_scheduler.slot0[8]` |
| `sll_top` | +34.6 ps | `tp0_rx_ready` | `u_spine/u_port_map0/u_rx_skid.out_data[35]` |
| `sll_top` | +34.8 ps | `tp0_rx_ready` | `u_spine/u_port_map0/u_rx_skid.out_data[20]` |
| `sll_top` | +34.8 ps | `tp0_rx_ready` | `u_spine/u_port_map0/u_rx_skid.out_data[39]` |

The top's worst paths are again those of run T4's setup miss, from the
transport input `tp0_rx_ready` into the receive skid of port map 0, now
with +34.6 ps (runs/r_t5_setup.rst). The flat worst setup path is the
lane's own, at +25.7 ps.

## RTL freeze

The RTL was frozen at commit `e5f1d28` with 21,323 synthesized cells in the
lane and 18,199 in the top's own logic. At 53% utilization these give a lane
outline of 141.0 x 100.7 um and a die of 336.6 x 208.7 um, with a 34.56 um
spine and 5.0 um channels. One change followed, in the spine's register
crossing, for the failing bench check of run B2 (runs/r_b2_status_after_reset.rst).
It brought the top to 18,212 synthesized cells and left the lane and both
outlines as they were.

Main changes the RTL again after freeze, for the next release (1.2, not
yet made). The first change is for the power report of run C5: the SRAM clock gates in `sll_sram` and the register clock gates
(runs/r_w2_sram_clock_gating.rst, r_w3_register_clock_gating.rst). The
SRAM gates went through a design review (rows L6 to L9 of
doc/design_review.rst). The lane and top benches, the BIST, read latency,
scan-quiet and four-state benches pass on the new RTL, and the mutants and
coverage meet their bars (top 29/30 and 18/20, lane 29/30 and 19/20 on
commit `3c69bca`). By the synthesis statistics of runs W9 and C5 the gated
netlists hold 21,163 cells in the lane and 18,434 in the top's own logic,
against 21,329 and 18,216 in release 1.1, and the outlines stay those of
the frozen netlist. The link-layer repairs (Status) change both levels
again. Run F6 synthesizes them to 20,599 cells in the lane and 19,114 in
the top's own logic, by sign-off's `synth_cells`, on the same outlines.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) with its review
table (doc/design_review.rst); both Murphi models and the Python reference
model (model/); the full-size RTL of both levels, frozen at commit
`e5f1d28` and changed since for the failing bench check of run B2, the
power and area work and the link-layer repairs; the self-checking testbench with the checks for the mutant
survivors; the BIST bench with one fault in each of the 24 macros and its
per-macro read-back on the RTL and the final netlists; the scan-quiet bench
that backs the scan-input exception; both levels built from a clean
checkout and signed off with `--record` and `--release` (C1 for release
1.0, C5 for release 1.1), with the project's own checks; main's layout F6,
built into an empty build folder by make targets and signed off at both
levels with `--record` and `--release`, with the project's own checks,
not released; a flow that
repeats exactly at 8 threads; the hand-off views and their guide (`make handoff`,
doc/handoff.rst, doc/integration.rst, the pin tables and the chain list).
The closure work is recorded by class: the top mesh
(runs/r_g1_top_mesh.rst), setup (r_t5_setup.rst), slew and clock gates
(r_t5_slew.rst), the scan inputs in flat timing (r_t5_scan_inputs.rst), lane
utilization and hold buffers (r_l2_lane_hold.rst), the first sign-off of
both levels (r_t6_top_signoff.rst), the clean build and release 1.0
(r_c1_release.rst), the clean build that passed every step
(r_c2_clean_build.rst), and the repeatable flow and release 1.1
(r_c4_repeatable_flow.rst).

Open:

- A FLUSH of a lane whose received frame is open on the port waits until
  the transport takes that frame's last beat, and holds the lane's enable
  low until then, so a transport that never takes it keeps the lane closed.
- The defect runs `abort_lost_sof` and `ack_at_timeout` time their cases
  from signals inside the lanes and fix the PHY slot phases of lanes 1 and
  2, so they run only on the RTL and do not count in sign-off's coverage or
  mutants. `reopen_soon` and `reopen_repeated` settle when no connection
  opens or closes from the quiet time and four round trips after the last
  disturbance for 1,500 cycles, and drain within 3,000 cycles; both bounds
  are the bench's choice. `timeout_reopen` counts open bursts over 40,000
  cycles with no traffic in its first case and 20,000 in the others, and
  allows two. It tags each response with the connection of its frame
  through signals inside the lanes, so it too runs only on the RTL, and it
  checks that a response belongs to the lane's connection, not which frame
  it retires. Its first case follows the reported one with its own cycle
  numbers.
- `tx_rate` fails on the released bench's far end, which takes any OPEN
  in CLOSE_SENT as a CLOSE and the next OPEN (Link-layer repairs). It is
  left out of CI. With that rule of the far end changed in a scratch copy
  of the bench it passes, but the copy is not kept, since the bench is
  locked.
- The quiet time of 848 cycles rests on the derivation in the interface
  (two link delays of 400 cycles and 48 cycles of pipeline). The link model
  checks its event form, not a count of cycles, and `reopen_repeated`
  shows that 780 cycles are too few at the bound; the smallest count that
  passes was not searched for. The model lets up to three timeouts fire
  at any time, for a LANE_TIMEOUT shorter than the round trip, with no
  disturbance (`make model-long`), and one together with one disturbance
  and a single frame. Early timeouts with corruptions, with two
  disturbances or more than three of them were not checked.
- Only `flush_wait_enable` drives a FLUSH that waits while transmit frames
  are given, so sign-off's coverage and mutants, which use the released
  bench, do not reach the ingress FIFO's hold. Frames that start within 16
  cycles of a LANE_CONTROL write are left undecided by the bench's
  scoreboard, so that run pauses the transport over each write. A waiting
  flush that cuts a transmit frame in progress counts the whole remainder
  in DROPPED_BEATS.
- F6's top holds 1,523 hold buffers, over the 1,500 of the power and area
  work (F4: 1,543).
- F6 is not released. No `make signoff` invocation has run on its RTL and
  flow (`10fc987`).
- The top's flat skew at SS is 99.2 ps on F6 (85.9 ps on F4) against the
  limit of 100 ps, from 379.2 to 478.4 ps of insertion, so 0.8 ps are
  left. The lane's own clock arcs grew by about 13 ps at SS with the new
  lane layout (latest 282.2 ps, against 269.4 ps on F4). The cause of the
  wider flat skew was not traced.
- Flat setup at SS is +20.7 ps on F6, on lane 3's chain end to the top's
  `scan_out[30]`, the path that the top's ECO repaired. The ECO stage's
  setup margin of 20 ps rests on the gap by which the flat timing of such
  a path reads below the top's own, 13 ps on F3 and 13.6 ps on F6's first
  top.
- After the top's global-route repair, the worst hold at endpoints outside
  the chain steps read 10.7 ps at FF on W12 (W11: 17.1 ps outside the
  steps within a leaf), under the 20 ps margin, where repair could not
  raise it further.
- The summary line of the chain reorder gives an "at most" count of steps
  within a leaf from the stitched chains, which no longer bounds the count
  once the top's chains are dealt out again (W12: 4,316 against "at most
  3,339").
- Mutant survivors of main (F6, as on F4 and F3), in the top draw: the enable compare of
  lane 2's status pipe gate in the spine with bit 17 inverted (only a read of
  the window count's lowest bit while no other status bit moves would show
  it, and the testbench is locked), and `~rst_n` stuck at 0 in the SRAM gate
  of lane 3's receive bank 0, which only removes idle clock edges during
  reset (`make sram-clock` catches it, sign-off's benches cannot reach it).
- The SRAM model's read data now holds between accesses, where it was
  scrambled in idle cycles before, so a reader that took read data a cycle
  late would pass the benches unless the bank were accessed in between
  (review row L8).
- Icarus benches exit 0 on a failed assertion (review row L7); the RTL
  assertions are judged in sign-off's Verilator runs and in `make
  sram-clock`.
- doc/handoff.rst, the figures in doc/integration.rst, the pin tables and
  the chain list describe run F6, which is signed off and not released.
  The views of release 1.1 are those of run C5. `make handoff` ships the
  views of whatever build is in build/, and checks the pin tables against
  it but not the chain list.
- `flow/platform.tcl` keeps its platform copies in build/platform whatever
  `BUILD` says, and `make xcheck` writes to build/xcheck unless
  `XCHECK_BUILD` is set.
- No single `make signoff` at the release commit has passed every step.
  Run C5, at `38e0315`, failed the top's `record`, which the release then
  renewed, and `levels` and the power record, because a lane release run,
  outside `make signoff`, overlapped the top's sign-off step
  (runs/r_c4_repeatable_flow.rst). The one invocation that passed every
  step from an empty build folder is C2, at `94d207a`, with the final
  mirroring still in the flow.
- The flow was shown to repeat at 8 threads on two machines of the same
  kind (C4 and C5). Other thread counts were not tried, and nothing says
  that they give the same result.
- The ECO stage (`make eco-lane`, `make eco-top`) was used on the routed T4
  top, where it took setup from -35.2 ps to +8.7 ps and the 71 slew misses
  to none with 0 router markers (runs/r_e1_eco.rst), and found nothing to
  repair on the R3 lane. OpenROAD's own `check_drc` found 12 new
  corner-spacing markers on that result. Since F4 the stage is part of
  `make final-top`, whose finishing reads its database, and not of `make
  final-lane`, and since `10fc987` it repairs a mode below its setup
  margin as well as one that misses. On F6 it resized two buffers and
  routed four nets again with no new `check_drc` marker, and the top's
  sign-off `drc` passed on it, on the 150 of 748 windows that sign-off
  drew.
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
- The top's tree is balanced against each lane's latest register (the
  lane view's `max_clock_tree_path`, 256.7 ps at SS in C5) where the lane's
  mean belongs. In C1's flat clock check the lanes' registers averaged
  398.8 to 400.4 ps at SS against 417.3 ps in the spine; C5's flat skew of
  68.4 ps includes this.
- The clock-to-output arcs that the timer writes into a level's Liberty
  view moved by up to 8 ps at FF with what the session had computed before
  the call, in trials on the T6 database. Which is right was not settled.
  Flat timing does not read the views and passes.
- The lane's 3,155 hold buffers of C5 (3,224 in C1) sit mostly on chain
  steps within one clock leaf, which the global route's 20 ps hold margin
  calls for. Release 1.2 repairs those steps at 6 and 7 ps (above).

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
| `make ci` | the CI checks, and the project's test command: reference model and vectors, the bench with coverage and mutants, the four-state run, the BIST benches on the RTL, the scan-quiet bench on the RTL, the defect runs but `tx_rate`, the lane flow through global placement with its floorplan check, the case-analysis checks of both levels and their inverted cases, the top's synthesis, early sign-off of both levels |
| `make model` | both Murphi models, the link model also with a reset, link loss or disable in OPENING (outside CI, about 10 minutes) |
| `make model-long` | the link model with two disturbances (outside CI, about 15 minutes at 4 threads and 6 GB) |
| `make defects` | the defect bench (tb/defects), one run for each link-layer defect; `DEFECT_RUNS` names a subset |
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
| `make sram-clock`, `make sram-clock-bad` | the SRAM clock gate of one wrapper against its accesses in every mode, and six broken gates that must all be caught |
| `make power-breakdown` | power, area and count by cell class at both levels from sign-off's power reports (`SIGNOFF_REPORTS`) and the final netlists |
| `make check-floorplan-lane`, `make check-floorplan-top` | utilization, aspect, macros, keep-outs, pin sides, layers and scan flops of the placed level |
| `make check-case`, `make check-case-top` | the test-mux case analysis of the synthesized lane and the case values at the lanes' pins in the top; `check-case-inverted` and `check-case-top-inverted` must fail |
| `make check-sdc-lane`, `make check-sdc-top` | the constraints of every mode on the synthesized netlist: no unmatched name, no unconstrained endpoint |
| `make pin-tables` | the pin order of both levels (doc/pins_sll_lane.rst, doc/pins_sll_top.rst) from the final databases |
| `make scan-chains-doc SCAN_STAGE=6_final` | doc/scan_chains.rst from the final databases |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the guides in build/handoff/ (doc/handoff.rst) |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at each level (PASS required), the shift simulations, the project's own checks, the SRAM path timing, the power breakdown, the BIST and scan-quiet benches on the final netlists and the hand-off |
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
