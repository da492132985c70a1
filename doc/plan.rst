Burnisher-SLL design plan
=========================

Burnisher-SLL is the SSP link layer of an enterprise SSD controller for four
SAS-4 lanes of 22.5 Gbaud, built in ASAP7 at 1.125 GHz with memory BIST and
full scan. Each lane is a hardened partition, ``sll_lane``, which is placed
four times around a vertical spine. The spine maps the four lanes onto two
x2 wide ports towards the transport layer and holds the register file, the
BIST controller and the timeout timebase. Together they form the subsystem
``sll_top``, about 100,000 placed cells and 24 SRAMs. You find the ports,
link rules, registers, resets and BIST procedure in Burnisher-SLL
interface.

Levels, clocks, resets and modes
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Level
     - Kind
     - Contents
   * - ``sll_top``
     - subsystem, sign-off level
     - spine logic (module ``sll_spine``) and the lane instances
       ``u_lane0`` to ``u_lane3``
   * - ``sll_lane``
     - hardened partition, sign-off level
     - one GDS, placed as R0, MX, MY and R180

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Clock
     - func and bist
     - shift
     - Reaches
   * - ``clk``
     - 888 ps
     - 10,000 ps
     - every SRAM, and every flop but those of the register port
   * - ``reg_clk``
     - 5,000 ps
     - 10,000 ps
     - the register-port side of the crossing in the spine

The two clocks are asynchronous. The 888 ps period is 1.126 GHz, slightly
faster than the 1.125 GHz target. Setup uncertainty is 30 ps and hold
uncertainty 10 ps in every mode. Cells and nets are derated by 5% early and
late, and the SRAMs by 10%, because their Liberty view is characterized at
the typical corner only. Constraints are written in ps and fF.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Domain
     - Synchronization
   * - ``rst_n``
     - ``clk``
     - two plain flops on ``clk`` in ``sll_reset_sync``, registered once
       more at each lane input, and also synchronized into ``reg_clk``
   * - ``reg_rst_n``
     - ``reg_clk``
     - two plain flops on ``reg_clk``, and also synchronized into ``clk``

Both resets are asynchronous at the pins, and no flop in the design has an
asynchronous reset, because ASAP7 has no scan flop with one. A lane's
``rst_n`` port is therefore synchronous to ``clk``. Each side of the register
crossing treats the other side's request or acknowledge as low while the
other domain is in reset, so a request made during a core reset waits until
the core leaves reset. The clock gate wrapper ``sll_clock_gate`` opens while
its domain's reset is asserted, so that the synchronous reset reaches the
registers behind it. Every reset needs its clock running. The minimum
lengths are given in Burnisher-SLL interface, Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Mode
     - Case analysis
     - Use
   * - func
     - ``scan_en`` 0, ``scan_mode`` 0, BIST select 0
     - traffic, with the BIST test muxes in the SRAM paths
   * - bist
     - ``scan_en`` 0, ``scan_mode`` 0, BIST select 1
     - March C- at the core clock
   * - shift
     - ``scan_en`` 1, ``scan_mode`` 1
     - scan shift at 100 MHz on both clocks

The BIST select is the register bit ``CONTROL.BIST_SELECT``. It reaches each
lane's ``bist_sel`` port unregistered, as a static control, and drives the
test muxes there. The lane SDC sets the case value on ``bist_sel``. The top
SDC sets it, with the logical value, on the output of a kit buffer that the
RTL instantiates behind the select register for this purpose. Do not put case
analysis on a flop output. The ASAP7 scan flop has only an inverted output,
and synthesis can move the inverter to either side of it.

Lane partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Module
     - Contents
   * - transmit path
     - ``sll_tx_path``
     - frame writer with CRC-32 generator, replay buffer, frame reader, SAS
       scrambler, primitive scheduler, PHY transmit register
   * - receive path
     - ``sll_rx_path``
     - PHY receive register, primitive decoder, descrambler, CRC-32 checker,
       frame writer with commit or discard at EOF, receive buffer, reader to
       the spine
   * - frame window
     - ``sll_window``
     - ``WINDOW_DEPTH`` entries (start address, length, timer), a timeout
       compare for each entry, in-order retire, replay from the oldest
   * - credit and connection
     - ``sll_credit``
     - transmit credit from RRDY, receive credit grant, CREDIT_BLOCKED, DONE
       exchange, CLOSE, the 848-cycle quiet time before OPENING
   * - SRAM wrapper
     - ``sll_sram``
     - ``fakeram_256x64`` with its BIST collar (test mux, comparator, fail
       flag, first failing address)
   * - clock gate wrapper
     - ``sll_clock_gate``
     - ``ICG`` cell with its test enable on ``scan_en``, open during reset

Every lane port except the clock, ``phy_tx_ready`` and ``bist_sel`` is
registered inside the lane. The PHY can offer two adjacent transmit slots,
so ``phy_tx_ready`` drives the load enable of the transmit register in the
same cycle, with the next dword staged behind it. A registered ready would
present the same dword in both slots.

Throughput
~~~~~~~~~~

A 22.5 Gbaud lane with the 128b/150b coding of SAS-4 carries 19.2 Gbit/s,
which is 600 M dwords/s in each direction. At 1.125 GHz that is
600 / 1,125 = 8 dwords in 15 cycles, or 53% of cycles. Every path inside the
lane sustains one dword a cycle, so the PHY's slots set the pace.

A transport port serves two lanes. Its 64-bit beat carries two dwords of one
frame of one lane, so a port moves up to 2 dwords a cycle in each direction,
against 2 x 8/15 = 1.07 dwords a cycle for two lanes at line rate. This is
why frames of the two lanes interleave beat by beat. A merge of whole frames
would hold the port at one lane's dword a cycle, below the 1.07 needed.

Buffers and window
~~~~~~~~~~~~~~~~~~

A maximum frame is 263 dwords, 262 of payload from the transport and the
CRC that the transmit path appends as it writes the replay buffer. It enters
the buffer in 263 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 26

   * - Buffer
     - Macros
     - Capacity
     - Maximum frames
   * - replay
     - 4 x ``fakeram_256x64``
     - 4 x 256 x 64 bit = 8 KB = 2,048 dwords
     - 2,048 / 263 = 7.8, so 7
   * - receive
     - 2 x ``fakeram_256x64``
     - 2 x 256 x 64 bit = 4 KB = 1,024 dwords
     - 1,024 / 263 = 3.9, so 3

