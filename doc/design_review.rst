Burnisher-SLL design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
fault that they showed is listed here with its failing case, its severity,
the fix or the reason why there is none, and the test or run that covers it.

Severity is high when the case loses or corrupts data, hangs a lane, or
misses a target or a sign-off check. It is medium when the wrong result is
confined to one access around a reset. It is low when a limit of the design
can be broken only by a sequence that the rest of the design prevents, and
no data is lost.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Fault and failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A receive port that merges whole frames cannot carry two lanes at line
       rate. Lanes 0 and 1 both receive back-to-back maximum frames, which
       needs about 1.06 dwords a cycle from the port, but a whole-frame merge
       moves one lane at one dword a cycle. The receive buffers fill, RRDY
       stops, and each lane falls to about 570 to 580 M dwords/s. Short
       frames waiting behind a maximum frame of the partner lane fall to
       about 60% of line rate.
     - high
     - ``tpN_rx`` merges beat by beat, each beat tagged with its lane, so a
       port carries up to 2 dwords a cycle.
     - * workload, with both lanes of each port at line rate and
         ``bench_lane_mdps`` at least 600
       * mixed
   * - R2
     - One blocked lane stops its partner on ``tpN_tx``. The far end of lane
       0 withholds RRDY, lane 0's replay buffer and ingress FIFO fill, and
       ``tpN_tx_ready`` falls while a lane 0 beat is offered. Lane 1 then
       gets no beats although it has credit. Beats queued for a disabled
       lane have the same effect.
     - high
     - A registered ``tpN_tx_lane_ready[1:0]`` is high while that lane's
       ingress has room for every beat still in flight, and the transport
       offers beats only for a lane whose bit is high. Beats for a disabled
       lane are dropped and counted.
     - * mixed, with one far end withholding credit while its partner
         keeps line rate
       * connection, with a lane disabled under traffic
   * - R3
     - A registered ``phy_tx_ready`` cannot serve adjacent PHY slots, and 8
       slots in 15 cycles always include an adjacent pair. The dword taken
       in cycle 12 is still on the port in cycle 13, so the PHY takes it
       twice (a CRC error, or a duplicated ACK or RRDY), or the lane skips
       the slot and reaches only 525 M dwords/s.
     - high
     - ``phy_tx_ready`` drives the load enable of the transmit register in
       the same cycle, with the next dword staged behind it. It is exempt
       from the rule that lane inputs are registered.
     - * workload, with slot patterns that include adjacent slots, checked
         dword by dword against the reference model
       * sign-off's slack check on the lane budget of ``phy_tx_ready``
   * - R4
     - Case analysis on a flop output can select the wrong mode. The BIST
       select flop maps to the ``SDFH`` scan flop, which has only QN. If
       synthesis puts the inverter after QN, a 0 on the flop output means
       BIST selected, and func mode times the BIST legs and never the
       functional SRAM path.
     - high
     - Case analysis goes on the lane's ``bist_sel`` port and, at the top,
       on the output of a kit buffer that the RTL instantiates for it, with
       the logical value.
     - * the lane's case-analysis check (``make check-case``), which shows
         the functional arcs of the six test muxes enabled in func and the
         BIST arcs in bist, and fails on an inverted value on ``bist_sel``
       * the top's case-analysis check (``make check-case-top``), which reads
         the propagated value at every lane's ``bist_sel``, ``scan_en`` and
         ``scan_mode`` pin in func, bist and shift, requires
         ``u_spine/u_bist_sel_buf/Y`` to be the only driver of the four
         selects and a non-inverting kit buffer behind the select register,
         and fails on an inverted value there
   * - R5
     - A synchronous reset does not reach registers behind a closed clock
       gate. A core reset arrives in mid-traffic with ten window entries
       valid. No enable fires during the reset, so the gated entries see no
       edge, and after the reset the stale entries time out and replay stale
       addresses. In a four-state simulation those flops stay unknown.
     - high
     - ``sll_clock_gate`` opens while its domain's reset is asserted, and
       the minimum reset length covers the gate's latch cycle.
     - * resets, with a core reset in mid-traffic and no frame, replay or
         timeout from before it
       * the four-state reset simulation
   * - R6
     - Entering BIST with buffered frames destroys data that the lane still
       uses. Two frames are unacknowledged and a frame is open on
       ``tp0_rx`` when software disables the lanes and starts BIST. March C-
       overwrites all six macros, the open frame completes with wrong
       payload, and a replay sends overwritten words with a bad CRC. A lane
       enabled during BIST reads test data as frames.
     - high
     - The BIST select is accepted only while every lane is disabled and
       idle, lane enables are refused while it is set, and leaving BIST
       clears every lane's pointers, window and credit state.
     - bist, which asks for BIST with a lane busy (refused) and after
       draining (accepted), enables a lane during BIST (refused), and runs
       traffic after leaving BIST
   * - R7
     - The register crossing acts on unreset flops while the other domain is
       held in reset. With ``reg_clk`` running and ``reg_rst_n`` released
       while ``rst_n`` is low and ``clk`` stopped, a random acknowledge flop
       raises ``reg_ack``, so a read returns garbage or a write is reported
       done. With ``reg_clk`` stopped, the core can act on a random request
       and write a random register.
     - high
     - Each reset pin is also synchronized into the other domain, and each
       side of the crossing treats the other side's handshake as low while
       that domain is in reset. Both clocks must run during either reset. A
       request made during a core reset waits until the core leaves reset.
     - * resets
       * reset_cycles, with each reset at its minimum length from a random
         state and in each cycle of a transfer
   * - R8
     - The SRAMs cannot be turned by 90 degrees. All 139 signal pins are on
       M4 along one 42 um edge under an M4 obstruction. Turned, the pins lie
       on one horizontal M4 line with no exit in the preferred direction,
       and the rows of macros along the lane's top and bottom edges needed
       that turn.
     - high
     - The SRAMs stand upright in R0 or MY, in three columns of two. The
       replay columns face each other across the transmit channel and the
       receive column faces the spine logic. M5 straps cross the macros' M4
       supply bars.
     - * the floorplan check, which reports the orientation and pin side of
         every macro
       * global routing of the lane without overflow at the channels
   * - R9
     - The budgets across the lane's spine edge used the whole period. The
       top's 444 ps, the lane's 414 ps and the 30 ps of uncertainty add up to
       exactly 888 ps, which leaves nothing for skew and 5% OCV between the
       spine's and the lane's clock branches (about 70 ps). Paths that meet
       both budgets fail when timed flat.
     - high
     - The lane's spine-edge port delay is 470 ps with 400 ps kept by the
       top, and its PHY port delay is 420 ps, which gives margins of 70 ps
       and 40 ps.
     - flat timing across both levels at SS and FF in every mode
   * - R10
     - The port delays were stated against an ideal clock. Port registers
       are 400 to 550 ps down the clock tree, so a ``tp*`` output launched
       at 550 ps cannot meet an output delay counted from the ideal edge.
     - high
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival``), which is the matched insertion that the
       requirements call for.
     - * sign-off's sdc and slack checks on the routed top
       * the insertion and skew script

