Burnisher-SLL integration
=========================

Burnisher-SLL is delivered as one hard block, ``sll_top``, of 336.636 x 208.710 um.
It contains four copies of the lane partition ``sll_lane`` and the spine
between them. You connect the four PHY ports on the left and right edges to
the SerDes, and the two transport ports, the register port, the clocks,
resets and scan on the bottom edge. The ports and registers are specified in
Burnisher-SLL interface, and the floorplan in Burnisher-SLL design plan.

Hand-off views
--------------

Every view is built by make from a clean checkout into build/. The README
lists the make targets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - full layout of ``sll_top`` with the four lanes merged
   * - LEF abstract
     - outline, pins and obstructions of ``sll_top``, and the partition
       abstract of ``sll_lane``
   * - Liberty
     - timing model of ``sll_top`` at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
       and FF (0.77 V, 0 C)
   * - netlist
     - Verilog netlist of the final layout
   * - SPEF
     - extracted parasitics of the final layout, one file that serves every
       corner, because the kit's extraction rules give one set of wire
       resistances and capacitances
   * - SDC
     - constraints for each mode (func, bist and shift)

Place the block in R0, MX, MY or R180 only. Turning it by 90 degrees would
turn its SRAMs, whose pins then have no legal access.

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
     - The insertion delay from this pin to every flop and SRAM clock pin is
       at most 595 ps at SS, with at most 100 ps of skew. Clock your
       transport layer and PHY digital with the same insertion.
   * - ``reg_clk``
     - 5 ns, 10 ns in shift
     - asynchronous to ``clk``
   * - ``rst_n``
     - at least 64 ``clk`` cycles
     - active low, asynchronous at the pin, synchronized inside
   * - ``reg_rst_n``
     - at least 8 ``reg_clk`` cycles
     - active low, asynchronous at the pin, synchronized inside

Both clocks must run while either reset is asserted. The block assumes
30 ps of setup and 10 ps of hold uncertainty on both clocks.

Port budgets
------------

Your side of each interface must meet these budgets at SS. The delays count
from the mean clock arrival at the block's port registers, so take your own
registers as clocked with the same insertion delay. Each input of the block
is driven as by ``BUFx4_ASAP7_75t_L``, and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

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

Note that the transport ready bits allow for your registers. After you see
``tpN_tx_lane_ready[i]`` low, you may still offer two beats for lane i. After
you lower ``tpN_rx_lane_ready[i]``, you must still take two beats of lane i.

Pin order
---------

The floorplan fixes each group of pins to an edge and a span, and the LEF
abstract gives every pin's position.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order
   * - bottom
     - 459
     - within the 34.56 um of the spine (x = 151.0 to 185.6 um, pins from
       153.6 to 183.0 um), ``tp0_`` on the left, then ``reg_``, ``clk``,
       ``rst_n`` and ``scan_``, then ``tp1_`` on the right
   * - left
     - 138
     - ``phy0_`` beside lane 0 (y = 1.1 to 101.8 um), ``phy1_`` beside
       lane 1 (y = 106.8 to 207.5 um), each level with the lane pin it feeds
   * - right
     - 138
     - ``phy2_`` beside lane 2 (y = 1.1 to 101.8 um), ``phy3_`` beside
       lane 3 (y = 106.8 to 207.5 um)
   * - top
     - 0
     -

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, with pins on its M8 and
M9 mesh. Connect your grid to the M9 pins. The block routes signals on M1 to
M7 and power on M8 and M9, so keep your own routing off it. Its static drop
is at most 3% of the supply from its supply pins to any cell, shared out as
1.5% in the top and 1.5% in each lane. The drop of your own grid up to these
pins comes on top of it.

Scan
----

The block has 43 scan chains, ``scan_in[42:0]`` and ``scan_out[42:0]``, of
at most 600 flops each. Shift them at 100 MHz on both clocks with
``scan_en`` and ``scan_mode`` high. Each chain inverts. The chain list, with
each chain's length and its first and last flop, is in doc/scan_chains.rst.

Memory BIST
-----------

Follow the procedure in Burnisher-SLL interface, Memory BIST. In short:

1. Disable every lane, and wait until each ``LANE_STATUS.IDLE`` is set.
2. Write ``CONTROL.BIST_SELECT`` to 1, and check that ``STATUS.BIST_SELECTED``
   is set.
3. Write ``BIST_CONTROL.START``, and wait for ``BIST_STATUS.DONE``, which
   rises within 3,000 ``clk`` cycles.
4. Read ``BIST_STATUS.FAIL`` and ``FAIL_MAP``, and each ``BIST_RESULT`` for
   the first failing address of a macro.
5. Write ``CONTROL.BIST_SELECT`` to 0. Every lane then starts empty.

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