The receive buffer holds three maximum frames, so the receiver grants at
most three frames of credit. It is kept as a ring of 512 words in which each
frame starts on a word boundary behind a length dword, so a maximum frame
takes 132 words and each outstanding credit reserves 132 words: an RRDY goes
out while the used words stay at most 380, 248 or 116 with 0, 1 or 2 credits
outstanding (512 - 132, 512 - 264, 512 - 396). Space is freed word by word as
a frame goes to the spine, so a long frame that is being delivered does not
hold back credit for the short frames behind it. Three fixed slots of 264
dwords were tried first and held the workload's receive rate to 580.9 M
dwords/s (run B1). Each macro is single-ported and 64 bits wide.
Every bank writes on even cycles and reads on odd cycles, which moves one
64-bit word each way every second cycle. One dword a cycle thus enters and
one leaves with no arbitration.

The window depth is the parameter ``WINDOW_DEPTH`` of ``sll_lane``, 32 in
this design, and it moves the size of the lane more than anything else. With
maximum frames the replay buffer is full at seven frames, well before the
window. With minimum frames (SOF, one payload dword, CRC and EOF, four dwords
on the link) 16 entries keep transmit going for a response delay of up to
16 x 4 x 15/8 = 120 cycles (107 ns). Fewer entries stall transmit sooner on
a slow ACK. After the first synthesis the depth is set within 8 to 32 to
come nearest the lane's size estimate: trial synthesis gave 12,713 cells at
8, 14,677 at 16 and 20,075 at 32 (run S1), so the depth is 32, and
``LANE_STATUS.WINDOW`` and ``sts_window`` are six bits wide. It is set in
``sll_lane`` and never overridden at the instance, because sign-off tests the
partition with its RTL default.

Timers count the 1 us ticks of the spine's timebase. ``TIMEBASE`` resets to
1,124, which gives a tick every 1,125 cycles (999 ns at 888 ps), and the
16-bit ``LANE_TIMEOUT`` of 1,000 ticks gives the 1 ms timeout in use.

Fixed latencies
~~~~~~~~~~~~~~~

A decoded ACK, NAK or RRDY updates the window, the credit and the decision
to start the next frame in the same cycle. The decoder output is a flop, and
the retire or count update, the start decision and the transmit mux select
all settle before the next edge. The transmit register loads only in a slot,
so the last step of each path waits for the next slot edge, which is at most
two cycles away when the PHY's 8 slots in 15 cycles are spread evenly.

Cycles are counted from the edge at which the dword is presented at the PHY
receive port.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - RRDY or ACK to frame start (bound 6)
     - EOF to its ACK or NAK (bound 8)
   * - 1
     - PHY receive register
     - PHY receive register
   * - 2
     - decoder register, then the same-cycle update and start decision
     - decoder and descrambler register
   * - 3
     - SOF in the staging register behind the transmit register
     - CRC verdict
   * - 4
     - transmit register, at the next slot edge (cycle 4 or 5)
     - response request
   * - 5
     -
     - scheduler, response in the staging register
   * - 6
     -
     - transmit register, at the next slot edge (cycle 6 or 7)

Both paths finish a cycle inside their bound. Responses take the next slot
even inside a frame.

Spine
-----

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Module
     - Contents
   * - port map (two)
     - ``sll_port_map``
     - splits each ``tpN_tx`` beat to a lane by its lane bit, and merges the
       two lanes' received frames onto ``tpN_rx`` beat by beat, round robin
       between lanes that have data and whose ``tpN_rx_lane_ready`` bit is
       high
   * - lane buffers (four each)
     - ``sll_lane_ingress``, ``sll_lane_egress``
     - 64-to-32 and 32-to-64 bit FIFOs, with pipeline stages up the spine
   * - register port
     - ``sll_reg_cdc``
     - four-phase request and acknowledge between ``reg_clk`` and ``clk``,
       read data holding register on the ``reg_clk`` side
   * - registers
     - ``sll_regfile``
     - global control, lane control and status, BIST control and the 24
       results
   * - BIST
     - ``sll_bist_ctrl``
     - one March C- sequencer, commands broadcast to all 24 collars
   * - timebase
     - ``sll_timebase``
     - programmable divider for the 1 us tick
   * - resets
     - ``sll_reset_sync``
     - both reset synchronizers, each also into the other domain
   * - synchronizer wrapper
     - ``sll_synchronizer``
     - two-flop synchronizer, used by ``sll_reset_sync`` and ``sll_reg_cdc``

Port 0 serves lanes 0 and 1, port 1 lanes 2 and 3. One lane must not stop
the other in either direction. ``tpN_tx_lane_ready[1:0]`` is registered and
high for a lane whose ingress FIFO has room for every beat that can still
arrive. Because the transport registers the bit, it can offer one beat in
each of the first two cycles in which the bit is low at the port. The port
map counts a beat against the FIFO when the beat leaves the pin register, so
the bit is high only while four entries are free: one for the beat in the
pin register, one for the beat at the pin, and one for each of the two late
beats. A beat's credit stays out of the count for five cycles, from the pin
register until the two-stage return pipe of the ingress hands it back. At a
dword a cycle that holds up to three beats, so each lane's ingress FIFO holds
seven beats (``TX_DEPTH``), and the lane takes a dword a cycle from the
transport. A flush of a lane whose received frame is open on the port waits in
the port map until the transport has taken that frame's last beat, and holds
the lane's enable low until then. The taken flush clears the lane's ingress
FIFO at once, and the FIFO passes nothing to the lane until the flush lands,
so the transmit frames given meanwhile are kept and sent after the flush.
In the receive direction the spine samples ``tpN_rx_lane_ready[1:0]``
through a register and offers a lane's beats only while its bit is high.
Beats for a disabled lane are dropped a whole frame at a time and counted.

The BIST select is accepted only while every lane is disabled and idle, and
lane enables are refused while it is set. Leaving BIST clears every lane's
buffer pointers, window and credit state. The spine sends one command word a
cycle (operation, address, data background, compare enable), registered at
the spine and again at each lane. Results come back over a select-and-return
bus of 12 wires for each lane (``bist_res_sel``, ``bist_res_fail``,
``bist_res_addr``).

