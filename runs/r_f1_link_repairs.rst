T14, F1 and F2: the chain-end fix routed, and the link-layer repairs laid out
==============================================================================

Each run builds both levels at 8 threads from a fresh clone, in a build
folder of its own.

T14: the chain-end fix of W12's flat setup miss
-----------------------------------------------

T14 builds commit ``ac4b8d4``, the flow of W12 with the chain reorder that
ends each chain on the leaf nearest its scan port (``56c4799``). Both levels
routed with no router marker, and ``make check-own STAGE=6_final`` passed
every check:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - W12
     - T14
   * - flat setup, func and bist, SS
     - -8.7 ps (``scan_out[30]``)
     - +35.0 ps
   * - flat hold, FF
     - +10.2 ps
     - +10.0 ps
   * - flat skew, SS
     - 84.4 ps
     - 82.2 ps
   * - flat insertion, SS
     - 453.8 ps
     - 454.3 ps
   * - hold buffers, lane and top
     - 808 (W10) and 1,455
     - 881 and 1,456
   * - cells, lane and top, final
     - 22,938 (W10) and 21,238
     - 22,929 and 21,242

T14 was not signed off, because the link-layer repairs below change both
levels' RTL.

F1: the repairs at ``245b948``
------------------------------

F1 builds the repairs of the FLUSH, the transmit rate, the credit rules and
the window. Its lane failed at global route. After detailed placement the
lane missed setup by 37.9 ps at SS (T14: +9.5 ps), the tree stage by
81.1 ps, and global-route repair stopped at -63.5 ps. The next repair pass
ended in the router's ``GRT-0228`` (an edge usage of 65,523 against 3,300)
and the stage failed. The worst path ran from the receive ring's release
pointer through the room compare (386 ps), ``send_rrdy``, the transmit
scheduler's decode of what it queues, ``sent_done`` and the connection state
machine into ``u_credit/state[0]``::

   u_rx/u_reader.release_pointer[0]/QN      70.7
   rx_room[2]                               386.7
   send_rrdy                                511.8
   sent_done                                693.6
   u_credit/state[0]/D                      883.0   slack -49.2 (tree stage, ideal clocks)

T14's lane had the same path at 785.7 ps. The scheduler decoded DONE after
RRDY, so the DONE that moves the state machine to DONE_SENT waited for the
room compare. Four lanes were placed on variants of the RTL to find the
share of each repair (``make place-lane``, detailed placement, SS):

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Lane RTL
     - Worst slack
     - Worst endpoint
   * - T14 (``ac4b8d4``)
     - +9.5 ps
     - ``u_tx/u_reader.fetch_left[7]``
   * - F1 (``245b948``)
     - -37.9 ps
     - ``u_credit/state[0]``
   * - F1 without the window repair
     - -14.8 ps
     - ``u_window/timer_index[3]``
   * - F1 without the credit repair
     - -1.7 ps
     - ``u_tx/u_reader.fetch_left[6]``
   * - F1 with DONE decoded ahead of the frame start and RRDY
     - -13.9 ps
     - ``u_credit/state[0]``
   * - F1 with every queued dword decoded from the requests directly, DONE
       ahead (``eaac5fb``)
     - -0.9 ps
     - ``u_window/timeout``

Moving DONE ahead was not enough while ``sent_done`` still came from the
shared push term, which carries ``send_rrdy``. The scheduler now decodes each
queued dword from the requests and the queue's room alone. DONE and a frame
start are never requested together (DONE needs an empty window or a
timeout, either of which stops every start), so the only change of order is
DONE against RRDY or CREDIT_BLOCKED in the same cycle, which the interface
leaves free. The released bench passed 16 of 16 on it.

The transmit writer's input queue
---------------------------------

The repair of the transmit rate also tried the lane's writer offering room
with two dwords queued instead of one, which takes three maximum frames in
791 cycles instead of 797. With it, the released errors run failed its
overrun case on lane 2::

   ERROR cycle 22825: lane 2 took no SOF frame in DISCARD after the overrun, or did not NAK it

In that case all four far ends drain their lanes with two beats every 200
cycles, at the same time. The port gives each of its two lanes one beat a
pulse, so a lane moves four dwords into the spine every 400 cycles and
sends CREDIT_BLOCKED after 256 cycles, as the Credit rules ask. The same
happens with the writer unchanged (deliveries every 355 to 440 ns on lane
2), and the case passes only where the CREDIT_BLOCKED falls outside the
overrun's connection. The writer was set back to one dword, so the
three-frame case of ``tx_rate`` fails and stays in as a miss.

F2
--

F2 builds ``eaac5fb``. The lane closed at every stage: -0.9 ps after
detailed placement (one endpoint, ``u_window/timeout``), met at the tree
stage, -1.2 ps before global-route repair and met after it, and no router
marker. Sign-off with ``--record`` and then ``--release`` gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Lane figure
     - W10 (``9c66292``)
     - F2
   * - setup, SS, func and bist
     - +30.0 ps
     - +11.6 ps
   * - hold, FF
     - +3.1 ps
     - +3.4 ps
   * - power, TT, workload
     - 19.07 mW
     - 19.19 mW
   * - static IR drop
     - not in its record
     - 0.71%
   * - hold buffers
     - 808
     - 1,140
   * - cells, final
     - 22,938
     - 22,738
   * - cell area, final
     - 3,205.3 um2
     - 3,219.7 um2
   * - coverage, lines and branches
     - not in its record
     - 98.1%, 97.0%
   * - mutants, all and control
     - not in its record
     - 29/30, 19/20

The lane's worst setup path is now the one that the scheduler change
shortened, ending at the queue instead of the state machine::

   setup/func/SS  +11.6 ps  u_rx/u_reader.release_pointer[0]/QN to u_tx/u_scheduler.slot0[31]/D
   hold/func/FF    +3.4 ps  scan_in[2] to u_tx/u_scheduler.slot0[19]/SI

``make scan-sim-lane SCAN_STAGE=6_final`` shifted all eight chains
(``SCAN PASS: 8 chains``). The lane picture is runs/sll_lane_f2.png.

F2's top routed with no router marker: 22,387 cells, 3,580.6 um2, 1,704
hold buffers (W12: 1,455; the spine has 268 more ingress FIFO flops).
``make check-own STAGE=6_final`` passed every check: flat setup +11.6 ps
and hold +10.0 ps, insertion 450.5 ps and skew 79.9 ps at SS, SLVT 8.6%
of the top's cells, chains of at most 505 flops. The top's sign-off with
``--record`` passed 28 checks (setup +25.7 ps, hold +10.0 ps, 85.28 mW,
IR drop 0.90%, coverage 98.9% and 98.0%, mutants 29/30 and 19/20,
``levels`` on the lane's release report) and failed ``gatesim``::

   fail synth/test=workload: fails from seed3: %Error: sll_tx_writer.sv:293: Assertion failed
   fail synth/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL
   ERROR cycle 22816: lane 0 took no SOF frame in DISCARD after the overrun, or did not NAK it

The first is the overflow assertion of the writer's input queue, which
fires before reset when every register starts at random. Main checks it
only once reset has been seen. The second is the overrun case described
above: on the top's netlist it fails from every start. The top's rows were
therefore not committed to runs/signoff.csv, and ``--release`` was not
run at the top.
