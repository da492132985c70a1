Burnisher-SLL hand-off
======================

Chip integration receives Burnisher-SLL as one hard block, ``sll_top``, which
holds four placements of the hardened lane partition ``sll_lane`` around the
spine. The block is delivered as layout, abstract, timing models, netlists,
parasitics and constraints of both levels, together with the documents that
describe its ports, budgets, pin order, registers and scan chains. How you
place and connect the block is described in Burnisher-SLL integration.

Building the views
------------------

You build every view from the checkout with::

   make handoff

The target needs the final database, the GDS and the views of both levels,
and make builds whatever of them is missing or out of date, from synthesis
on if necessary. It empties ``build/handoff/`` and copies the files below
into it, with this guide, the integration notes, the interface
specification, the scan chain list and the pin tables. The pin tables are
written again from the final databases and must equal the committed ones,
so the target stops when a table is stale.

.. list-table:: Views in build/handoff
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - Contents
     - Left out
   * - ``sll_top.gds``
     - full layout of the block: the spine's cells and wiring, the
       supply mesh up to M9, pins with labels, and the four lanes merged
       from ``sll_lane.gds``
     - layout of the SRAMs, metal fill
   * - ``sll_lane.gds``
     - full layout of one lane in R0
     - layout of its six SRAMs, metal fill
   * - ``sll_top.lef``
     - abstract of the block: outline, signal pins, ``VDD`` and ``VSS``
       pins on M9, obstructions on M1 to M9
     - antenna data, a band of the outline along its top edge
   * - ``sll_lane.lef``
     - abstract of the routed lane: outline, signal pins, ``VDD`` and
       ``VSS`` pins on M6, obstructions on M1 to M6
     - antenna data, bands of the outline along its bottom and top
       edges
   * - ``sll_top_ss.lib``, ``sll_top_tt.lib``, ``sll_top_ff.lib``
     - timing model of the block in func mode at each corner: setup and
       hold at every input, clock to output at every output, pin
       capacitance, clock tree latency of ``clk`` and ``reg_clk``
     - bist and shift mode, power, the outline area
   * - ``sll_lane_ss.lib``, ``sll_lane_tt.lib``, ``sll_lane_ff.lib``
     - timing model of the lane, as above
     - as above
   * - ``sll_top.v``
     - final netlist of the block, with ``u_lane0`` to ``u_lane3`` as
       instances of ``sll_lane``
     - supply connections, the contents of ``sll_lane``
   * - ``sll_lane.v``
     - final netlist of the lane
     - supply connections
   * - ``sll_top.spef``
     - extracted parasitics of every net of the block outside the lanes
     - the nets inside the lanes
   * - ``sll_lane.spef``
     - extracted parasitics of every net of the lane
     -
   * - ``sll_top_func.sdc``, ``sll_top_bist.sdc``, ``sll_top_shift.sdc``
     - constraints of each mode as the block was signed off
     -
   * - ``sll_lane_func.sdc``, ``sll_lane_bist.sdc``, ``sll_lane_shift.sdc``
     - constraints of each mode of the lane
     -

The SRAM ``fakeram_256x64`` is not part of the hand-off. Its LEF and its
Liberty view, at the typical corner only, come from the ASAP7 PDK, and the
PDK has no layout for it, so it stays an empty cell in both GDS files.

GDS
~~~

``make gds-lane`` and ``make gds-top`` convert the final DEF of each level
with KLayout (flow/gds.py) and the PDK's technology, cell and SRAM LEF
files, and read the cell layout from the PDK's GDS. The top's conversion
also reads the lane abstract that the top was placed and routed with, and
then takes the content of every lane instance from the lane's GDS. The
script fails on any empty cell other than the SRAM. The rows are filled
with filler cells and hold no decap cells, because the M1 of a decap cell
can break the spacing to wires that are already routed.

LEF abstract
~~~~~~~~~~~~

Each level's abstract is written by OpenROAD's ``write_abstract_lef
-bloat_occupied_layers`` on the final database, in the slow-corner session
of ``make views-lane`` or ``make views-top`` (flow/views.tcl). Every layer
that the level uses is blocked as a whole over the box that its shapes
occupy, so a router at the level above can only reach the pins. That box
stops short of the outline where the level draws nothing near its edge, so
treat the whole outline as blocked. Note that the lane abstract in the
hand-off is the routed lane's. The top was placed and routed on the placed
lane's abstract, which blocks M1 to M6 over the whole outline and has the
same pins.

