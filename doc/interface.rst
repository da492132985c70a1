Burnisher-SLL interface
=======================

Burnisher-SLL is the SSP link layer for four SAS-4 lanes. You connect each
lane to a SerDes through a 32-bit PHY port, and the transport layer to two
64-bit wide ports, each of which serves two lanes. Software reaches the
register file through a four-phase request and acknowledge port on its own
clock. This document gives what is seen at every port and register, in
enough detail to verify the block from it.

Clocks and resets
-----------------

========== ========= ============================================================
Port       Direction Description
========== ========= ============================================================
clk        in        Core clock, 888 ps (1.126 GHz). All but the register port.
rst_n      in        Core reset, active low, asynchronous at the pin.
reg_clk    in        Register port clock, 5 ns (200 MHz), asynchronous to clk.
reg_rst_n  in        Register port reset, active low, asynchronous at the pin.
========== ========= ============================================================

Both resets are synchronized inside the block by two flops in their own
domain, and each is also synchronized into the other domain. Both clocks
must run while either reset is asserted. At other times ``reg_clk`` may stop
while no register access is in progress.

============ ================================== ==================================
Reset        Minimum length                     What it clears
============ ================================== ==================================
rst_n        64 cycles of clk                   Everything in the core domain: the
                                                four lanes, the port maps and
                                                lane FIFOs, the register file, the
                                                BIST controller and the timebase.
reg_rst_n    8 cycles of reg_clk                The register-port side of the
                                                crossing.
============ ================================== ==================================

The core reset is 64 cycles (57 ns) so that the register side, which sees
it through a two-flop synchronizer on reg_clk, detects it before the
reset ends, and so that every lane pipeline and clock gate sees at least
16 edges with the reset asserted.

A reset of one domain alone has these outcomes:

* Core reset alone. Every register returns to its reset value and every
  frame in a buffer is lost. The connection of each lane is dropped without
  DONE or CLOSE. The far end sees OPEN from the lane once it is enabled
  again, and ends its old connection by the rule for OPEN in OPEN. A register
  request that is waiting at the crossing stays unacknowledged until the
  core has left reset, and is then carried out at the eleventh ``clk`` edge
  after ``rst_n`` rises (the twelfth if the rise falls in the setup window
  of the first edge), once the lanes, which leave reset a cycle after the
  spine, have brought their status to the register file. A read of
  ``LANE_STATUS`` over a core reset therefore returns the reset value
  (CLOSED and IDLE, with LINK_UP following the pin). A read whose acknowledge was
  already on its way keeps the data that it returned, because the read data
  holding register is not cleared by the core reset.
* Register reset alone. The register side drops its acknowledge and forgets
  any request in progress. An access that the core side had already taken
  is carried out. Its acknowledge is given only if it reaches ``reg_ack``
  before the reset does (see Register port). The core side treats the
  request as low until the register side has left reset, so no access is
  started during that reset. Lanes and traffic continue unaffected.

No port accepts a transfer while the logic behind it is in reset:
``tpN_tx_ready`` and ``tpN_tx_lane_ready`` are low, ``tpN_rx_valid`` is low,
``reg_ack`` is low, and the PHY transmit ports send ALIGN. Every port is
ready within 16 cycles of its clock after the reset pin rises; an access
offered in the first cycle after the reset ends is accepted as soon as its
ready is high and is never lost.

Transport ports
---------------

Port 0 (``tp0_``) serves lanes 0 and 1, port 1 (``tp1_``) lanes 2 and 3. In
each beat the ``lane`` bit selects the lower (0) or upper (1) lane of the
port. All transport signals are synchronous to clk.

================== ===== ======================================================
Port               Dir   Description
================== ===== ======================================================
tpN_tx_valid       in    A transmit beat is offered.
tpN_tx_ready       out   The port takes beats. High whenever the core is out of
                         reset and no lane is in BIST, never low for one lane
                         alone.
tpN_tx_data[63:0]  in    Two dwords of one frame; [31:0] is the earlier dword.
tpN_tx_lane        in    Lane of the beat within the port.
tpN_tx_sof         in    The beat holds the first dword of a frame.
tpN_tx_eof         in    The beat holds the last dword of a frame.
tpN_tx_last        in    With eof, the frame ends on data[31:0]; data[63:32]
                         is not used. Ignored without eof.
tpN_tx_lane_ready  out   [1:0], registered. Bit i high: lane i of the port has
                         room for every beat that can still be in flight. It
                         stays high for a disabled lane, whose beats are
                         dropped.
tpN_rx_valid       out   A receive beat is offered.
tpN_rx_ready       in    The transport takes the offered beat.
tpN_rx_data[63:0]  out   Two dwords of one received frame.
tpN_rx_lane        out   Lane of the beat within the port.
tpN_rx_sof         out   First dword of a frame.
tpN_rx_eof         out   Last dword of a frame.
tpN_rx_last        out   With eof, the frame ends on data[31:0].
tpN_rx_lane_ready  in    [1:0]. Bit i high: the transport has room for beats of
                         lane i.
