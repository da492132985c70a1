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

F2 builds ``eaac5fb``.