Timing budgets
--------------

A register-to-register path has 888 ps less 30 ps of setup uncertainty,
which is 858 ps. The 5% late derate on the data path leaves 858 / 1.05 =
817 ps of nominal delay. The derate on the part of the clock tree that the
launch and capture flops do not share (5% late on one branch and 5% early on
the other) comes off that as well.

The SRAM read path is the one that sets the period in the lane. Its figures
rest on the typical-only SRAM view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - SRAM read, clock pin to capture flop
     - ps
   * - period
     - 888
   * - setup uncertainty
     - -30
   * - clock to output, 218 ps with the 10% derate
     - -240
   * - left for the bank select, wire and capture setup
     - 618
   * - the same as nominal delay, at the 5% derate
     - 589

The test mux sits on the macro's inputs, where the path from a functional
flop through the mux and the wire to the macro's 50 ps setup has
858 - 50 = 808 ps, or 770 ps of nominal delay. On the read side the collar's
comparator is only a load. Both paths close in func mode with the BIST logic
in place, and test access adds no cycle to either. In run C1
(``make sram-timing``, flat, func mode) the worst path into an SRAM input
has +189.1 ps of setup at SS and +14.2 ps of hold at FF, and the worst read
path to a functional register +347.3 ps and +187.7 ps. These figures rest on
the typical-only SRAM model and are estimates. The BIST bench
(``make bist-latency``) shows that a functional read returns its data one
cycle after the request with the collar in place.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers
(sign-off's ``at_mean_arrival``). The far side is thus taken to be clocked
with the same insertion delay, which the 595 ps insertion limit provides.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF.
The budgets below hold in func and bist.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Delay (ps)
     - Left after uncertainty (ps)
     - Nominal at 5% derate (ps)
   * - top ``phy*``
     - 315
     - 543
     - 517
   * - top ``tp*``
     - 445
     - 413
     - 393
   * - top ``reg_*``, against ``reg_clk``
     - 2,500
     - 2,470
     - 2,352
   * - lane ``phy_``
     - 420
     - 438
     - 417
   * - lane spine edge
     - 470
     - 388
     - 370

The top's ``phy*`` ports go through one flop behind the port buffer, and its
``tp*`` flops sit at the bottom of the spine. Across the lane's spine edge
the top keeps 400 ps and the lane 388 ps. With the uncertainty that is
818 ps, and the remaining 70 ps of the period cover skew and OCV between the
spine's and the lane's clock branches (400 + 388 + 30 + 70 = 888). On the
PHY edge the lane's 420 ps is the top's 315 ps, 65 ps for the top's port
buffer and the 10 um strip, and 40 ps of margin. The lane budgets are the
project's own and stand in the lane's sign-off configuration.

The crossings between ``reg_clk`` and ``clk`` are bounded at 888 ps with
``set_max_delay -ignore_clock_latency`` and a false path for hold, because
every one of them ends at a synchronizer or at data held stable by the
four-phase handshake. The same bound applies from each reset pin to its
synchronizers.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - At SS
     - Top (ps)
     - Lane (ps)
     - Total (ps)
     - Limit (ps)
   * - insertion
     - 150
     - 400
     - 550
     - 595
   * - skew
     - 30
     - 50
     - 80
     - 100

The top's share of the skew is between the lanes and the spine, the lane's
share is inside one lane. The project's own script measures both flat, from
the ``clk`` pin to every flop and SRAM clock pin.

Repair margins
~~~~~~~~~~~~~~

Setup and hold are repaired on estimated wires: after placement and after the
clock tree with wires estimated from placement, and after global routing with
wires estimated from the routing guides. Sign-off times the extracted wires.
Each repair step must therefore keep a margin of slack that covers the
difference between its estimate and the extraction.

The difference was measured on the final netlists of runs T4 (the top, with
the lanes as Liberty views) and R3 (the lane). Every endpoint was timed in
func mode three times: with the placement estimate, with the global-route
estimate from the guides stored at ``5_1_grt``, and with the SPEF of
``6_final``. Setup is taken at SS and hold at FF. The table gives the
estimated minus the extracted slack over the endpoints within 100 ps of
failing by either figure, so a positive figure is slack that the estimate
promised and the layout does not have.

.. list-table:: Estimated minus extracted slack, func mode (ps)
   :header-rows: 1
   :widths: 14 28 12 10 10 10 10

   * - Check
     - Estimate
     - Endpoints
     - Mean
     - 90%
     - 99%
     - Worst
   * - T4 setup
     - placement
     - 292
     - 8.9
     - 62.4
     - 76.8
     - 77.4
   * -
     - placement, without port map 0
     - 157
     - -0.6
     - 11.3
     - 19.1
     - 22.2
   * -
     - global route
     - 293
     - -5.7
     - 20.5
     - 27.9
     - 30.0
   * - R3 setup
     - placement
     - 227
     - -14.8
     - 5.6
     - 23.1
     - 27.4
   * -
     - global route
     - 366
     - -31.5
     - -22.5
     - -11.5
     - 5.7
   * - T4 hold
     - placement
     - 10,440
     - -0.2
     - 2.1
     - 7.2
     - 26.7
   * -
     - global route
     - 10,444
     - 0.6
     - 3.3
     - 8.8
     - 17.0
   * - R3 hold
     - placement
     - 7,126
     - 0.1
     - 3.8
     - 10.3
     - 26.1
   * -
     - global route
     - 7,097
     - 0.6
     - 3.1
     - 8.2
     - 22.3

The largest hold differences are on endpoints with more than 40 ps to spare.
Over the endpoints within 30 ps of a hold failure the 99th percentile is
4.4 ps (T4) and 10.0 ps (R3) by placement, and 5.1 ps and 8.3 ps by global
route.

The 135 setup endpoints from ``tp0_rx_ready`` into ``u_spine/u_port_map0``
stand apart. Their path runs through three hold buffers on the port (70 ps),
two gates and one BUFx10 (``place1041``) that drives 102 loads over 94 fF.
On ``u_rx_skid.skid_data[43]`` the slack is +41.7 ps by placement, -14.2 ps
by global route and -35.2 ps extracted, and the step from the BUFx10 through
its farthest load is 143.3 ps extracted against 109.4 ps by global route. A
second global route of the same placement gave +25.3 ps on this endpoint, so
the estimate of such a net moves by about 40 ps from one route to the next.
No margin is set for this class. It is removed at its cause, with a fanout
limit that gives such nets a buffer tree and with hold buffers kept off paths
that have little setup slack, and the next top run must show that its
endpoints fall inside the margins below.

.. list-table:: Repair margins of the flow (flow/rules.tcl)
   :header-rows: 1
   :widths: 18 10 10 12 12 38

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Hold at chain steps within a leaf (ps)
     - Setup kept by hold buffers (ps)
     - Covers
   * - clock tree, both levels
     - 20
     - 15
     - 6
     - 20
     - setup: the 99th percentiles by placement, 19.1 ps at the top without
       port map 0 and 23.1 ps in the lane, whose global-route step then adds
       back its 31.5 ps of pessimism. Hold: 10.0 ps over the endpoints within
       30 ps of failing, and a trial at 10 ps on the reordered lane left
       setup misses of 6.7 ps after global routing, so 15 ps stays. Scan
       chain steps: 5.7 ps by placement in the lane, described below
   * - global route, top
     - 30
     - 20
     - 7
     - 30
     - setup: the worst endpoint, 30.0 ps (a lane scan output to
       ``scan_out[31]``). Hold: 8.8 ps of estimate and the loss after the
       repair described below. Chain steps within a leaf: 4.0 ps by global
       route at the top, described below
   * - global route, lane
     - 10
     - 20
     - 7
     - 10
     - setup: the worst endpoint, 5.7 ps, since the global-route estimate of
       the lane is pessimistic by 31.5 ps on average. Hold: as at the top.
       Scan chain steps: 6.5 ps by global route, described below

Placement repairs setup with a 10 ps margin on ideal clocks, and the clock
tree step judges every path again with the tree in place.

In R3 the hold repair after global routing reached 20.0 ps, and the stage's
own report after legalization and the incremental route showed 6.0 ps at FF
(5.0 ps extracted). The global-route hold margin stays at 20 ps for that
loss.

Scan chain steps
^^^^^^^^^^^^^^^^

A scan chain step is the hold check at the SI pin of a scan flop, fed from
the QN pin of the flop before it. Once the chains are reordered by clock
leaf, most steps join two flops of one leaf. At FF the two clock pins of
such a step are within 0.3 ps of each other on 80% of the steps, and the
step meets hold on the launching flop's clock to QN (about 29 ps) against
the ``SDFHx1`` SI hold time (at most about 12 ps) and the 10 ps
uncertainty, with a few ps to spare. Hold margins of 15 and 20 ps therefore
put buffers on 2,201 of the 3,302 steps, and run C5 ended with 3,155 hold
buffers in the lane, 12.5% of its cells.

The estimate error was measured again on C5's lane, by class and in every
mode, with ``scripts/hold_slack.tcl`` and ``scripts/hold_error.tcl`` (the
run record of run W4 gives the commands). The window is the one of the table
above. The last column is the 99th percentile over the endpoints within
30 ps of failing. Bist mode gave the same figures as func mode for the scan
chain steps.

.. list-table:: Estimated minus extracted hold slack at FF by class, run C5's lane (ps)
   :header-rows: 1
   :widths: 10 18 16 11 9 9 9 9 9

   * - Mode
     - Class
     - Estimate
     - Endpoints
     - Mean
     - 90%
     - 99%
     - Worst
     - 99% within 30 ps
   * - func
     - scan chain steps
     - placement
     - 3,310
     - 0.1
     - 0.9
     - 5.7
     - 21.6
     - 5.9
   * -
     -
     - global route
     - 3,310
     - 1.1
     - 2.0
     - 5.5
     - 11.8
     - 5.6
   * -
     - other endpoints
     - placement
     - 3,605
     - 0.3
     - 2.9
     - 8.4
     - 22.7
     - 8.1
   * -
     -
     - global route
     - 3,595
     - 2.3
     - 4.7
     - 8.8
     - 13.9
     - 8.3
   * - bist
     - other endpoints
     - placement
     - 3,420
     - 0.5
     - 3.3
     - 10.3
     - 21.0
     - 8.7
   * -
     -
     - global route
     - 3,409
     - 2.4
     - 4.9
     - 9.4
     - 15.9
     - 8.3
   * - shift
     - scan chain steps
     - placement
     - 1,194
     - 0.3
     - 0.9
     - 4.7
     - 14.3
     - 4.7
   * -
     -
     - global route
     - 1,194
     - 1.2
     - 2.2
     - 6.5
     - 11.6
     - 6.4
   * -
     - other endpoints
     - placement
     - 1,772
     - 0.3
     - 2.0
     - 8.8
     - 21.4
     - 6.0
   * -
     -
     - global route
     - 1,772
     - 2.0
     - 4.3
     - 9.1
     - 13.9
     - 7.9

The lane's scan chain steps therefore get a hold margin of 6 ps at the
tree stage, over the 5.7 ps of the placement estimate, and 7 ps after
global routing, over the 6.5 ps of the global-route estimate. The largest
errors sit on steps with more than 25 ps of slack. Over the steps within
20 ps of failing the worst is 14.3 ps by placement and 10.0 ps by global
route, both on an unbuffered step between two leaves. The other endpoints
keep 15 and 20 ps. On the lane of run W4, built with these margins for
every scan chain step, sign-off's worst hold slack is +2.4 ps at FF, at
such a step.

Run W9 showed that the small margins must stay with steps inside one
leaf. Its routed lane missed hold at FF by 8.7 ps on the step from
``scan_in[0]`` to the first flop of chain 0, and by 4.7 ps on a step from
a window entry, behind its clock gate at 126 ps, to a status flop on the
free tree at 176 ps. On both the estimate was more than 11 ps optimistic,
because the uncommon part of the two clock paths, or the port's wire, is
long. Only a step whose two flops sit on the same leaf net now takes the
scan margin (``leaf_scan_flops`` in ``flow/rules.tcl``, 2,783 of the
lane's 3,310 steps in W9). Steps between leaves and from the ``scan_in``
ports keep 15 and 20 ps.

The top's scan chain steps were measured on run C5's final top in func
mode at FF. The placement estimate was within 3.7 ps of the extraction on
99% of its 4,848 steps (worst 10.0 ps), and the global-route estimate
within 4.0 ps (worst 11.5 ps), against 16.4 and 13.5 ps at the 99th
percentile over the other endpoints. The top therefore takes the lane's
margins of 6 and 7 ps for its steps within a leaf.

At the top the steps between leaves are a class of their own. On the
routed tops of C5 and W5 their estimate error was at most 12.74 ps by
placement and 11.47 ps by global route over 1,308 steps each (run record
W5), below the 15 and 20 ps of the other endpoints, so the top repairs
them at 13 and 12 ps (``between_scan_flops`` and the ``*_hold_step``
margins in ``flow/rules.tcl``). The lane keeps the full margins for them,
since its own error on such steps passed 11 ps in run W9 and no figure of
its class has been measured with more room. On W11's top at global route
these steps were 1,511 of 4,848 (912 between leaves of one clock-gate
branch, 588 between branches, 11 from the ports) and carried 1,580 of the
2,440 hold buffers, while the 3,337 steps within a leaf carried none.

Because ``repair_timing`` takes one hold margin for all endpoints, each
hold repair runs in passes (``repair_hold`` in ``flow/rules.tcl``). The
first pass disables the CLK to SI checks of the chain steps with
``set_disable_timing`` and repairs every other endpoint to the full margin.
At the top a second pass enables the steps between leaves and repairs at
their margin, and the last enables the steps within a leaf and repairs at
the scan margin, which every endpoint enabled before already meets. The
lane, whose steps between leaves keep the full margin, gets the first and
last pass only, as before. After the repair each step prints the worst
hold slack of each class in every mode (``4_cts_repair`` after the tree's
repair loop, ``5_1_grt_repair`` after the global route's legalization and
incremental route).

Note that in shift mode the flow times only 1,194 of the 3,310 steps.
OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so the registers behind the gates are untimed while ``scan_en`` is
asserted. Their steps are repaired in func and bist mode, where the same
paths are timed with the same delays.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is derived from the cell area so that the lane sits at
53% utilization, counted as standard cells without fill, plus macros, over
the partition core. With the 1.4:1 aspect ratio:

.. code-block:: text

   core area = (cell area + 6 x 702.24 um2) / 0.53
   height    = sqrt(core area / 1.4)
   width     = 1.4 x height

The first estimate is 140 x 100 um, a core of 14,000 um2. At 53% that holds
7,420 um2, of which the six SRAMs take 4,213 um2, which leaves about
3,200 um2 for the 22,000 cells after scan, clock tree and repair (about
0.15 um2 a cell). The outline is derived again from each synthesis with the
same formula, with 3% of the cell area added for repair. The 21,323 cells
(2,954 um2) of the netlist of run S2 give 140.99 x 100.71 um, and the sizes
below move with it.

The SRAM ``fakeram_256x64`` is 16.72 x 42.0 um (702 um2). All 139 signal pins
are on M4 along its left long edge in R0, under an M1 to M4 obstruction that
covers the whole macro. The SRAMs therefore stand upright in R0 or MY only.
Turned by 90 degrees, their pins would lie on one horizontal M4 line with no
legal access. They form three columns of two banks. In lane coordinates the
PHY edge is at x = 0 and the spine edge at x = 140.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Region
     - x (um)
     - Contents
   * - PHY logic
     - 0 to 30
     - PHY registers, scrambler, descrambler, CRC check, decoder, window,
       credit engine
   * - replay column A
     - 30 to 47
     - banks 0 and 1, MY, pins facing right
   * - transmit channel
     - 47 to 64
     - replay writer with CRC generator, reader, bank select
   * - replay column B
     - 64 to 81
     - banks 2 and 3, R0, pins facing left
   * - receive column
     - 84 to 101
     - receive banks 0 and 1, MY, pins facing right
   * - spine logic
     - 101 to 140
     - receive writer and reader, frame ingress, configuration and status,
       collar control

The two replay columns face each other across the transmit channel, and the
receive column faces the spine logic, so every pin edge faces the logic that
drives it. Columns B and receive stand back to back, with no pins in the
3 um between them. Each column is 86 um tall (two banks and a 2 um gap),
which leaves 7 um of rows above and below it in the 100 um height. Data
between the PHY logic and the channels crosses the columns on M5 and M6,
registered at each end. The lane routes its signals on M2 to M6.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Lane edge
     - Pins
     - Groups
   * - outer (x = 0)
     - 69
     - ``phy_``: ``rx_valid``, ``rx_dword[31:0]``, ``rx_prim``,
       ``tx_ready``, ``tx_dword[31:0]``, ``tx_prim``, ``link_up``
   * - spine (x = 140)
     - 156
     - ``clk`` and ``rst_n`` (2), ``txf_`` (36), ``rxf_`` (36), ``cfg_``
       (18), ``tick`` (1), ``sts_`` (19), ``bist_`` (26), ``scan_`` (18)
   * - upper and lower
     - 0
     -

The lane clock pin is on the spine edge, 25 um from the edge that faces the
neighbouring lane (y = 75 in lane coordinates).

Partition utilization
~~~~~~~~~~~~~~~~~~~~~

The specification's 53% is measured on the placed lane (stage ``3_place``):
standard cells without fill or decap, tap cells included, plus the six SRAMs,
over the core. The outline formula above adds 3% of the cell area for what
placement adds and nothing for the clock tree or for the hold and route
repair that follow it. The first estimate above, about 3,200 um2 of cells
after the tree and repair, therefore does not describe the outline. The
project's target check holds the placed figure to 53% +/- 1 point and lists
each later stage with its growth by class of cell, which it does not judge.

.. list-table:: Lane cells by stage, run R3 (core 13,682 um2)
   :header-rows: 1
   :widths: 22 14 12 52

   * - Stage
     - Cells (um2)
     - Utilization
     - Change from the stage before
   * - synthesized netlist
     - 2,713.0
     - 50.6%
     -
   * - ``2_floorplan``
     - 3,026.6
     - 52.9%
     - 3,310 flops swapped to scan flops (+241.3 um2), 2,481 taps
       (+72.3 um2)
   * - ``3_place``
     - 2,989.5
     - 52.6%
     - 1,538 synthesis buffers removed (-120.6 um2), 705 repair buffers
       (+62.1 um2), 208 port buffers (+21.2 um2)
   * - ``3_2_scan``
     - 2,990.6
     - 52.7%
     - 16 scan port buffers, 9 cells removed
   * - ``4_cts``
     - 3,378.9
     - 55.5%
     - 741 clock tree cells, 3,223 hold buffers, 73 repair buffers
   * - ``5_1_grt``
     - 3,474.6
     - 56.2%
     - 1,310 hold buffers, 2 repair buffers
   * - ``6_final``
     - 3,474.6
     - 56.2%
     - fill only

.. list-table:: Growth from 3_place to 6_final by class, run R3
   :header-rows: 1
   :widths: 34 16 16 16

   * - Class
     - Cells
     - um2
     - Points
   * - hold buffers
     - 4,533
     - 330.5
     - 2.42
   * - clock tree (buffers and 264 dummy loads)
     - 741
     - 128.3
     - 0.94
   * - repair buffers
     - 75
     - 24.6
     - 0.18
   * - scan port buffers
     - 16
     - 1.6
     - 0.01
   * - resized cells (35) and removed cells (9)
     - -9
     - 0.0
     - 0.00
   * - total
     - 5,356
     - 485.0
     - 3.54

Traced to the pins they delay, 3,819 of the hold buffers are on scan paths
from one chain flop to the next, 398 follow lane input ports and about 290
are in front of SRAM inputs.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Size
   * - channel between stacked lanes
     - 5 um, routing only
   * - PHY buffer strip
     - 10 um between each side edge and its lanes, for the top's port buffers
   * - spine
     - 38 um planned; 34.56 um as built in run T6, set by the spine's cells
       at 50%
   * - die
     - 10 + 140 + 38 + 140 + 10 = 338 um wide, 100 + 5 + 100 = 205 um tall
       planned; 336.6 x 208.7 um as built (run T6) on the 141.0 x 100.7 um
       lane (run L2)

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 44

   * - Instance
     - Lower left corner (um)
     - Orientation
     - Position
   * - ``u_lane0``
     - (10, 0)
     - R0
     - lower left
   * - ``u_lane1``
     - (10, 105)
     - MX
     - upper left
   * - ``u_lane2``
     - (188, 0)
     - MY
     - lower right
   * - ``u_lane3``
     - (188, 105)
     - R180
     - upper right

Every PHY edge then faces the die's side edge and every spine edge faces the
spine. The lane clock pins sit at y = 75 and y = 130, each 27.5 um from the
die's horizontal centre line. In the mirrored lanes the SRAMs appear as MX or
R180, and they stay upright, with their pins on a vertical edge.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Die edge
     - Pins
     - Groups
   * - bottom
     - 459
     - ``tp0_`` (144) on the left half of the spine, ``clk`` and ``rst_n``
       (2), ``reg_`` (81) and ``scan_`` (88) in the centre, and ``tp1_``
       (144) on the right half
   * - left
     - 138
     - ``phy0_`` facing lane 0, ``phy1_`` facing lane 1, 69 each
   * - right
     - 138
     - ``phy2_`` facing lane 2, ``phy3_`` facing lane 3, 69 each
   * - top
     - 0
     -

Each stream of a transport port has 72 pins: ``valid``, ``ready``,
``data[63:0]``, ``lane``, ``sof``, ``eof``, ``last`` and the two
``lane_ready`` bits. The bottom-edge pins go on the vertical layers M5 and
M7 at twice their track pitch (0.096 and 0.128 um), which gives 18.2 pins for
each um over both layers. The 459 pins need 25 um. The spine is made half as
wide again, 38 um, to leave gaps between the three groups and room for tracks
that the placer cannot use. Its 12,000 cells at the lane's density take about
1,750 um2 of its 38 x 205 = 7,790 um2. The top routes signals on M2 to M7,
and on M7 alone above the lanes.

Clock, power and test
---------------------

Clock
~~~~~

The clock enters at the bottom of the spine and runs up it on M6 and M7 to a
tap near the die centre, which feeds the four lane clock pins and the spine's
own tree. The SRAMs hang on the lane's register tree, never on a separate
macro tree. The farthest flops of a lane are the outer PHY flops, up to about
215 um of Manhattan distance from the lane clock pin.

Each SRAM is clocked through a clock gate of its own (``u_clock_gate`` in
``sll_sram``), which opens in the cycles that read or write the macro. Its
enable is the macro's chip enable, the functional one while ``bist_sel`` is
low and the BIST access while it is high, and its test enable is
``scan_en``, as for every other gate. The enable is the same signal that the
macro samples at ``ce_in``, so no SRAM path gains a cycle or a gate level.
The gate also opens in the cycle after each BIST read, in which the collar
compares the word, so that the word is still on the port at a macro clock
edge. Within a March pass the next operation opens it anyway, so only the
last read of a pass gains an edge. It is timed against the gate's clock pin, which is one buffer earlier
than the macro's. The macro's read data holds between accesses, and every
reader takes it only in the cycle after a read. In the layout each gate is
placed at its SRAM's clock pin with a leaf buffer of its own after it, and
hangs on the register tree one level above the flops' leaf buffers, where it
stands in for the buffer that it skips. The gates save the clock-pin energy
that the macro's Liberty view charges on every edge, about 86% of it on the
workload (run W1).

The top's tree stage balances the spine against the lanes by whole buffer
stages at the root of the early side, about 22 ps each at SS. The spine's
figure there is the mean of its registers' early and late arrival, while
the lanes' figure adds the views' ``max_clock_tree_path`` (267.2 ps at SS
in W10) to the lane clock pin and matched the lanes' late arrival in flat
timing within 3 ps. The flat clock check reads late arrivals, and there the
spine came out 23.6 ps after the flow's figure at SS and 16.5 ps after at
FF on C5's routed top, and 28.7 to 30.0 ps after at SS on the tree stages
of W10 and W11. Balanced to the lanes' figure, W10's spine was 44 ps after
the lanes at SS and the flat skew at its tree stage 117.6 ps. The flow
therefore aims the spine at the lanes' figure less 12 ps, about half of
the SS offset: at the tree stage of W11 the spine's flat mean is then
20 ps after the lanes' at SS and within 0.6 ps of it at FF, with a flat
skew of 94.0 ps at SS and 53.1 ps at FF. Aiming lower would narrow the SS
skew further but put the spine before the lanes at FF, where the paths
from spine registers into the lanes take their hold. The rest of the skew
is the spine's own spread, 85.6 ps at SS between its earliest free
registers and the entries of the ingress FIFOs behind their clock gates.

Power
~~~~~

Partitions use M1 and M2 rails, M5 and M6 straps, and supply pins on M6. M5
straps cross the SRAMs' horizontal M4 supply bars. The top's M8 and M9 mesh
feeds the lanes' M6 pins and the spine's rails. The static drop of 3% per
rail is shared out, because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Static drop
     - Load
   * - ``sll_lane``
     - 1.5%
     - its cells at the workload activity, and 1.5 mW for each of its six
       SRAMs (9 mW)
   * - ``sll_top``
     - 1.5%
     - the spine and the four lanes, from the top's supply pins to the lane
       pins

The 1.5 mW for each SRAM is the specification's figure and stands in for
the macro's typical-only power data, so every drop that includes it is an
estimate.

Top mesh
^^^^^^^^

Each lane draws 35.7 mW at sign-off's typical corner (run T4), 51 mA at
0.7 V, and the spine 8.9 mW (13 mA). Sign-off feeds the top at its M9 pins
and, for a hardened block, puts the block's current on each of its supply
pins at the pin's middle, so that every lane's 51 mA enters at its centre
line, spread over its 19 VDD (and 19 VSS) M6 pins. From there the current
runs along the M6 pin to the nearest M7 strap, up that strap to an M8 strap,
along M8 to an M9 strap, and the drop is the sum of those runs and of the
via arrays between them.

.. list-table:: Resistance of the top's supply layers (sign-off's values)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Sheet or cut
     - Width (um)
     - Resistance
   * - M6 lane pin
     - 0.38 ohm/sq
     - 0.288
     - 1.32 ohm/um
   * - M7 strap
     - 0.401 ohm/sq
     - 0.544
     - 0.74 ohm/um
   * - M8 strap
     - 0.401 ohm/sq
     - 1.2
     - 0.33 ohm/um
   * - V6, V7
     - 8.2 ohm a cut
     -
     - arrays of 10 to 20 cuts, 0.4 to 0.8 ohm
   * - V8
     - 6.3 ohm a cut
     -
     - about 0.03 ohm under a 1.2 x 1.6 um crossing

In run T4 the M7 straps sat at a 10.8 um pitch with no regard to the lanes,
and the nearest one to a lane's centre line was 3.7 um away: 4.9 ohm of M6,
which carried 1.8 mA and dropped 8.9 mV of the 17.7 mV (2.53%). M8 at a
21.6 um pitch added runs of up to 10.8 um on M7, and M9 at 21.6 um runs of
up to 10 um on M8.

The mesh is therefore aligned with the lanes. The distance between the left
and right lane centres (175.554 um) sets the M7 pitch to a sixteenth of it
(10.972 um) and the M9 pitch to an eighth (21.944 um), with offsets that put
a VSS and VDD pair of each layer astride every lane's centre line. M8, which
carries no signals, runs at the lanes' 5.4 um strap pitch, 1.2 um wide. The
M6 run then falls to at most 0.74 um (about 1 ohm at the pair's far edge),
the M7 run to at most 2.7 um and the M8 run to at most 2.4 um. With 2.7 mA
on each M6 pin this gives about 1.3 mV in M6, 1 mV in V6, 1.5 mV in M7 and
1 mV in M8 and the upper vias, so about 5 mV (0.7%).

.. list-table:: Static drop of the top on its floorplan, grid study G1
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - M7 pitch
     - M8 pitch
     - M9 pitch
     - Aligned
     - VDD
     - VSS
   * - 10.8
     - 21.6
     - 21.6
     - no
     - 2.53%
     - 2.48%
   * - 10.8
     - 5.4
     - 21.6
     - no
     - 1.74%
     - 1.78%
   * - 10.972
     - 21.6
     - 21.944
     - M7, M9
     - 1.37%
     - 1.33%
   * - 5.486
     - 21.6
     - 21.944
     - M7, M9
     - 1.17%
     - 1.14%
   * - 10.972
     - 5.4
     - 21.944
     - M7, M9
     - 0.67%
     - 0.65%
   * - 5.486
     - 5.4
     - 21.944
     - M7, M9
     - 0.61%
     - 0.58%

The study ran scripts/grid_study.tcl on top floorplans that differed only
in their M7, M8 and M9 stripe lines. It loads the lanes at their T4 power and
leaves the spine's cells out, which the first row shows to be immaterial (it
equals T4's sign-off figures). The fifth row is the mesh that the flow builds. The sixth would
double the M7 share over the spine for 0.06 points and was not taken.

Scan
~~~~

Scan uses the ASAP7 ``SDFH`` flops, whose chains invert. Each chain holds at
most 600 flops and stays inside one lane or the spine. A lane's chains have
their ports on its spine edge, and the top's scan ports are on the bottom
edge. A lane of about 3,500 flops needs at least 3,500 / 600 = 5.8, so
6 chains. It gets 8, of about 440 flops each, which leaves room for 4,800.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Part
     - Chains
     - ``scan_in`` and ``scan_out`` bits
   * - lane N
     - 8
     - [8N+7:8N]
   * - spine, ``clk`` flops
     - 10
     - [41:32], room for 6,000 flops
   * - spine, ``reg_clk`` flops
     - 1
     - [42]

Clock gates are ``ICG`` cells behind ``sll_clock_gate``, one for each
register group that shares an enable, with their test enable on ``scan_en``.
While ``scan_mode`` is high the SRAM chip enables are held low. The chain
list is kept in doc/scan_chains.rst once the chains are stitched.

The chains are stitched by location after placement, and the clock tree
step orders each chain again by clock-gate branch and clock leaf, latest
first. Stitched by location, the spine's ten ``clk`` chains cut across the
leaves, so each leaf was split over several chains. At the top the tree
step therefore first deals the flops of those ten chains out again, whole
leaves at a time: the leaves are sorted by the height of their centroid,
and each chain in turn takes them up to its stitched length, keeping
synchronizer pairs together (``scan_reorder::partition`` in
``flow/scan_reorder.tcl``). A chain may then hold one flop more or fewer
than stitched. The ``reg_clk`` chain and the lanes' chains keep their
flops.

Each chain ends on the leaf that holds its flop nearest the chain's scan
output, which the reorder takes out of its branch and visits last. Ordered
by arrival alone, lane chain 6 of run W12 ended on a window entry 182.7 um
from its port, and the path from there through the lane's scan output to
the top's ``scan_out[30]`` missed setup by 8.7 ps in flat timing. On the
same placed lane the tree stage then ends the eight chains 2.7 to 64.7 um
from their ports (51.3 um for chain 6), for seven more steps that launch
on the earlier clock and four more cells.

Memory BIST
~~~~~~~~~~~

March C- reads and writes each word 10 times. Its six elements, up(w0),
up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), have
1 + 2 + 2 + 2 + 2 + 1 = 10 operations. All 24 macros run in parallel, one
operation a cycle, so a pass takes 10 x 256 = 2,560 cycles. The command
pipeline (spine and lane registers, collar, macro read, compare) adds about
10 cycles. Collecting the six results of each lane over its select-and-return
bus, with the result two cycles after the select, adds at most 6 x 3 = 18
cycles, since the lanes are read in parallel. The total of about 2,590 cycles
is well under the 3,000 cycles allowed. The BIST bench on the RTL
(``make bist-rtl``) measures 2,604 cycles from the start command to DONE,
and the sign-off bench, which polls the status register through the
register port, counts 2,640 (run C1).

Verification
------------

The link protocol is model-checked in Murphi before its RTL is written
(``sll_window``, ``sll_credit`` and the scheduler in ``sll_tx_path``), while
the other units go ahead. ``make model`` runs both models with rumur,
outside CI.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Model
     - Scope
   * - model/sll_link.m
     - two link layers over a channel that may corrupt or delay a dword,
       with OPEN, frames, ACK, NAK, RRDY, CREDIT_BLOCKED, DONE and CLOSE. A
       message that a state does not expect is an error. It checks order,
       loss, duplication within a connection and deadlock.
   * - model/sll_lane_pipe.m
     - the lane's window, credit and transmit-start pipeline cycle by cycle,
       with all its tables and only the stalls and bypasses stated here
   * - model/sll_ref.py
     - Python reference model of CRC, scrambler, primitive coding and the
       window and credit rules, with its check values in tests/cases

Both Murphi models run at the smallest size at which requests collide. Each
counterexample that they find becomes a testbench case.

The self-checking top-level testbench is written from Burnisher-SLL
interface, not from the RTL. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives
   * - workload
     - every lane busy both ways at 8 slots in 15 cycles, with slot patterns
       that include adjacent slots and a far-end model that honours RRDY
       credit and answers every frame. It gives the activity for power.
   * - mixed
     - short frames on one lane against maximum frames on its partner, one
       far end withholding credit, the transport using its two late beats
   * - rx_stall
     - the transport holding one lane's ``rx_lane_ready`` low while its
       partner runs at line rate
   * - errors
     - corrupted dwords, bad CRC, a corrupted SOF or EOF, NAK and replay, a
       NAK during a replay
   * - timeouts
     - response, credit, DONE and CLOSE timeouts, and late responses after a
       timeout
   * - connection
     - OPEN, DONE and CLOSE in each order, link loss, lane enable changes in
       mid-frame, a disabled lane under traffic
   * - latency
     - the fixed latencies at their bounds
   * - registers
     - every register, reset values, counter saturation and clear, refused
       requests
   * - bist
     - March C- on all 24 macros with both backgrounds and results read back,
       BIST select refused and accepted, traffic after leaving BIST
   * - bist_fault
     - a faulty macro, reported with FAIL and its first failing address
   * - resets
     - each reset alone in mid-traffic, and an access in the first cycle after
       each reset ends
   * - reset_cycles
     - the resets at their minimum length, alone and together, from a random
       state and in each cycle of a register transfer

The workload run prints ``FIGURE lane_mdps``. It is the lowest, over the four
lanes and both directions, of the non-idle dwords (frames and primitives)
that cross the PHY port per microsecond at 1.125 GHz, counted over whole
periods of 15 cycles. The goal is 600.

Beyond sign-off, the project's own scripts run a scan shift simulation
through every chain (``make scan-sim-lane``, ``scan-sim-top``), a four-state
Icarus simulation in which no control output is unknown after reset
(``make xcheck``), flat timing across both levels and the insertion and skew
measurement (``make check-own``), the case-analysis check of both levels
(``make check-case``, ``check-case-top``), the constraint check (``make
check-sdc-lane``, ``check-sdc-top``) and the floorplan check (``make
check-floorplan-lane``, ``check-floorplan-top``).

Estimated size
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Cells
     - Largest parts
   * - ``sll_lane``
     - about 22,000
     - window entries and timeout compares, two CRC-32 and two scramblers,
       datapath registers, six collars
   * - ``sll_top`` own
     - about 12,000
     - lane FIFOs and pipeline, register file, BIST controller, crossings

Known risks
-----------

* The SRAM read path must close with the test mux in place, and its figures
  rest on the typical-only SRAM view.
* The one-cycle balance and credit decision fans out to every timeout compare
  and to the transmit mux, which grows with ``WINDOW_DEPTH``.
* The 595 ps insertion limit must reach the outer PHY flops and all 24 SRAM
  clock pins from the spine tap.
* BIST commands, configuration and about 300 stream signals share the spine
  and the narrow channels.
* The latency bounds of 6 and 8 cycles assume that the PHY spreads its slots
  with at most one empty cycle between them, because the transmit register
  loads only in a slot. A pattern of 8 adjacent slots followed by 7 empty
  cycles, which 8 slots in 15 cycles also allows, misses both bounds.