================== ===== ======================================================

A beat moves when ``valid`` and ``ready`` are both high at a clock edge.
A frame is 1 to 262 dwords of payload; the lane appends its CRC. Frames of the
two lanes interleave beat by beat in both directions, and the beats of one
lane are in order.

Transmit rules:

* The transport offers a beat for lane i only while ``tx_lane_ready[i]`` is
  high, with one allowance: because the transport registers the bit, it may
  still offer at most one beat for lane i in each of the first two cycles in
  which ``tx_lane_ready[i]`` is low at the port. The spine keeps room for
  those two beats and for its own pipeline.
* A frame must start with ``sof`` and end with ``eof``; a beat with both is a
  frame of one or two dwords.
* Beats for a disabled lane are dropped, a whole frame at a time, and each
  dropped beat is counted in that lane's ``DROPPED_BEATS``. The enable of a
  lane takes effect on the transmit stream only at a frame boundary: a frame
  that started while the lane was enabled is taken whole, and one that
  started while it was disabled is dropped whole. After a core reset the
  spine drops beats until the next ``sof``, and counts them too. A FLUSH
  while the transport is sending a frame for the lane drops the rest of
  that frame from the write on, also when the flush waits for a received
  frame, and counts its beats. That frame is never sent. While a flush of
  the lane waits, the spine passes nothing to the lane, so
  ``tx_lane_ready[i]`` can stay low until the flush has been carried out.

Receive rules:

* The spine offers a beat of lane i only while ``rx_lane_ready[i]`` is high,
  round robin between the two lanes when both have data and room. An offered
  beat stays on the port, unchanged, until ``rx_ready`` is high.
* The spine samples ``rx_lane_ready`` through a register, so after the
  transport lowers bit i it can still be offered up to two beats of lane i.
  The transport must take them.
* Only frames whose CRC was good are delivered, without their CRC, each
  frame whole and in the order received.

PHY ports
---------

``phyN_`` stands for ``phy0_`` to ``phy3_``, lane N. Lanes 0 and 1 face the
left edge and lanes 2 and 3 the right edge. All PHY signals are synchronous
to clk.

=================== ===== ======================================================
Port                Dir   Description
=================== ===== ======================================================
phyN_rx_valid       in    A received dword is presented, for one cycle.
phyN_rx_dword[31:0] in    The dword. Byte 0 is [7:0].
phyN_rx_prim        in    The dword is a primitive (its byte 0 was a K28.5).
phyN_tx_ready       in    Transmit slot: the PHY takes tx_dword in this cycle.
phyN_tx_dword[31:0] out   The dword for the next slot, held until taken.
phyN_tx_prim        out   The transmit dword is a primitive.
phyN_link_up        in    Link status from the PHY. While low the lane is
                          closed and sends ALIGN.
=================== ===== ======================================================

The PHY offers 8 slots in every 15 cycles in each direction (600 M dwords/s
at 1.125 GHz). The slot pattern repeats every 15 cycles and never leaves more
than one cycle without a slot between two slots, so every period holds one
pair of adjacent slots. Received dwords follow the same kind of pattern. The
lane loads its transmit register in every cycle in which ``tx_ready`` is
high, so the dword offered in a slot is taken exactly once.

Dwords on the link
~~~~~~~~~~~~~~~~~~

Primitives have byte 0 equal to 0xBC and are coded as below. The codes
differ from each other in at least eight bits, so a dword corrupted in fewer
bits is never taken for another primitive. A primitive whose code is not in
the table is invalid: it is ignored outside a frame, and inside a frame it
makes the frame errored.

==================== =========== ==============================================
Primitive            Code        Meaning
==================== =========== ==============================================
ALIGN                0x52E6B4BC  Idle fill while the connection is open or the
                                 lane is not ready.
OPEN                 0xF2A74DBC  Idle fill while the lane is ready and its
                                 connection is closed; also the open burst.
SOF                  0x269E0DBC  Start of a new frame.
SOF_R                0x651327BC  Start of the first frame replayed after a NAK.
EOF                  0xA6A3A4BC  End of frame.
ACK                  0x0C5C7FBC  The oldest frame without a response was good.
NAK                  0x128B2FBC  The oldest frame without a response was bad or
                                 discarded.
RRDY                 0x892F90BC  One frame of receive credit.
CREDIT_BLOCKED       0x1818E8BC  No more credit will be given in this
                                 connection.
DONE_NORMAL          0x5D9DC9BC  No more frames in this connection.
DONE_ACK_NAK_TIMEOUT 0x953198BC  Ends the connection after a response timeout.
DONE_CREDIT_TIMEOUT  0x0ED904BC  Ends the connection after a credit timeout.
CLOSE                0x81E74EBC  Closes the connection.
==================== =========== ==============================================

