Burnisher-SLL integration
=========================

Burnisher-SLL is delivered as one hard block, ``sll_top``. It contains four
copies of the lane partition ``sll_lane`` and the spine between them, on one
supply pair (``VDD``, ``VSS``). You connect the four PHY ports on the left and
right edges to the SerDes, and the two transport ports, the register port,
the clocks, the resets and scan on the bottom edge. The ports and registers
are specified in Burnisher-SLL interface, and the views that you receive,
with what each of them contains and how it is built, in Burnisher-SLL
hand-off. Figures that change from run to run are collected in the last
section, Figures of the current runs.

Placement
---------

Place the block in R0, MX, MY or R180. A turn of 90 degrees would lay every
wire and pin of the block across the preferred direction of its layer. Note
that MY and R180 exchange the left and right edges, and with them the PHY
ports of lanes 0 and 1 and of lanes 2 and 3, and that MX and R180 put the
bottom-edge pins on the top edge.

The block needs no halo for its own sake. Its rows stop 1.08 um inside the
outline, and the abstract blocks M1 to M9 over the outline except the pin
shapes and a narrow band along the top edge (see Figures of the current
runs). The block draws nothing in that band, but you should treat the whole
outline as blocked. You must, however, leave room to reach the pins. The
459 bottom-edge pins sit about 0.064 um apart on M5 and M7 in turn, within
the width of the spine, and each group of 69 PHY pins sits on M4 at 0.48 um
apart.

Inside the block the lanes keep a halo of 2 um at their sides and of 2.7 um
above and below, the 5 um channel between the stacked lanes holds routing
only, and the 10 um strips between the lanes and the side edges hold only
the PHY port buffers. None of this affects your floorplan.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signal wires
     - Supply
   * - ``sll_lane``
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``sll_top``
     - M2 to M7, and M7 alone above the lanes
     - M1 and M2 rails, M5, M6 and M7 straps, M8 and M9 mesh, pins on M9

The block uses every routing layer up to M9 over its whole outline, so your
routes cannot cross it. In ASAP7 only the Pad layer lies above M9. The
signal pins are on M4 on the side edges and on M5 and M7 on the bottom edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Pin
     - Requirement
     - Notes
   * - ``clk``
     - 888 ps in func and bist, 10 ns in shift
     - bottom edge at the centre of the spine, on M7. The insertion delay
       from this pin to every flop and SRAM clock pin is at most 595 ps at
       SS, with at most 100 ps of skew.
   * - ``reg_clk``
     - 5 ns, 10 ns in shift
     - asynchronous to ``clk``, bottom edge on M7
   * - ``rst_n``
     - at least 64 ``clk`` cycles
     - active low, asynchronous at the pin, synchronized inside
   * - ``reg_rst_n``
     - at least 8 ``reg_clk`` cycles
     - active low, asynchronous at the pin, synchronized inside

Both clocks must run while either reset is asserted, because every flop of
the block is reset synchronously behind a two-flop synchronizer. You can
assert and release each reset at any time. The block bounds the path from
each reset pin to its synchronizers at one core period and checks no hold
on it. What each reset does, alone and together, and when the ports are
ready again is described in Burnisher-SLL interface, Clocks and resets.
The block assumes 30 ps of setup and 10 ps of hold uncertainty on both
clocks.

Insertion delay to match
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's port
registers. Your registers on the other side of the PHY, transport and scan
ports must therefore see the same delay from your clock source as the
block's port registers. Give the block's ``clk`` pin the mean insertion of
Figures of the current runs as its pin insertion delay in your clock tree
tool, at each corner, so that your tree drives the pin that much earlier
than your own registers. In the hand-off SDC the port delays are referenced
to the clock pin of one register inside the block (Burnisher-SLL hand-off,
Figures of the current views). Its arrival in a timing session with the
hand-off netlists, SPEF and SDC gives the exact figure.

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the block's
Liberty models carry the same mean insertion for ``clk`` and ``reg_clk`` at
each corner, within 0.1 ps of the flow's final report at SS and FF, so a
tool that takes the pin insertion from the models gets the figure to match.
Both arcs hold the mean, and the spread of the tree is given only in
Figures of the current runs. The final report reads the SPEF for each
corner, and in run F6 its FF mean for ``clk`` (246.1 ps) is within 0.1 ps of
the arc that the fast view's session, with FF alone, wrote (246.05 ps).

