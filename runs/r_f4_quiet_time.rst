F4: the quiet time and the transmit frames of a waiting FLUSH, with a top ECO
=============================================================================

F4 is the layout of two link-layer repairs on top of F3: the lane's quiet
time before OPENING, and the spine's hold of the transmit frames given
while a FLUSH waits. Both levels were built at 8 threads into an empty
build folder with ``make final-lane gds-lane views-lane`` (lane RTL of
``1db5103``) and then ``make final-top gds-top views-top`` (spine RTL of
``924febd``). The routed top missed setup, and the ECO stage, which now
belongs to ``make final-top`` (``e7383dd``), repaired it before the top was
finished again. Both levels were then signed off from the project's root,
each with ``--record`` and then ``--release``, the lane first.
F4 is not one ``make signoff`` invocation and is not a release.

Cause
-----

A lane that closed without a CLOSE exchange and was OPENING again within
about one link delay opened on OPENs that the far end had sent for the
connection or attempt before. In ``reopen_soon`` and ``reopen_repeated``
the two ends then paired their connections off by one and lost frames::

   ERROR cycle 1954: case 1: frame 6 of lane 2 lost: lane 0 delivered frame 7 after frame 5
   ERROR cycle 5005: case 1: lanes 0 and 2 still reconnecting: 24 CLOSE and open bursts sent from 1752 to 3252 cycles after the last drop, the last 3176 cycles after it

A FLUSH that waited for a received frame held the lane's enable low, and
the take decision at ``sof`` read that enable, so transmit frames given
with ENABLE set were dropped::

   lane 1 DROPPED_BEATS went from 0 to 144 while the flush waits

Fix
---

``sll_credit`` holds the lane CLOSED, sending ALIGN, for 848 cycles after a
core reset, a fall of ``link_up``, BIST or ENABLE cleared while OPENING,
counted from when the link is up and BIST is off. The interface bounds the
link delay at 400 cycles each way, and the count is two link delays plus
48 cycles for the far end's decode, burst and transmit pipeline. In the
spine the take decision reads ENABLE, a taken flush clears the lane's
ingress FIFO at once, and the FIFO passes nothing to the lane until the
flush lands.

===================== ============================ ============================
Defect run            RTL before the repair        RTL of F4
===================== ============================ ============================
``reopen_soon``       14 of 15 cases fail          0 of 15 fail
``reopen_repeated``   18 of 20 cases fail          0 of 20 fail
``flush_wait_enable`` fails, 495 errors            passes
===================== ============================ ============================

With a quiet time of 780 cycles the three cases of ``reopen_repeated``
that drop a link a few cycles into its OPEN fill at 400 cycles fail, and
with the quiet time restarted only by a drop its two disable cases fail.

The top's ECO
-------------

The routed top's sign-off failed ``slack`` on one output::

   FAIL  slack        43 of 45 items passed, 258 s
           fail output_setup/func/SS: -0.009852 ns (at least 0), u_lane3/scan_out[7] to scan_out[31]; 1 of 352 endpoints miss, by 0.009852 ns in all

The path leaves lane 3's chain 7 and crosses the top in two buffers to
the scan port, the second of them (``wire1178``) in the R flavor. The ECO
stage sized the cells of the worst path one move at a time and kept one
move, ``wire1178`` from ``BUFx16f_ASAP7_75t_R`` to ``BUFx16f_ASAP7_75t_SL``,
which has the same footprint. Its buffer repair added nothing. It routed
the two nets again with no router marker and no new marker of OpenROAD's
wiring check (293 before, 0 new), and by its own extraction took the worst
setup at SS from -6.7 to +16.9 ps in func and from -9.7 to +14.0 ps in
bist (build/sll_top/reports/5_3_eco.rpt). The stage's setup margin is
20 ps for the top, because on F3 the flat timing of the same kind of path
read 13 ps below the top's own. The top's finishing now reads the ECO's
database.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - F3 (``13fc2d0``)
     - F4
   * - lane setup and hold, sign-off
     - +14.5 ps, +5.3 ps
     - +24.1 ps, +11.0 ps
   * - top setup and hold, sign-off
     - +16.0 ps, +9.4 ps
     - +13.8 ps, +10.5 ps
   * - lane and top power, TT, workload
     - 19.05 mW, 84.66 mW
     - 18.99 mW, 84.41 mW
   * - lane and top static IR drop, worst rail
     - 0.98%, 0.79%
     - 1.04%, 0.69%
   * - lane and top cell area, final
     - 3,213.4 and 3,571.9 um2
     - 3,200.6 and 3,583.7 um2
   * - lane and top hold buffers
     - 1,096 and 1,557
     - 1,064 and 1,543
   * - lane and top cells, final
     - 22,689 and 22,280
     - 22,579 and 22,240
   * - flat setup and hold, extracted
     - +2.6 ps (SS), +6.1 ps (FF)
     - +10.2 ps (SS), +10.5 ps (FF)
   * - flat insertion and skew, SS
     - 447.1 ps, 88.2 ps
     - 449.5 ps, 85.9 ps

The top's sign-off with ``--record`` passed 29 checks, among them
``gatesim`` (24 of 24) and the released bench (16 of 16), and its
``--release`` run 30, the record among them; the lane's passed 28 and 29. The hold buffer
and cell counts are ``make power-breakdown`` on those reports. The top
still holds more than the 1,500 hold buffers of the power and area work.
The worst paths at sign-off::

   lane setup/func/SS          +24.1 ps  cfg_timeout[10] to u_config_gate.u_icg/ENA
   top  output_setup/func/SS   +13.8 ps  u_lane3/scan_out[7] to scan_out[31]

The flat figures are F4's ``make check-own``, which passed every check:
the lane at 52.5% placed, SLVT shares of 12.6% (lane), 10.7% (top) and
12.2% (design), chains of at most 417 flops in the lane and 506 in the
top. Its worst setup is the ECO'd path::

   flat_timing: flat func SS setup lane to port worst 10.2 ps
          10.2 ps  u_lane3/u_window/g_entry[8].timer[4]$_SDFFE_PP0P_/QN -> scan_out[31]

The shift simulations passed on all 8 lane and 43 top chains of the final
databases, the top's on the ECO'd one. On F4's netlists ``make
sram-timing`` passed (hold into the SRAM inputs +32.5 ps at FF),
``make bist-gates`` passed with one fault in each macro found, and ``make
scan-quiet-gates`` compared 17,809 cycles with no mismatch::

   [17809] scan-quiet: 17809 cycles compared, 27 output ports (352 bits) in each, 480843 port comparisons
   [17809] scan-quiet: no mismatch, 0 bench errors

Not run
-------

``make signoff`` in one invocation from a clean clone, and ``make
handoff``. The defect run ``tx_rate`` fails on F4's RTL after its rate
measurements (README, Link-layer repairs).