A frame on the link is SOF (or SOF_R), the payload dwords, one CRC dword and
EOF. ACK, NAK, RRDY and CREDIT_BLOCKED may be sent between the dwords of a
frame; they are not part of it. ALIGN and OPEN are never sent inside a frame.
The link can corrupt the bits of a dword but not its primitive flag, so a
corrupted primitive arrives as an invalid primitive.

A frame is errored when it holds an invalid primitive or any primitive other
than the four above, when it is longer than 263 dwords, when it has no
payload dword (SOF, CRC and EOF, or SOF and EOF), or when it begins with a
data dword outside a frame (the remains of a corrupted SOF). A frame without
EOF ends, errored, at the next SOF, SOF_R, ALIGN, OPEN, DONE or CLOSE, and a
SOF or SOF_R then starts the next frame. Every errored frame is answered
with NAK, except one that has neither its SOF nor its EOF: that one gets no
response, because it may be the remains of something other than a frame, but
it still puts the receiver in DISCARD.

The CRC is CRC-32 with the polynomial 0x04C11DB7, seeded with 0xFFFFFFFF at
SOF, taken over the payload dwords bit 31 first, without reflection, and
sent complemented. Payload and CRC dwords are scrambled by XOR with the SAS
scrambler sequence (LFSR x^16 + x^15 + x^13 + x^4 + 1, parallel 32-bit form),
which restarts at every SOF or SOF_R and advances once for each payload or
CRC dword. Its first two masks are 0xC2D2768D and 0x1F26B368. The reference
model (model/sll_ref.py) is the authority for both; tests/cases holds its
check values.

Connection
~~~~~~~~~~

Each lane holds one connection at a time with its far end. Both ends follow
the same rules.

============= ================================================================
State         Behaviour
============= ================================================================
CLOSED        Not ready: disabled, link down, in BIST or in the quiet time.
              Sends ALIGN, ignores what it receives.
OPENING       Ready (enabled and link up) and closed. Sends OPEN in every slot.
              On receiving OPEN it enters OPEN, and it ignores everything
              else.
OPEN          Sends the open burst (four OPEN) first, filling with OPEN
              until the burst is out, then frames, responses, credit and
              ALIGN fill. A received OPEN is ignored.
DONE_SENT     Has sent DONE; still receives frames and answers them, and still
              takes responses, until the far end's DONE arrives. A received
              OPEN is ignored, because OPENs sent while the far end was
              OPENING can still be on the link.
CLOSE_SENT    Has sent CLOSE and waits for the far end's CLOSE. Everything
              but CLOSE and OPEN is ignored, so a DONE that crossed the CLOSE
              is dropped, and an OPEN counts only after a valid dword other
              than OPEN has arrived in the connection.
============= ================================================================

The connection starts at a lane when it receives OPEN while OPENING. Credit,
ACK balance, the skip count and the receiver's discard state start at zero in
every connection. Frames that are still unacknowledged in the window from the
previous connection are sent again from the oldest, each with SOF. A frame
whose SOF had not reached the PHY transmit port when its connection ended was
not sent. It is not sent again with them, and it starts with SOF when the lane
may next start a new frame, ahead of the frames queued behind it.

The connection ends in one of these ways:

* Normal. When the lane is disabled, when the far end's DONE has arrived, or
  when a CREDIT_BLOCKED has arrived and the lane has no credit, the lane
  starts no new frame and sends DONE_NORMAL once its window is empty. Frames
  already in the window are still replayed after a NAK.
* Timeout. When a response timeout or a credit timeout expires, the lane
  sends DONE_ACK_NAK_TIMEOUT or DONE_CREDIT_TIMEOUT as soon as the frame in
  progress has ended, and from then on ignores ACK, NAK and RRDY, without
  counting them in ``PROTOCOL_ERRORS``, until the connection has closed.
* Having sent DONE and received the far end's DONE (in either order), the
  lane sends CLOSE. On receiving CLOSE after sending it, the lane is closed.
* CLOSE received in OPEN or DONE_SENT ends the connection at once. The lane
  queues its own CLOSE 3 cycles after the far end's CLOSE was presented at
  the PHY receive port, one cycle later for each OPEN or CLOSE presented in
  the cycles directly after it, and is closed from then on. Its CLOSE is at
  the PHY transmit port 2 cycles after it was queued, or 3 when
  ``phyN_tx_ready`` is low in the cycle after. An OPEN presented at the PHY
  receive port from the cycle in which the lane's CLOSE is queued, 2 or 3
  cycles before that CLOSE is at the PHY transmit port, opens the next
  connection. An earlier OPEN is ignored.