Second review
-------------

A second review of the plan, on the same terms, showed five more faults. The
fixes adopted are specified in Burnisher-SLL interface.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Fault and failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A replay after a timeout within the same connection can lose a frame
       or hang the lane. ACK and NAK carry no tag and the window retires in
       order. A response timeout replays from the oldest frame, then the ACK
       that was only late arrives and retires a frame, and every response
       after it is matched to the wrong frame. In another case a SOF is
       corrupted while the sender has one credit left. The far end sees no
       frame and sends neither a response nor RRDY, so the sender's credit
       stays at zero.
     - high
     - A timeout ends the connection. The lane sends DONE with the timeout
       reason after the frame in progress, ignores ACK, NAK and RRDY, and
       closes. The next connection starts at the OPEN exchange with fresh
       credit and ACK balance, and sends the window again from the oldest
       frame. Data dwords outside a frame make an errored frame that is
       NAKed, which frees its receive slot. A frame can then be delivered
       twice across the two connections, and the transport layer drops the
       repeat.
     - * model/sll_link.m
       * timeouts, with an ACK that arrives after the response timeout
       * errors, with a corrupted SOF and one credit left
   * - S2
     - The ``tx_lane_ready`` rule cannot be met by a transport with
       registered outputs. The bit reaches the transport at 413 ps into the
       cycle, and ``tx_valid`` is due at the block by 445 ps, so the
       transport still presents beats after the bit falls and the ingress
       FIFO overflows.
     - high
     - The transport may offer up to two beats for a lane after it sees its
       bit low, and the spine reserves room for them and for its own
       pipeline stages.
     - mixed, with the transport using both late beats at every fall of
       ``tx_lane_ready``
   * - S3
     - Changing a lane's enable in mid-frame sends a truncated frame with a
       valid CRC. When ``ENABLE`` is cleared after the first beats of a
       frame, the remaining beats are dropped one by one, and the lane ends
       the frame with a CRC over what it received, so the far end stores a
       short frame as good. Setting ``ENABLE`` in mid-frame sends a frame
       without its first beats in the same way.
     - high
     - An enable change takes effect on the transmit stream only at a frame
       boundary. A frame that started while the lane was enabled is taken
       whole, and one that started while it was disabled is dropped whole.
       After a core reset the spine drops beats until the next ``sof``.
     - * connection, with the enable cleared and set in mid-frame
       * resets, with a core reset in the middle of a transmit frame
   * - S4
     - One lane can stop the other in the receive direction, because only
       transmit had a ready for each lane. When the transport has no room
       for lane 0 it holds ``tp0_rx_ready`` low, lane 1's beats wait behind
       the offered lane 0 beat, lane 1's receive buffer fills and its RRDY
       stops.
     - high
     - The transport drives ``tpN_rx_lane_ready[1:0]``, and the spine
       arbitrates only between lanes whose bit is high. The spine samples
       the bits through a register, so the transport takes up to two beats
       of a lane after it lowers that lane's bit.
     - rx_stall
   * - S5
     - A register read can be acknowledged with cleared data when the core
       is reset. The register side learns of a core reset through its own
       synchronizer, later than the core. A read whose acknowledge is on its
       way when ``rst_n`` is asserted is then completed with data that the
       core reset has already cleared.
     - medium
     - The read data holding register is not cleared by the core reset and
       is loaded only after the synchronized acknowledge. The core reset
       lasts at least 64 ``clk`` cycles, longer than the register side needs
       to see it.
     - * reset_cycles, with a core reset in each cycle of a read
       * resets