Liberty
~~~~~~~

flow/views.tcl writes each corner's model with OpenROAD's
``write_timing_model`` in a session of its own, because with several corners
in one session the fast model takes the slow clock-to-output delay. A
session reads the cell Liberty of one corner, the SRAM's typical view and,
for the top, the lane's model at the same corner. It then reads the
func-mode SDC without a driving cell, because the model would otherwise add
the clock port's driver to every arc, with the clock propagated through the
routed tree, and the extracted parasitics. The derates of the SDC (5% on
cells and nets, 10% on the SRAM) are in the arcs. Each corner's session
also reports the worst clock slew of the tree.

In the top's models the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of ``clk`` and ``reg_clk`` both carry the mean clock arrival at the
spine's registers, which the port budgets count from, taken with the input
driver of the hand-off SDC. flow/views.tcl writes them in place of the
timer's arcs, because the timer takes the earliest and latest register
without the derates and, for a register inside a lane, the lane pin's
arrival without the lane's tree. The arcs agree with the mean insertion of
the flow's final report within 0.1 ps at SS and FF, and you can balance the
clock of the level above on them. They carry no spread, which
Burnisher-SLL integration gives with the insertion delay to match. The
lane's models keep the timer's arcs, from the earliest and the latest
register behind the lane's ``clk`` pin. The ``area`` of each model is the
area of its logic cells and macros, not of its outline, which the LEF
gives.

Netlist and SPEF
~~~~~~~~~~~~~~~~

flow/finish.tcl writes both at the final stage. The netlist contains the
filler and tap cells. Before it is written, every net that carries the name
of an instance is renamed with the suffix ``_net`` and a number, because
readers of the netlist and the SPEF would otherwise take such a net for the
instance. The SPEF is extracted with OpenROAD's OpenRCX and the PDK's rules.
ASAP7 has one set of extraction rules, so one SPEF serves every corner. To
time the block flat, you read the top's SPEF first and then the lane's SPEF
once for each lane instance with ``-path``.

SDC
~~~

flow/views.tcl writes each mode's constraints with ``write_sdc`` in a
session of its own at the slow corner, from the project's SDC
(constraints/sll_top.sdc or constraints/sll_lane.sdc) on the final database,
with the clock propagated and the parasitics read. The written SDC stands
without the sign-off procedures that the project's SDC sources. It keeps the
driving cells, loads, derates, case analysis and exceptions. Times are in
ps and loads in fF.

The port delays count from the mean clock arrival at the port registers.
In the written SDC this is expressed with ``-reference_pin`` on the clock
pin of one register inside the block, so the SDC applies to the hand-off
netlist and not to the Liberty model. In func and bist mode the BIST select
is held by case analysis on ``u_spine/u_bist_sel_buf/Y``, the output of a
PDK buffer behind the select register, and never on a flop.

Origin of the views
-------------------

.. list-table:: Runs behind the current views
   :header-rows: 1
   :widths: 18 14 20 48

   * - Views
     - Run
     - Commits
     - Notes
   * - ``sll_lane.*``
     - F6
     - RTL ``c00446f``, flow ``e7383dd``
     - each SRAM behind a clock gate of its own, 6 register clock gates,
       hold repair in classes, scan chains reordered by clock-gate branch
       and ended on the leaf nearest their port. Link-layer repairs: no
       RRDY after the lane's own CREDIT_BLOCKED, a credit timer that
       restarts at every RRDY taken, a frame counted as sent once its SOF
       is in the PHY register, an ACK taken in its expiry cycle, a
       transmit writer that offers room with two dwords queued, and a
       quiet time of 848 cycles before OPENING after a reset, a fall of
       ``phy_link_up``, BIST or a disable in OPENING. Since F6 an OPEN in
       CLOSE_SENT counts only after a valid dword other than OPEN, and a
       CLOSE_SENT timeout in a connection that has received nothing but
       OPEN starts the quiet time. SIGNOFF PASS with ``--record`` (28
       checks) and ``--release`` (29 checks)
   * - ``sll_top.*``
     - F6
     - RTL ``924febd``, flow ``e7383dd``, timing ECO ``10fc987``
     - built on the lane views of F6, with the mesh aligned with the lane
       centres and the spine's clock balanced to the lanes' clock figure
       less 12 ps. In the spine: 7 register clock gates, hold repair in
       classes and chains reordered as in the lane, a FLUSH that waits for
       the received frame open on the port while the transmit frames given
       meanwhile wait in the ingress FIFO, ingress FIFOs of 7 beats, and a
       receive FIFO that grants the lane one dword for each free entry
       that the ready of the last three cycles has not claimed. Finished
       from the timing ECO's database. The ECO also repairs a mode whose
       setup slack at SS is below its 20 ps margin, and here it made the
       buffers before ``scan_out[15]`` and ``scan_out[30]`` (``wire1171``,
       ``wire1177``) ``BUFx16f_ASAP7_75t_L`` in place of
       ``BUFx16f_ASAP7_75t_R``. It routed their 4 nets again with no router
       marker, and the wiring check found no marker beyond the 205 that
       the routed database had. SIGNOFF PASS with ``--record`` (29
       checks) and ``--release`` (30 checks)