* OPEN received in CLOSE_SENT after any valid dword other than OPEN has
  arrived in the connection counts as the far end's CLOSE and as the OPEN
  of the next connection. An OPEN that comes before any such dword belongs
  to the far end's OPENING fill or open burst for the connection that is
  closing, and is ignored.
* OPEN received in OPEN or DONE_SENT after any valid dword other than OPEN
  has arrived in the connection means that the far end has closed or been
  reset without a CLOSE. The lane ends the connection at once, as if CLOSE
  had arrived. The far end's OPENING fill and open burst all arrive before
  anything else on an in-order link, so they are ignored however long the
  link is. An invalid primitive does not count as a valid dword here.
* DONE_SENT and CLOSE_SENT each have a timeout. When it expires, the lane
  sends CLOSE (from DONE_SENT) or closes without it (from CLOSE_SENT).

When a received CLOSE or a far reset ends the connection while the lane is
sending a frame, the frame stops, and CLOSE follows after at most one ALIGN,
or two when an OPEN or CLOSE is presented in the cycle after the dword that
ends the connection.
A frame that is being received at that moment is errored and counted in
``RX_ERRORS``. Its NAK may go out ahead of the lane's CLOSE or not at all, and the far end,
which is closing or opening again, ignores it.

When ENABLE is cleared while the lane is OPENING, the lane closes at once,
also in the cycle in which the far end's OPEN arrives. A far end that has
already opened on the lane's OPEN fill then stays open until it ends that
connection itself or the lane's next OPENs reach it as a far reset.

After a close by CLOSE or by a far reset, a lane that is still ready is
OPENING again at once, and so it is after a CLOSE_SENT timeout once a valid
dword other than OPEN has arrived in the connection. A CLOSE_SENT timeout in
a connection that has received nothing but OPEN starts the quiet time below,
because the far end's OPENING fill and open burst for that connection can
still be on the link.

The link delay, from one end's PHY transmit port to the other end's PHY
receive port, must be at most 400 cycles (355 ns) each way. No dword on the
link says which connection it belongs to, so both ends use this bound to
keep the OPENs of an earlier connection out of a new one. After a core
reset, a fall of ``link_up``, BIST, ENABLE cleared while OPENING, or a
CLOSE_SENT timeout in a connection that has received nothing but OPEN, the
lane stays CLOSED and sends ALIGN for a quiet time of 848 cycles. The count
starts in the cycle in which its link is up and BIST is off, or in the
cycle after the timeout, and a new reset, fall of ``link_up`` or BIST
selection starts it again. ENABLE written 1 during the quiet time takes
effect when it ends. The 848 cycles
are the round trip at the bound and 48 cycles for the far end's decode, open
burst and transmit pipeline, so every OPEN that the far end sent before it
received the lane's ALIGN or CLOSE has arrived, and has been ignored, by
the time the lane is OPENING. A far end that was in a connection takes the
lane's next OPEN as a far reset, closes, and opens on the lane's fill. A far end of
another design must keep the same rule with the same bound.

Timeouts count ticks of the 1 us timebase against the lane's
``LANE_TIMEOUT`` register. At the reset values (1,000 ticks of 1,125 cycles)
a timeout expires after 998 to 999 us at 888 ps. The response timer of a
frame starts when its EOF is sent and stops at its response. A NAK that is
taken stops the timer of every frame in the window, and each starts again
when the EOF of that frame's replay is sent. The credit timer runs while a
complete frame waits with no credit. It stops at every RRDY that the lane
takes, also one whose frame starts in the cycle in which it is decoded, and
starts from zero when a frame next waits with no credit. The DONE and CLOSE timers run
in those states.

Credit
~~~~~~

The receive buffer holds 1,024 dwords, used as a ring, which is three frames
of the largest size (263 dwords with the CRC). Each frame is stored from a
word boundary behind a length dword, so a frame of the largest size takes
132 words, and each outstanding credit reserves 132 words. The receiver grants an RRDY whenever fewer than three
credits are outstanding and the free space, less the reservations, still
holds a frame of the largest size. A frame takes its space from its SOF and
releases its reservation at its EOF, so a short frame ties up only the dwords
that it holds. Its space is freed as its dwords are delivered to the spine,
or at once when it is discarded. At most three frames of credit are therefore
outstanding, and a long frame that is being delivered does not stop credit
for the short frames behind it. The transmitter adds one credit for each RRDY
and spends one for each frame that it starts, and starts a frame only with
credit. RRDYs in excess of three are ignored.

