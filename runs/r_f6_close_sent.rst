F6: the CLOSE_SENT rules for timeouts shorter than the link delay
=================================================================

F6 is the layout of the last link-layer repair on top of F4: the rules
by which a lane in CLOSE_SENT takes an OPEN, and the quiet time after a
CLOSE_SENT timeout in a connection that has received nothing but OPEN.
Only the lane's RTL changed (``sll_credit``, commit ``c00446f``). Both
levels were built at 8 threads into an empty build folder with ``make
final-lane gds-lane views-lane`` and then ``make final-top gds-top
views-top``, the RTL that of ``c00446f``, and signed off from the
project's root, each level with ``--record`` and then ``--release``, the
lane first.

Cause
-----

With a LANE_TIMEOUT shorter than the link delay, the response, credit,
DONE_SENT and CLOSE_SENT timeouts end a connection before the far end's
OPENING fill and open burst for it have arrived. The CLOSE_SENT timeout
closed the lane without a CLOSE, and the lane was OPENING again at once,
and a lane in CLOSE_SENT took any OPEN as the far end's CLOSE and the next
connection's OPEN. Either way a lane opened on OPENs that the far end had
sent for an earlier connection, the two ends' connections paired off by
one, and each took the other's responses of the connection before. In the
new defect run ``timeout_reopen`` (lanes 0 and 2 joined PHY to PHY through
a delay line, at RTL ``b493c1e``)::

   ERROR cycle 5530: case 1: lane 0 took a response in its connection 12 that lane 2 sent for a frame of its connection 10
   ERROR cycle 7874: case 1: frame 21 of lane 2 lost: lane 0 delivered frame 26 after frame 20, 5 frames missing
   ERROR cycle 56336: case 1: lanes 0 and 2 still reconnecting: 232 open bursts in 40000 cycles with no traffic, from cycle 16336, more than 2

Fix
---

``sll_credit`` keeps its note of a valid dword other than OPEN
(``far_active``) through CLOSE_SENT. An OPEN received there opens the
next connection only once such a dword has arrived, because before it
the OPEN can only be one of the far end's fill or burst for the connection
that is closing. A CLOSE_SENT timeout in a connection that has received
nothing but OPEN restarts the quiet time of 848 cycles. A close by CLOSE,
by a far reset or by a CLOSE_SENT timeout after other dwords still reopens
at once, since the far end's fill and burst have then all arrived.

The link model checks the rules with timeouts that fire at any time
(``EARLY_TIMEOUTS``, model/README.rst). With three such timeouts and both
rules it passes (71,892,431 states, 963 s on three threads, ``make
model-long``). The earlier rules fail with two, and so does each rule
alone. Their traces are tests/cases/sll_link_cex_early_timeout_stale_ack.txt,
sll_link_cex_close_sent_open.txt and sll_link_cex_close_timeout_reopen.txt.

====================== ============================ ============================
Defect run             RTL before the repair        RTL of F6
====================== ============================ ============================
``timeout_reopen``     7 of 12 cases fail           0 of 12 fail
others but ``tx_rate`` pass                         pass
``tx_rate``            fails on its far end         fails on its far end
====================== ============================ ============================

``tx_rate``'s far end, the released bench's link model, takes any OPEN in
CLOSE_SENT. With that rule changed to the interface's in a scratch copy of
the bench, the run passes on ``c00446f``. The released bench passed 16 of
16 at the top on ``c00446f``, with coverage and mutants passed and the two
listed survivors unchanged.

The top's ECO
-------------

The first finished top, whose ECO stage found nothing to repair, passed
sign-off with ``--record`` with setup at +6.8 ps on one output::

   output_setup/func/SS   0.006838 ns (at least 0), u_lane3/scan_out[6] to scan_out[30]

Its flat timing (``make flat-timing``) missed on the same path::

   flat_timing: flat func SS setup lane to port worst -6.8 ps
           -6.8 ps  u_lane3/u_window/g_entry[22].timer[7]$_SDFFE_PP0P_/QN -> scan_out[30]