Later reviews
-------------

A later change to the architecture is reviewed in the same way before it is
accepted, and its faults are added here as new rows. Three changes went
through this: the receive buffer as a ring with credit by space, which
replaced three fixed slots after the workload run showed a receive rate of
580.9 M dwords/s in run B1 (a long frame held its slot for about 263 cycles
while two short frames filled the others), and the rule by which a late OPEN
ends a stale connection, added because a far end whose peer was reset
without CLOSE held its connection for ever, and the clock gate in front of
each SRAM, added after RTL freeze because sign-off's power report showed the
macros' clock pins drawing half of each lane's power in cycles without an
access (runs/r_w1_power_breakdown.rst). The reviewers had only the
requirements, the plan and the interface specification, and for the clock
gates also the change itself.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Fault and failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The first late OPEN rule counted 256 cycles from the connection
       start. With 150 cycles of link latency each way, the far end's burst
       still arrives at cycle 257, ends the connection, and the two ends
       then close and reopen every 300 cycles, so no maximum frame (497
       cycles on the link) ever completes.
     - high
     - The rule is armed by the first valid dword other than OPEN in the
       connection, since the far end's OPENING fill and burst arrive before
       anything else on an in-order link.
     - connection, with 150 cycles of link latency each way
   * - L2
     - A frame refused for lack of space got NAK but left the receiver in
       ACCEPT, so the frame sent right behind it was stored ahead of the
       replay of the refused one.
     - high
     - A frame refused for space puts the receiver in DISCARD, as an
       errored frame does.
     - errors, with a far end that overruns its credit
   * - L3
     - The fit test for a frame without credit needed its length, known
       only at EOF, while its dwords were written from SOF. A maximum frame
       arriving at a ring with 450 words used overwrote the oldest stored
       frame before it was refused.
     - high
     - The frame is judged at its SOF against the used words and the
       outstanding reservations, and a refused frame writes nothing.
     - errors, with a far end that overruns its credit
   * - L4
     - A full ring of 512 words has equal read and write addresses, as an
       empty one does, so a count taken from the addresses would read 0,
       grant three more credits and report the lane idle.
     - high
     - The used-word count runs from 0 to 512, and the idle status and
       CREDIT_BLOCKED read it.
     - rx_stall, with the ring filled to 512 words
   * - L5
     - The transmit writer's limits of eight finished frames and 384 waiting
       words could not hold under the rule that the lane takes four more
       dwords after ``txf_ready`` falls, since each can be a one-dword frame.
     - low
     - ``txf_ready`` stays high only while five more frames fit in the queue
       and five more dwords fit under the word limit.
     - mixed, with one-dword frames back to back
   * - L6
     - The checker added beside each SRAM gate (three flops and an
       assertion) would survive a plain Yosys synthesis, 72 flops over the
       24 wrappers, and its written assertion stops OpenSTA from reading the
       netlist.
     - high
     - None needed. Synthesis reads the RTL with assertions ignored, so the
       checker has no load and is removed; the synthesized lane holds none
       of its flops.
     - the lane's synthesis in every flow run (``make synth-lane``)
   * - L7
     - A failed assertion in an Icarus run prints an error and still exits
       with 0, so the SRAM clock assertion catches nothing in a bench that
       runs on Icarus and reads only the exit code.
     - low
     - The assertion is judged by sign-off's bench runs in Verilator, where a
       failed assertion fails the run. It was seen to fail there once with
       the gate enable tied high.
     - runs/r_w2_sram_clock_gating.rst
   * - L8
     - With the gate, the macro's read data holds between accesses, where the
       model scrambled it in every idle cycle before. A reader that took the
       read data one cycle late would now pass unless the same bank were
       read or written in between.
     - low
     - No change in the design. Every reader takes read data in the cycle
       after its read, and the latency bench checks each read at one cycle.
       The weakness of the benches stands, listed in the README.
     - ``make bist-latency``, the read latency bench
   * - L9
     - With the gate on the chip enable alone, no macro clock edge follows
       the last BIST read of a March pass. The March C- bench takes each
       read word at the macro's next clock edge, so the fault of macro 4 at
       word 255 went unseen by the bench, although ``BIST_RESULT`` flagged
       it.
     - low
     - The gate also opens in the cycle after each BIST read, which adds
       one edge a pass. In scan capture with BIST selected it adds idle
       edges that access nothing.
     - ``make bist-rtl``, ``make sram-clock`` (the ``no_compare_edge`` case)
   * - L10
     - The checker beside each SRAM gate began to compare one cycle after
       the lane's reset input was first seen high. Sign-off's gate-level
       runs of the top start every register at a random value and take the
       lane's reset through the spine's synchronizer, so the checker could
       start before any reset and compare two random bits: every seeded run
       of run W11's top stopped on it in its first cycle.
     - low
     - The compare now waits for a clock edge with reset asserted, and the
       two bits that start it are set to 0 by their declarations, which only
       simulation reads. Synthesis still removes the checker: the
       synthesized lane is the same netlist byte for byte.
     - sign-off's ``gatesim`` of the top, ``make sram-clock`` and
       ``sram-clock-bad``