A frame that arrives with no RRDY left unmatched is judged when its SOF is
decoded, two cycles after the SOF arrives at the PHY receive port. It is
taken as if a credit had been granted for it only if the used words plus 132
words for it and for each outstanding credit fit in 512. Otherwise none of
it is written, it is answered with NAK at its end, and the receiver enters
DISCARD, as for an errored frame. A frame that is written without an RRDY
uses none. An RRDY that reaches the PHY transmit port up to 5 cycles after
the SOF of a frame arrived, plus 2 cycles for each ACK or NAK sent in
between, can still be matched to that frame. Counted at the ports, the
next RRDY after it can then be a fourth one outstanding. The used-word count runs from
0 (empty) to 512 (full), so a full ring is never taken for an empty one, and
the idle check reads that count.

The lane keeps ``txf_ready`` high only while the finished frames that it
holds, plus five (the dword of this cycle and the four still in flight, each
possibly a whole frame), fit in its queue of eight, and while the words of
finished frames waiting to be sent leave room for those five dwords below its
limit of 384. A frame that has started is always taken whole. While the lane
is disabled its queue does not drain, so only the queue and buffer space
limit ``txf_ready`` then, and the spine can finish the frame it has taken.

CREDIT_BLOCKED is sent once in a connection, when no RRDY is granted and
unused, the words stored leave no room for a frame of the largest size, and
no dword has been delivered to the spine for 256 cycles. A frame in progress
counts here with the words it holds so far, and it does not hold back
CREDIT_BLOCKED even when it used the last credit. From then on the lane grants
no RRDY in that connection, even when its ring drains.

Acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame gets exactly one response, ACK or NAK, in the order the frames
were received, except a frame that the end of its connection cuts (see
Connection) and one that has neither its SOF nor its EOF. The receiver is in
one of two states:

* ACCEPT: a good frame (SOF or SOF_R) is stored and answered with ACK. An
  errored frame or one with a bad CRC is discarded, answered with NAK, and
  the receiver enters DISCARD.
* DISCARD: a frame that starts with SOF is discarded and answered with NAK,
  whatever its CRC. A good frame that starts with SOF_R is stored, answered
  with ACK, and the receiver returns to ACCEPT; a bad one gets NAK and the
  receiver stays in DISCARD.

The transmitter keeps every frame in its window until ACK. An ACK retires the
oldest frame. A NAK marks a replay: the frame in progress is finished, and
the next frame sent is the oldest unacknowledged one, with SOF_R, followed by
the rest of the window with SOF. The responses still due for frames sent
after the NAKed one are NAKs by the rule above; the transmitter counts them
(the skip count) and ignores them. A NAK during a replay starts the replay
again from the oldest frame. An ACK while the skip count is not zero is a
protocol error; it is ignored and counted in ``PROTOCOL_ERRORS``.

The window holds 32 frames (``WINDOW_DEPTH``). A new frame starts only with credit, a free
window entry and a whole frame in the replay buffer.

The rules keep frames in order and lose none, whatever single dword of a
connection the link corrupts. They also hold when either end is reset, loses
its link or is disabled while OPENING, at any time, on a link within the
bound given under Connection, and for every setting of the timeouts. A
frame can be delivered twice across a connection that ended on a timeout,
a reset or a link loss, because a lost ACK cannot be told from a lost
frame, and also within one connection when two dwords of it are corrupted. The transport layer above is expected to
drop the repeat. The link protocol model (model/sll_link.m) checks these
rules, and model/README.rst lists what it leaves out.

Fixed latencies
~~~~~~~~~~~~~~~

* A decoded ACK, NAK or RRDY changes the window, the credit and the decision
  to start the next frame in the same cycle. A frame can therefore start in
  the cycle in which the RRDY that gives its credit, or the ACK that frees
  its window entry, leaves the decoder.
* Seen at the ports, a frame that waits only for credit or only for a free
  window entry has its SOF in the transmit register, ready for the next slot,
  at most 6 cycles after the RRDY or ACK that releases it was presented at the
  PHY receive port.
* The ACK or NAK for a received frame is at the PHY transmit port, ready for
  the next slot, at most 8 cycles after its EOF was presented at the PHY
  receive port, when no other response is waiting. Responses take the next
  slot even inside a frame.

Register port
-------------

=============== ===== ========================================================
Port            Dir   Description
=============== ===== ========================================================
reg_clk         in    Register port clock.
reg_rst_n       in    Register port reset.
reg_req         in    Request. Held high until reg_ack is high.
reg_write       in    1 for a write, 0 for a read. Held with reg_req.
reg_addr[11:0]  in    Byte address, a multiple of 4. Held with reg_req.
reg_wdata[31:0] in    Write data. Held with reg_req.
reg_ack         out   The access is done; for a read, reg_rdata is valid.
reg_rdata[31:0] out   Read data, valid while reg_ack is high.
=============== ===== ========================================================

An access is four-phase: raise ``reg_req`` with address, direction and data;
wait for ``reg_ack``; lower ``reg_req``; wait for ``reg_ack`` to fall before
the next request. Inputs and outputs are timed against reg_clk. An access
takes about 7 cycles of reg_clk. Unmapped addresses and unused bits read 0
and ignore writes, and unmapped addresses are acknowledged like any other.