These are the views of main at run F6, which is not a release. Run F6
differs from run F4 in the lane's RTL (rtl/lane/sll_credit.sv) and in the
top's timing ECO (flow/eco.tcl). In run F6 the lane was built with ``make
final-lane gds-lane views-lane`` at 8 threads, starting from an empty build
folder, and the top on the lane's views with ``make final-top gds-top
views-top``, which was run again from the ECO after its change. Each level
was then signed off on its databases with ``signoff run``, the lane with
``--record`` and then ``--release``, and the top likewise. F6 has not been
through one ``make signoff`` from a clean clone. Release 1.1 (run C5,
commit ``38e0315``) remains the last release, and the README says how to
build it.

The figures below are those of the current views and change with every run.

.. list-table:: Figures of the current views
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Value
     - Run
   * - outline of ``sll_lane``
     - 140.994 x 100.710 um
     - F6
   * - outline of ``sll_top``
     - 336.636 x 208.710 um
     - F6
   * - obstruction of ``sll_lane.lef``, M1 to M6
     - y = 1.057 to 99.689 um, full width
     - F6
   * - obstruction of ``sll_top.lef``, M1 to M9
     - y = 0 to 207.653 um, full width
     - F6
   * - ``clk`` clock tree path of ``sll_lane_*.lib``, rise, minimum and
       maximum
     - SS 197.2 and 282.2 ps, TT 150.8 and 216.4 ps, FF 123.6 and 181.0 ps
     - F6
   * - ``clk`` and ``reg_clk`` clock tree path of ``sll_top_*.lib``, rise,
       minimum and maximum alike
     - ``clk``: SS 409.5 ps, TT 304.6 ps, FF 246.1 ps. ``reg_clk``: SS
       65.6 ps, TT 48.6 ps, FF 38.8 ps
     - F6
   * - ``area`` of the models
     - ``sll_lane`` 7,342.005 um2, ``sll_top`` 32,957.820 um2
     - F6
   * - reference pin of the ``clk`` port delays, ``sll_top``
     - func and bist:
       ``u_spine/u_regfile/g_counter_kind[1].g_counter_lane[1].u_counter.count[0]$_SDFF_PN0_/CLK``;
       shift: ``u_spine/g_lane_fifo[0].u_egress/captured[14]$_DFF_P_/CLK``
     - F6
   * - reference pin of the ``reg_clk`` port delays, ``sll_top``
     - ``u_spine/u_reg_cdc/hold_addr[10]$_DFFE_PP_/CLK`` in every mode
     - F6
   * - reference pin of the port delays, ``sll_lane``
     - func and bist: ``u_tx/u_writer.u_frames.g_entry[4].value[10]$_DFF_P_/CLK``;
       shift: ``u_tx/u_scheduler.u_scrambler.mask[10]$_SDFFE_PP1P_/CLK``
     - F6

Budgets
-------

The block's own budgets come from the requirements. The lane's budgets are
the project's split of them and stand in constraints/sll_lane.sdc and the
lane's sign-off configuration. Every port delay counts from the mean clock
arrival at the port registers, with 0 as the minimum delay, and holds in
func and bist mode. In shift mode the same figures apply at the 10 ns
period. Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output loads
5 fF, at both levels.

