F3: the link-layer repairs with the spine's exact receive grant, signed off
==========================================================================

F3 is one ``make signoff`` at 8 threads from a fresh clone of commit
``13fc2d0`` into an empty build folder. It took 3 h 25 min. Both levels
were then signed off on its databases from the project's root, the lane
with ``--record`` and then ``--release``, and the top likewise.

Cause
-----

F2's top failed ``gatesim`` on the released errors run's overrun case,
from every start. In that case all four far ends drain their lanes with
two beats every 200 cycles, at the same time. The spine's receive FIFO
for each lane holds eight dwords, and its ready to the lane rose only with
six of them free, to cover the dwords still in flight after a fall. A
transport that takes one beat (two dwords) in a pulse therefore left its
lane stopped. Each port gave each of its lanes one beat a pulse, so a lane
moved dwords into the spine only every 400 cycles or so, which the Credit
rules count as a stalled transport. The lane sent CREDIT_BLOCKED and, with
the repair of the RRDY rule, granted no credit for the replay of the
overrun frame::

   ERROR cycle 22816: lane 0 took no SOF frame in DISCARD after the overrun, or did not NAK it

On the RTL the case passed only where that CREDIT_BLOCKED fell outside the
overrun's connection. The same timing had stopped the writer change that
removes the pause after each CRC (``tx_rate``, three frames in 797 cycles
against 791).

Fix
---

The lane sends a dword only in the second cycle after a cycle in which
``rxf_ready`` was high, one for each such cycle, and the lane-edge register
in the spine adds one more. A ready of cycle c thus brings at most one
dword, written in cycle c + 3. The FIFO (``sll_lane_egress``) now counts
the ready of this cycle and of the two before it as owed entries, and
raises the ready whenever the fill after this cycle plus those owed leaves
one entry free. One beat taken now frees the lane at once. The interface
states the lane's side of this in its table of lane ports.

An assertion checks that no dword arrives without an entry. With the
grant one cycle short (``owed`` without the ready of two cycles before), it
fired in ``flush_open_frame`` and ``rrdy_after_blocked`` of the defect
bench::

   %Error: sll_lane_egress.sv:225: Assertion failed in sll_defect_tb.dut.u_spine.g_lane_fifo[1].u_egress

With the grant in place the transmit writer offers room with up to two
dwords queued (seven with the dword of the cycle and the four that can
follow the fall, in a queue of eight). The released bench passed 16 of 16
at the top and 15 of 15 at the lane, and the defect bench passed six of
its seven runs, ``tx_rate`` among them. ``reopen_soon`` fails as before.
On the RTL every lane of the errors run's overrun case now NAKs the
frame sent without credit and takes its replay::

   [22625] lane 1: frame 45 sent without credit at cycle 16021, 2 NAKs, 1 of them for later SOF frames, 13 stored frames delivered since

Results
-------

Both levels routed with no router marker. ``make signoff`` passed every
step except ``top_signoff``, whose only failing check was ``record``. That
check compares the top's figures with the rows of release 1.1 in
runs/signoff.csv, which the top's ``--record`` run then renewed. The lane's
sign-off in the same invocation passed 28 checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - F2 (``eaac5fb``)
     - F3 (``13fc2d0``)
   * - lane setup and hold, sign-off
     - +11.6 ps, +3.4 ps
     - +14.5 ps, +5.3 ps
   * - top setup and hold, sign-off
     - +25.7 ps, +10.0 ps
     - +16.0 ps, +9.4 ps
   * - lane and top power, TT, workload
     - 19.19 mW, 85.28 mW
     - 19.05 mW, 84.66 mW
   * - lane and top static IR drop, worst rail
     - 0.71%, 0.90%
     - 0.98%, 0.79%
   * - lane and top hold buffers
     - 1,140 and 1,704
     - 1,096 and 1,557
   * - lane and top cells, final
     - 22,738 and 22,387
     - 22,689 and 22,280
   * - lane and top cell area, final
     - 3,219.7 and 3,580.6 um2
     - 3,213.4 and 3,571.9 um2
   * - flat setup and hold, extracted
     - +11.6 ps (SS), +10.0 ps (FF)
     - +2.6 ps (SS), +6.1 ps (FF)
   * - flat insertion and skew, SS
     - 450.5 ps, 79.9 ps
     - 447.1 ps, 88.2 ps
   * - coverage, lines and branches, top
     - 98.9%, 98.0%
     - 98.9%, 98.0%
   * - mutants, all and control, both levels
     - 29/30, 19/20
     - 29/30, 19/20

The worst paths at sign-off::

   lane output_setup/func/SS  +14.5 ps  sts_nak$_SDFF_PN0_/QN to sts_nak
   lane setup/func/SS         +15.9 ps  u_window/send[0]/QN to u_tx/u_reader.fetch_left[5]/D
   lane hold/func/FF           +5.3 ps  u_window/g_entry[17].timer[5]/QN to sts_nak$_SDFF_PN0_/SI
   top  output_setup/func/SS  +16.0 ps  u_lane1/scan_out[7] to scan_out[15]
   top  setup/func/SS         +24.9 ps  u_spine/g_lane_fifo[0].u_egress/read_bank/QN to u_spine/u_port_map0/u_rx_skid.out_data[2]/D
   top  hold/func/FF           +9.4 ps  u_spine/g_lane_fifo[0].u_egress/g_row[2].g_bank[0].stored[2]/QN to u_spine/u_port_map1/ingress_data[62]/SI

The flat run's worst setup, +2.6 ps at SS, is the same output as the
top's: lane 1's chain 7 from ``u_window/g_entry[2].timer[9]`` to the top's
``scan_out[15]`` in func mode. The flat skew of 88.2 ps is the spine's own
spread (77.3 ps) with the lanes' earliest sink 11 ps ahead of the
spine's. Both pass their limits with less room than F2 had.

The shift simulations of both levels passed (``SCAN PASS``), and so did
the BIST bench on the RTL and on the final netlists, the SRAM timing in
flat runs, the power breakdown, the scan-quiet bench on the final netlists
and ``make handoff``, whose pin tables equal the committed ones. The pictures are runs/sll_lane_f3.png
and runs/sll_top_f3.png.

Open
----

- The top holds 1,557 hold buffers, over the 1,500 of the power and area
  work, though 147 fewer than F2.
- Defect 1 of the link-layer report is not repaired (README, What is
  closed and what is open), so the repairs are signed off but not
  released.