Around a reset, ``reg_ack`` is low from the third reg_clk edge after
``reg_rst_n`` falls, or from the fourth if the fall comes in the setup
window of the first edge. Before that edge, an acknowledge that was already
in its synchronizer can still raise ``reg_ack``. After ``rst_n`` falls, an
acknowledge that was already on its way can still rise within four reg_clk
edges. In both cases it carries the data of the completed access.

Register map
~~~~~~~~~~~~

Lane registers sit at 0x100 + 0x40 * N for lane N. The 24 BIST results sit
at 0x400 + 4 * M, one for each macro M as numbered under Memory BIST.

====== ================ ==== ======== =========================================
Offset Name             Type Reset    Fields
====== ================ ==== ======== =========================================
0x000  ID               RO   534C4C31 Block identifier.
0x004  CONTROL          RW   0        [0] BIST_SELECT: request BIST; reads the
                                      value in force.
0x008  STATUS           RW1C 0        [0] BIST_SELECTED (RO), [1] BIST_REFUSED,
                                      [2] ENABLE_REFUSED, [3] FLUSH_REFUSED.
0x00C  TIMEBASE         RW   1124     [15:0] one tick every TIMEBASE + 1
                                      cycles.
0x010  BIST_CONTROL     WO   0        [0] START, [1] CHECKER: background
                                      0x5555... and 0xAAAA... in place of all
                                      zeros and all ones. Reads 0.
0x014  BIST_STATUS      RO   0        [0] BUSY, [1] DONE, [2] FAIL,
                                      [31:8] FAIL_MAP, one bit a macro.
0x100  LANE_CONTROL     RW   0        [0] ENABLE, [1] FLUSH (write 1, reads 0).
0x104  LANE_TIMEOUT     RW   1000     [15:0] timeout in ticks. At 0 every
                                      timer expires as soon as it starts.
0x108  LANE_STATUS      RO   0x10     [2:0] STATE (0 CLOSED, 1 OPENING, 2
                                      OPEN, 3 DONE_SENT, 4 CLOSE_SENT),
                                      [3] LINK_UP, [4] IDLE, [13:8] WINDOW
                                      (frames sent and not yet
                                      acknowledged), [17:16] CREDIT
                                      (transmit credit, 0 in CLOSED and
                                      OPENING, held in CLOSE_SENT).
0x10C  TX_FRAMES        WC   0        [15:0] frames acknowledged.
0x110  RX_FRAMES        WC   0        [15:0] frames stored.
0x114  RX_ERRORS        WC   0        [15:0] received frames answered with
                                      NAK, counted when the NAK is decided.
0x118  NAKS_RECEIVED    WC   0        [15:0] NAKs taken (not skipped).
0x11C  TIMEOUTS         WC   0        [15:0] response or credit timeouts,
                                      counted when the timeout expires.
0x120  DROPPED_BEATS    WC   0        [15:0] transmit beats dropped.
0x124  PROTOCOL_ERRORS  WC   0        [15:0] unexpected responses.
0x400  BIST_RESULT      RO   0        [7:0] FIRST_FAIL_ADDRESS, [8] FAIL,
                                      [9] VALID. One for each macro, up to
                                      0x45C.
====== ================ ==== ======== =========================================

WC counters count up to 0xFFFF and stay there; a write of any value clears
the counter. RW1C bits are cleared by writing 1. A write of TIMEBASE or
LANE_TIMEOUT applies at once. Running timers keep their count and are
compared with the new LANE_TIMEOUT, so a count already past it expires, and
a TIMEBASE below the divider's count gives a tick at once. LANE_STATUS reads
0x10 out of reset (CLOSED and IDLE), with LINK_UP following the lane's
``phyN_link_up`` pin. FLUSH is judged on the lane's state before the write,
so one write that sets ENABLE and FLUSH on a disabled, closed lane flushes
it and then enables it, and one that clears ENABLE and sets FLUSH on an
enabled lane disables it and refuses the flush.

Requests that meet on one register or resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ==========================================
Case                                 Outcome
==================================== ==========================================
A counter is written in the cycle in The clear is applied and the event of
which its event occurs               that cycle is counted, so it reads 1.
BIST_SELECT written 1 while any lane Refused: BIST_SELECT stays 0 and
is enabled or not idle               BIST_REFUSED is set.
ENABLE written 1 while BIST_SELECT   Refused: ENABLE stays 0 and
is 1                                 ENABLE_REFUSED is set.
FLUSH written while the lane is      Refused: nothing is flushed and
enabled or its connection not CLOSED FLUSH_REFUSED is set.
FLUSH taken while the transport has  The flush waits until the transport has
taken the first beat of a received   taken that frame's last beat, so the
frame of the lane but not its last   frame ends whole. Until then the lane
                                     stays closed, also when ENABLE is
                                     written 1. Transmit frames that start
                                     meanwhile with ENABLE set are taken, or
                                     held back by ``tx_lane_ready``, and
                                     are sent once the lane has opened
                                     after the flush.