.. list-table:: Port budgets at SS, 888 ps period, 30 ps setup uncertainty
   :header-rows: 1
   :widths: 30 18 16 36

   * - Ports
     - Outside the level (ps)
     - Inside (ps)
     - Split
   * - ``sll_top`` ``phy0_`` to ``phy3_``
     - 315
     - 543
     - adjacent SerDes
   * - ``sll_top`` ``tp0_``, ``tp1_``
     - 445
     - 413
     - transport layer across the spine
   * - ``sll_top`` ``reg_``, against ``reg_clk``
     - 2,500
     - 2,470
     - 5 ns register port clock
   * - ``sll_top`` ``scan_en``, ``scan_mode``, ``scan_in[41:0]``,
       ``scan_out[41:0]``
     - 445
     - 413
     - as the transport ports
   * - ``sll_top`` ``scan_in[42]``, ``scan_out[42]``, against ``reg_clk``
     - 2,500
     - 2,470
     - as the register port
   * - ``sll_top`` ``rst_n``, ``reg_rst_n``
     - 0
     - 888 (maximum delay to the synchronizers)
     - asynchronous, no hold check
   * - ``sll_lane`` ``phy_``
     - 420
     - 438
     - the top's 315, 65 for its port buffer and the 10 um strip, and
       40 of margin
   * - ``sll_lane`` spine edge (``rst_n``, ``txf_``, ``rxf_``, ``cfg_``,
       ``tick``, ``sts_``, ``bist_``, ``scan_``)
     - 470
     - 388
     - the top's 400 and 70 of margin for skew and OCV between the spine's
       and the lane's clock branches

.. list-table:: Other budgets per level
   :header-rows: 1
   :widths: 30 22 22 26

   * - Budget
     - ``sll_lane``
     - ``sll_top`` own
     - Limit of the block
   * - clock insertion at SS, planned
     - 400 ps
     - 150 ps
     - 595 ps from ``clk`` to every flop and SRAM
   * - clock skew, planned
     - 50 ps inside a lane
     - 30 ps between lanes and spine
     - 100 ps
   * - static IR drop per rail
     - 1.5% from its M6 pins
     - 1.5% from its M9 pins to the lane pins
     - 3%
   * - signal layers
     - up to M6
     - up to M7
     -
   * - supply layers
     - up to M6
     - up to M9
     -
   * - cells
     - at most 44,000
     - at most 24,000
     -
   * - outline
     - at most 14,200 um2
     - die at most 70,260 um2
     -
   * - SRAM power for the IR analysis
     - 1.5 mW each
     - 1.5 mW for each of the 24
     -

The figures of the current views that integration needs are in
Burnisher-SLL integration, Figures of the current runs, and the README gives
the measured results against the targets.

Pin order
---------

The pin order of each level is generated from its final database by
scripts/pin_tables.tcl and kept in the documents Pin order of sll_lane and
Pin order of sll_top. Each lists every signal pin with its direction, layer,
edge and the centre of its shape, in order along each edge, and every shape
of the supply pins. You write both again after a new run with::

   make pin-tables

The script stops with an error, and leaves the documents as they were, when
a database is missing or holds another design, when a pin has no shape or
is not on exactly one edge, when two pins share a layer and centre, when a
supply net has no pin, or when the written table does not hold every pin.

The order is fixed by the floorplan scripts. On ``sll_top`` the bottom edge
holds, from left to right, ``tp0_``, ``reg_``, ``clk``, ``rst_n``,
``scan_`` and ``tp1_``, on M5 and M7 in turn. The left edge holds
``phy0_`` and ``phy1_``, the right edge ``phy2_`` and ``phy3_``, each pin
on M4 at the height of the lane pin that it feeds. The top edge has no pins.
On ``sll_lane`` the ``phy_`` pins are on the left (outer) edge and every
other pin on the right (spine) edge, all on M4.

Registers and scan chains
-------------------------

The BIST register map and the BIST procedure are in Burnisher-SLL
interface, sections Register map and Memory BIST, which give the address
of each macro's result. The scan chain list, with each chain's ports, clock, length,
inversion and first and last flop, is in the document Scan chains, which
``make scan-chains-doc SCAN_STAGE=6_final`` generates from the final
databases. Without ``SCAN_STAGE`` the target reads the ``3_2_scan``
databases, whose chains the clock tree step later reorders.

Unlike the pin tables, the chain list is copied into the hand-off without
a check against the final databases. The committed list was generated from
run F6's final databases, so generate it again after any new layout.