In the views of release 1.0 (run C1) the arcs are still the timer's own,
which at FF are arrivals at the lane clock pins without the lane's tree
(80.3 to 89.2 ps). The FF mean insertion of C1's final report was 6.9 ps
low, because that report read the SPEF once for both corners.

The register port and chain 42 count in the same way from the mean arrival
of ``reg_clk`` at their registers.

Port budgets
------------

Your side of each interface must meet these budgets at SS. The delays count
from the mean clock arrival at the block's port registers, so take your own
registers as clocked with the same insertion delay. Each input of the block
is taken as driven by ``BUFx4_ASAP7_75t_L``, and each output as driving
5 fF. The minimum delay is 0 in every case.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Your share (ps)
     - Meaning
   * - ``phy0_`` to ``phy3_``
     - 315
     - from your launch clock to the block's input pin, and from the block's
       output pin to your capture register
   * - ``tp0_``, ``tp1_``
     - 445
     - as above, across the spine
   * - ``reg_``
     - 2,500
     - as above, against ``reg_clk``
   * - ``scan_en``, ``scan_mode``, ``scan_in[41:0]``, ``scan_out[41:0]``
     - 445
     - as above
   * - ``scan_in[42]``, ``scan_out[42]``
     - 2,500
     - as above, against ``reg_clk``

Note that the transport ready bits allow for your registers. You may still
offer one beat for lane i in each of the first two cycles in which
``tpN_tx_lane_ready[i]`` is low at the pin. After you lower
``tpN_rx_lane_ready[i]``, you must still take two beats of lane i.

Port buffers
~~~~~~~~~~~~

Every signal pin of the block connects to exactly one buffer inside it,
and ``clk`` and ``reg_clk`` to the first buffer of their trees. The flow
puts a ``BUFx4_ASAP7_75t_L`` at every port at placement, and the scan
stitching adds one at each port of the spine's chains. Each PHY port buffer
stands in the strip beside its pin, and the buffers of the bottom-edge
ports stand at the bottom of the spine. Repair and hold fixing later put
other buffers at some of the pins (see Figures of the current runs), so the
load that each pin presents is the one in the Liberty model. The scan ports
of the lane chains present the most, so drive them with at least a
``BUFx4_ASAP7_75t_L``, as the budget assumes.

Pin order
---------

Every pin's layer and position is listed, in order along each edge, in the
generated documents Pin order of sll_top and Pin order of sll_lane, which
also give every shape of the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order
   * - bottom
     - 459
     - within the width of the spine, from left to right: ``tp0_`` (144),
       ``reg_`` (81), ``clk``, ``rst_n``, ``scan_`` (88), ``tp1_`` (144),
       on M5 and M7 in turn
   * - left
     - 138
     - ``phy0_`` beside lane 0 and ``phy1_`` beside lane 1, 69 each on M4,
       each pin level with the lane pin that it feeds
   * - right
     - 138
     - ``phy2_`` beside lane 2 and ``phy3_`` beside lane 3, as on the left
   * - top
     - 0
     -

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, and one power domain.
Their pins are on M9 only. They are the block's own M9 stripes, which run
vertically over nearly the whole height of the block, alternating ``VSS``
and ``VDD`` (see Figures of the current runs). The block's M9 and M8 mesh
connects through M7 straps to the lanes' M6 pins and through M6 and M5
straps to the rails of the spine. Your grid reaches the pins from above,
through V9, because the block uses every layer up to M9.

Connect every M9 stripe of both nets. The block's static drop is analysed
with every pin shape held at the nominal supply, and a stripe that your grid
leaves out moves current onto its neighbours. The requirements allow a
static drop of 3% of the supply per rail and share it between the two
levels of the block: 1.5% in the top, from its M9 pins to the lane pins, and
1.5% in each lane, from its M6 pins to its cells. No part of the 3% is left
for your grid. The drop of your grid up to the M9 pins comes on top of it
and must be held in your own budget, so that the pins see the supply
voltage of the corner.