START while BUSY, or while           Ignored.
BIST_SELECT is 0
BIST_SELECT written 0 while BUSY     The run is abandoned; BUSY and DONE fall
                                     and the results keep VALID at 0.
BIST_SELECT cleared from 1           Every lane's buffers, window and credit
                                     are cleared, as by FLUSH. A write of 0
                                     while it reads 0 changes nothing.
A register read while hardware       The read returns the value before or
updates it                           after the update, never a mixture.
ENABLE cleared in mid-frame on the   The frame in progress is taken whole;
transmit stream                      later frames are dropped.
ENABLE set in mid-frame              That frame is dropped whole.
RRDY or ACK in the cycle of a frame  The start uses the updated credit and
start decision                       window (same-cycle decision).
RRDY decoded in the cycle in which   The RRDY is taken, the frame starts and
the credit timeout expires           no timeout follows.
ACK or NAK decoded in the cycle in   The response is taken and that frame does
which its frame's response timer     not time out. A response decoded in a
expires                              later cycle is ignored, and the timeout
                                     ends the connection.
NAK during a replay                  The replay starts again from the oldest
                                     frame after the frame in progress.
==================================== ==========================================

A lane is idle when its connection is CLOSED, its window, replay buffer and
receive buffer are empty, and the spine holds no beat and no open frame for
it.

Memory BIST
-----------

One March C- sequencer in the spine tests all 24 macros in parallel at the
core clock. Each macro sits in a collar that, while BIST is selected, feeds
the sequencer's address, data and write enable to the macro in place of the
functional ones, compares every word read with the expected pattern, and
keeps a fail flag and the address of the first failing read. The pass is
the six elements below, 2,560 operations on each macro. A value of 0 stands
for the background (all zeros, or 0x5555555555555555 with CHECKER) and 1 for
its complement.

======= ========= ===================
Element Addresses Operations
======= ========= ===================
M0      0 to 255  write 0
M1      0 to 255  read 0, write 1
M2      0 to 255  read 1, write 0
M3      255 to 0  read 0, write 1
M4      255 to 0  read 1, write 0
M5      0 to 255  read 0
======= ========= ===================

Both operations of an element are made on one address before the next
address. The collar's test mux sits on the macro's inputs and its comparator
only loads the read data, so test access adds no cycle to a functional
access: with BIST_SELECT at 0, a word addressed in a read slot reaches the
lane's logic in the next cycle, as it would without the collar.

Running a pass
~~~~~~~~~~~~~~

1. Write LANE_CONTROL.ENABLE to 0 for every lane and read LANE_STATUS until
   IDLE is 1 for all four. Use FLUSH to drop frames that you no longer need.
2. Write CONTROL with BIST_SELECT set and read STATUS. BIST_SELECTED must
   read 1. If BIST_REFUSED is set instead, a lane was still enabled or not
   idle. Clear the bit by writing 1 and begin again at step 1.
3. Write BIST_CONTROL with START set, and CHECKER set for the checkerboard
   background (0x1 or 0x3).
4. Read BIST_STATUS until DONE is 1. BUSY is 1 from START until DONE rises,
   which is within 3,000 core cycles (2.66 us) of START.
5. Read FAIL and FAIL_MAP in BIST_STATUS, and the BIST_RESULT of each macro.
6. Go back to step 3 for the other background, or write CONTROL with
   BIST_SELECT clear to leave BIST.

After BIST is left the macros hold the March data and every lane starts
empty. The results of the last completed pass stay readable, with DONE and
VALID at 1, until the next START or a core reset. START clears them, so
during a pass every BIST_RESULT and FAIL_MAP read 0.

Results
~~~~~~~

=========== ====== ================== ========================================
Register    Bits   Field              Meaning
=========== ====== ================== ========================================
BIST_STATUS [0]    BUSY               A pass is running.
BIST_STATUS [1]    DONE               The last pass has completed and its
                                      results are valid.
BIST_STATUS [2]    FAIL               OR of the 24 bits of FAIL_MAP.
BIST_STATUS [31:8] FAIL_MAP           Bit 8 + M is the FAIL bit of macro M.
BIST_RESULT [7:0]  FIRST_FAIL_ADDRESS Word address, 0 to 255 within the
                                      macro, of the first read of the pass
                                      that returned a wrong word, in time
                                      order. 0 when FAIL is 0.
BIST_RESULT [8]    FAIL               At least one read of the macro returned
                                      a wrong word.
BIST_RESULT [9]    VALID              Equal to DONE.
=========== ====== ================== ========================================