The ECO stage repaired only a mode that missed, so its 20 ps margin, which
is there for exactly this gap between the top's timing on the lanes'
Liberty views and the flat timing, applied only after a miss. From
``10fc987`` it also repairs a mode whose setup at SS lies below the
margin. On the same routed top it resized ``wire1177`` and ``wire1171``
from ``BUFx16f_ASAP7_75t_R`` to ``BUFx16f_ASAP7_75t_L`` and routed the four
nets again with no router marker and no new marker of the wiring check
(205 before, 0 new). By its own extraction bist setup at SS went from +6.7
to +23.9 ps and func from +14.6 to +15.9 ps (build/sll_top/reports/5_3_eco.rpt).
The top was then finished, streamed and its views written again from the
ECO's database, and its flat setup read +20.7 ps. The lane's finishing
does not read the ECO, so the lane kept its layout and its sign-off.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - F4
     - F6
   * - lane setup and hold, sign-off
     - +24.1 ps, +11.0 ps
     - +24.6 ps, +8.9 ps
   * - top setup and hold, sign-off
     - +13.8 ps, +10.5 ps
     - +23.9 ps, +10.2 ps
   * - lane and top power, TT, workload
     - 18.99 mW, 84.41 mW
     - 19.07 mW, 84.69 mW
   * - lane and top static IR drop, worst rail
     - 1.04%, 0.69%
     - 0.63%, 0.70%
   * - lane and top cell area, final
     - 3,200.6 and 3,583.7 um2
     - 3,215.2 and 3,584.5 um2
   * - lane and top hold buffers
     - 1,064 and 1,543
     - 1,162 and 1,523
   * - lane and top cells, final
     - 22,579 and 22,240
     - 22,727 and 22,247
   * - flat setup and hold, extracted
     - +10.2 ps (SS), +10.5 ps (FF)
     - +20.7 ps (SS), +8.9 ps (FF)
   * - flat insertion and skew, SS
     - 449.5 ps, 85.9 ps
     - 478.4 ps, 99.2 ps

The lane's sign-off passed 28 checks with ``--record`` and 29 with
``--release``. The top's final database passed 29 checks with
``--record``, among them ``gatesim`` (24 of 24) and the released bench (16
of 16), and 30 with ``--release``, the record among them. Mutants were
29 of 30 and 19 of 20 at the top, with the two survivors listed in the
README. The hold buffer and cell counts are ``make power-breakdown`` on
the ``--record`` reports. The worst paths at sign-off::

   lane setup/func/SS          +24.6 ps  u_rx/u_reader.release_pointer[2] to u_tx/u_scheduler.slot0[18]
   lane hold/func/FF           +8.9 ps   u_tx/u_writer.low_dword[4] to u_rx/u_reader.rxf_dword[19]/SI
   top  setup/func/SS          +23.9 ps  tp0_rx_ready to u_spine/u_port_map0/u_rx_skid.skid_data[61]
   top  output_setup/func/SS   +33.8 ps  u_lane3/scan_out[6] to scan_out[30]

``make check-own`` passed every check on the final databases: the lane
at 52.6% placed, SLVT shares of 12.7% (lane) and 10.7% (top), chains of
at most 417 flops in the lane and 506 in the top::

   check_clock: flat func SS skew 99.2 ps, 379.2 to 478.4 ps (limit 100 ps) PASS
   flat_timing: flat func SS setup lane to port worst 20.7 ps
           20.7 ps  u_lane3/u_window/g_entry[22].timer[7]$_SDFFE_PP0P_/QN -> scan_out[30]

The flat skew leaves 0.8 ps below its limit, against 14.1 ps on F4. The
lane's latest clock arc at SS grew from 269.4 to 282.2 ps with the new
lane layout; the cause of the wider flat spread was not traced.
``make sram-timing`` passed (into the SRAM inputs setup +174.5 ps at SS,
hold +88.2 ps at SS), and the shift simulations passed on all 8 lane and
43 top chains of the final databases. On F6's netlists ``make bist-gates``
passed with one fault in each of the 24 macros found at its address, and
``make scan-quiet-gates`` compared 17,809 cycles with no mismatch::

   [17809] scan-quiet: 17809 cycles compared, 27 output ports (352 bits) in each, 480843 port comparisons
   [17809] scan-quiet: no mismatch, 0 bench errors

Not run
-------

``make signoff`` in one invocation from a clean clone of the flow of
``10fc987``, and ``make handoff``. A clean ``make signoff`` of ``c00446f``
was started beside F6 and stopped during its top, after its lane had come
out with the same final netlist and DEF as F6's. The defect run
``tx_rate`` fails on its far end (README, Link-layer repairs).