In the current views (run F6) each of the 24 SRAMs is clocked through a
clock gate of its own (``u_clock_gate`` in each ``sll_sram`` instance, an
``ICGx1_ASAP7_75t_L`` with a ``BUFx12_ASAP7_75t_L`` after it). The gate
opens in the cycles that read or write its macro, in the cycle after each
BIST read, and while ``scan_en`` is high. The supply current therefore
follows the traffic. On the workload of the lane's sign-off a lane's six
macros are clocked in about 15% of cycles, and sign-off puts the lane of
run F6 at 19.07 mW and the block at 84.69 mW at TT, against 35.7 mW and
151.9 mW in release 1.1, whose SRAMs are clocked in every cycle. The
gates came after release 1.1 for a release 1.2, which was not made, and
run F6 is not a release. Budget the figure of the views that you
integrate, which is under Figures of the current runs. All of these
figures rest on the SRAM's typical-only view and its 1.5 mW stand-in, so
they are estimates.

Scan
----

The block has 43 scan chains, ``scan_in[42:0]`` and ``scan_out[42:0]``, of
at most 600 flops each, with no compression. Chains ``[8N+7:8N]`` lie in
lane N, chains 32 to 41 in the spine on ``clk``, and chain 42 in the spine
on ``reg_clk``. Shift them at 100 MHz on both clocks with ``scan_en`` and
``scan_mode`` high. While ``scan_en`` is high every clock gate is open, and
while ``scan_mode`` is high the SRAM chip enables are held low. Every flop
is an ``SDFH`` flop with an inverted output, so a chain of odd length
returns its data inverted. In functional operation and in BIST hold
``scan_en`` and ``scan_mode`` low, because the timing of both modes assumes
it.

The chain list, with each chain's length, inversion, clock, and first and
last flop, is in the generated document Scan chains.

Memory BIST
-----------

The BIST controller is inside the block and has no pins of its own. You run
it through the register port while ``clk`` runs at its functional period,
by the procedure in Burnisher-SLL interface, Memory BIST. In short:

1. Disable every lane, and wait until each ``LANE_STATUS.IDLE`` is set.
2. Write ``CONTROL.BIST_SELECT`` to 1, and check that ``STATUS.BIST_SELECTED``
   is set.
3. Write ``BIST_CONTROL.START``, and wait for ``BIST_STATUS.DONE``, which
   rises within 3,000 ``clk`` cycles.
4. Read ``BIST_STATUS.FAIL`` and ``FAIL_MAP``, and each ``BIST_RESULT`` for
   the first failing address of a macro.
5. Write ``CONTROL.BIST_SELECT`` to 0. Every lane then starts empty.

The register map, with the address of each macro's result, is in
Burnisher-SLL interface, Register map.

What the views leave out
------------------------

* The GDS holds the 24 SRAMs as empty ``fakeram_256x64`` cells, because the
  PDK has no layout for them. The chip's layout must supply it before DRC
  and LVS.
* The SRAM's LEF and Liberty come from the PDK and are not part of the
  hand-off. Its Liberty view is typical only.
* The Liberty models cover func mode only. Time bist and shift mode with the
  netlists, the SPEF and the SDC of the mode. The models hold no power data.
* The SDC of each mode refers to registers inside the block, so it serves
  only with the hand-off netlists.
* The netlists have no supply connections, and they contain the filler and
  tap cells, which a simulator needs as empty modules. ``sll_top.v``
  instantiates ``sll_lane``, which is in ``sll_lane.v``.
* Each SPEF holds one level. Read the top's first and then the lane's once
  for every lane instance, with ``-path``. One SPEF serves every corner.
* The LEF abstract carries no antenna data for the pins.
* There is no power intent file. The block has one domain and no switches.

Estimates
---------

The SRAM ``fakeram_256x64`` comes as an abstract with a Liberty view at the
typical corner only. Every figure that rests on it is an estimate:

* timing of the SRAM paths, taken with a 10% derate on the typical view at
  every corner,
* the static IR drop and the block's power, which take 1.5 mW for each SRAM,
* the clock insertion and skew at the SRAM clock pins.

The README gives the measured results against the targets, and states
whether the block has passed sign-off.

Figures of the current runs
---------------------------