Macro M = 6 * N + B is bank B of lane N, and its BIST_RESULT is at
0x400 + 4 * M.

== ============================= ===== ===== ===== =====
B  Macro (SRAM wrapper in lane)  Lane  Lane  Lane  Lane
                                 0     1     2     3
== ============================= ===== ===== ===== =====
0  replay bank 0, words 0 to 255 0x400 0x418 0x430 0x448
   (``u_tx/u_replay0``)
1  replay bank 1, words 256 to   0x404 0x41C 0x434 0x44C
   511 (``u_tx/u_replay1``)
2  replay bank 2, words 512 to   0x408 0x420 0x438 0x450
   767 (``u_tx/u_replay2``)
3  replay bank 3, words 768 to   0x40C 0x424 0x43C 0x454
   1,023 (``u_tx/u_replay3``)
4  receive bank 0, words 0 to    0x410 0x428 0x440 0x458
   255 (``u_rx/u_receive0``)
5  receive bank 1, words 256 to  0x414 0x42C 0x444 0x45C
   511 (``u_rx/u_receive1``)
== ============================= ===== ===== ===== =====

A fault of one cell, or a coupling fault in which one cell disturbs another,
changes only the word that holds the faulty or disturbed cell, and every
read compares one word. The first failing address of such a macro is
therefore the address of that word, whichever element catches the fault
first. The result does not say which element or bit failed.

While ``scan_mode`` is high the chip enables of the macros are held low, so
a pass run in that state reports FAIL for every macro. START while BUSY, START with
BIST_SELECT clear, and BIST_SELECT cleared during a pass are covered under
requests that meet on one register or resource. A CHECKER written with a
START that is ignored takes no effect on the pass that is running.

Scan
----

============== ===== =========================================================
Port           Dir   Description
============== ===== =========================================================
scan_en        in    Shift enable for every chain and clock gate test enable.
scan_mode      in    Test mode: holds the SRAM chip enables low.
scan_in[42:0]  in    Chain inputs: [8N+7:8N] lane N, [41:32] spine clk,
                     [42] spine reg_clk.
scan_out[42:0] out   Chain outputs, same order.
============== ===== =========================================================

Every chain holds at most 600 flops, inverts (the ASAP7 scan flop has only an
inverted output), and stays inside one lane or the spine. The chain list in
doc/scan_chains.rst gives each chain's length and its first and last flop.

Lane partition ports
--------------------

This section is for integration of ``sll_lane`` into ``sll_top``. Every lane
input except ``phy_tx_ready`` and ``bist_sel`` is registered in the lane, and
every output comes from a flop.

==================== ===== ===================================================
Port                 Dir   Description
==================== ===== ===================================================
clk                  in    Core clock.
rst_n                in    Core reset, synchronous to clk, registered once.
phy_*                      As the top's ``phyN_`` ports.
txf_valid            in    A transmit dword from the spine.
txf_dword[31:0]      in
txf_sof, txf_eof     in    First and last payload dword of a frame.
txf_ready            out   The spine may send in this cycle; after it falls
                           the lane still takes 4 dwords.
rxf_valid            out   A received payload dword to the spine.
rxf_dword[31:0]      out
rxf_sof, rxf_eof     out
rxf_ready            in    The spine takes dwords. The lane sends at most
                           one dword for each cycle in which rxf_ready is
                           high, in the second cycle after it.
cfg_enable           in    LANE_CONTROL.ENABLE, held low while a flush of
                           the lane waits for a received frame to end.
cfg_timeout[15:0]    in    LANE_TIMEOUT.
cfg_flush            in    One-cycle pulse: clear buffers, window and credit.
                           rxf_valid is low from the second cycle after it
                           until a new frame is committed.
tick                 in    One-cycle pulse every microsecond.
sts_state[2:0]       out   Connection state.
sts_idle             out   Lane idle (its own part).
sts_link_up          out
sts_window[5:0]      out
sts_credit[1:0]      out
sts_tx_frame         out   One-cycle event pulses for the counters.
sts_rx_frame         out
sts_rx_error         out
sts_nak              out
sts_timeout          out
sts_protocol_error   out
bist_sel             in    Static test select, unregistered.
bist_cmd_valid       in    One command a cycle from the BIST controller.
bist_cmd_write       in    1: write the pattern; 0: read and compare.
bist_cmd_addr[7:0]   in
bist_cmd_data[1:0]   in    [0] pattern value (0 background, 1 complement),
                           [1] checkerboard.
bist_cmd_clear       in    Clear the collars' results before a run.
bist_res_sel[2:0]    in    Selects collar 0 to 5.
bist_res_fail        out   Result of the selected collar, two cycles later.
bist_res_addr[7:0]   out
scan_en, scan_mode   in
scan_in[7:0]         in
scan_out[7:0]        out
==================== ===== ===================================================