These figures change with every run of the flow. They come from run F6,
in which both levels were built by their make targets at 8 threads,
starting from an empty build folder, and then signed off with ``signoff
run``, each with ``--record`` and then ``--release``. The top was finished
again after a change to its timing ECO, and every figure below is of that
top. F6 is not a release. Release 1.1 (run C5) is the last release, and its
figures differ from these.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Figure
     - Value
     - Run and source
   * - outline of ``sll_top``
     - 336.636 x 208.710 um
     - F6, LEF
   * - obstruction of the abstract, M1 to M9
     - y = 0 to 207.653 um over the full width, so a band of 1.057 um along
       the top edge is not covered
     - F6, LEF
   * - ``clk`` and ``reg_clk`` pins
     - M7, x = 168.016 um and 163.664 um on the bottom edge
     - F6, pin order
   * - bottom-edge pins
     - x = 153.612 to 182.940 um
     - F6, pin order
   * - ``phy0_`` and ``phy2_`` pins
     - y = 35.148 to 67.788 um
     - F6, pin order
   * - ``phy1_`` and ``phy3_`` pins
     - y = 140.844 to 173.484 um
     - F6, pin order
   * - ``VDD`` and ``VSS`` pins
     - 15 stripes of each on M9, 1.6 um wide, one of each net every
       21.944 um, in ``VSS`` and ``VDD`` pairs that straddle each lane's
       centre line, y = 1.071 to 207.639 um, the first ``VSS`` stripe at
       x = 12.309 to 13.909 um and the first ``VDD`` stripe at
       x = 15.509 to 17.109 um
     - F6, pin order
   * - ``clk`` insertion, mean of early and late arrival at every spine
       register and lane clock pin, each lane's own insertion added
     - SS: mean 409.5 ps, 371.5 to 445.8 ps. FF: mean 246.1 ps, 220.7 to
       282.6 ps
     - F6, flow's final report
   * - ``clk`` insertion, latest arrival with the 5% late derate, and skew
     - 478.4 ps at SS, 298.9 ps at FF, skew 99.2 ps at SS, in every mode
     - F6, ``make check-clock``
   * - ``reg_clk`` insertion, mean
     - 65.6 ps at SS, 38.8 ps at FF
     - F6, flow's final report
   * - buffer at the pins
     - ``BUFx4_ASAP7_75t_L`` at every PHY port, the transport and
       register outputs, ``rst_n``, ``reg_rst_n``, ``scan_en``,
       ``scan_mode``, the spine's scan outputs and the scan inputs and
       outputs of the chains of lanes 0 and 2; ``BUFx2_ASAP7_75t_R`` hold
       buffers at every transport input but ``tp0_rx_ready``, which has a
       ``BUFx2_ASAP7_75t_SL``, at ``reg_req``, ``reg_write``, ``reg_addr``
       and ``reg_wdata`` and at the spine's 11 scan inputs;
       ``BUFx16f_ASAP7_75t_R`` at the scan outputs of the chains of lanes
       1 and 3 but ``scan_out[14]`` (``BUFx16f_ASAP7_75t_SL``) and
       ``scan_out[15]`` and ``scan_out[30]`` (``BUFx16f_ASAP7_75t_L``), and
       ``BUFx12f_ASAP7_75t_R`` or ``BUFx16f_ASAP7_75t_R`` at their scan
       inputs
     - F6, final netlist
   * - pin capacitance in the SS model
     - ``clk`` 7.5 fF, ``reg_clk`` 2.7 fF, other functional inputs at most
       3.4 fF, scan ports of the lane chains up to 16.6 fF (``scan_in[29]``)
     - F6, ``sll_top_ss.lib``
   * - static drop in the top, from its M9 pins to the lane pins
     - 0.61% on ``VDD`` and 0.70% on ``VSS`` at 0.7 V, against the top's
       1.5%; sign-off reads each lane as its abstract, so the lane's own
       drop is not part of it
     - F6, sign-off ``ir``
   * - static drop inside a lane, from its M6 pins
     - 0.63% on ``VDD``, 0.50% on ``VSS``
     - F6, sign-off ``ir``
   * - power in the workload run at TT
     - 84.69 mW (about 121 mA at 0.7 V), of which 19.07 mW for each lane
     - F6, sign-off ``power``
   * - chain lengths
     - lane chains 416 or 417 flops, spine chains 32 to 41 of 505 or 506
       flops, chain 42 of 86 flops
     - F6, chains traced from the final databases
