T4: the top from the fixed RTL, and its whole sign-off run
==========================================================

The top was built again from synthesis with the register crossing fix of
run B2 (18,212 cells), on the same scripts as T3 and the routed lane's
views, at 8 threads (``make final-top gds-top``). The lane was not built
again: its run R3 repeated its whole sign-off with the new bench.

Flow figures
------------

========================== ================== ==================
Figure                     T3                 T4
========================== ================== ==================
setup WNS, placement (SS)  +101.6 ps          +108.3 ps
skew after tree (SS)       41 ps              52 ps
overflow, global route     0                  0
router violations          0                  0
setup WNS, final (SS)      0 (met)            -35.2 ps
hold WNS, final (FF)       +14.8 ps           +14.2 ps
clk insertion, final (SS)  324 to 365 ps      361 to 411 ps
cells, final               25,933             26,350
========================== ================== ==================

The same scripts gave T3 a clean top and T4 a setup miss, because the
placement of the port map's input logic moved. The worst path runs from
``tp0_rx_ready`` through three hold buffers, which the tree stage added for
the input's zero minimum delay, and a buffer that drives 102 loads::

      445.0  864.7 v input external delay
       31.2  898.2 v hold9024/Y (BUFx2_ASAP7_75t_R)
       19.4  917.6 v hold7449/Y (BUFx2_ASAP7_75t_SL)
       20.2  937.7 v hold5082/Y (BUFx2_ASAP7_75t_SL)
  102  32.9 1046.3 v u_spine/u_port_map0/place1041/Y (BUFx10_ASAP7_75t_SL)
      143.3 1189.5 ^ u_spine/u_port_map0/_1752_/Y (NAND2x1_ASAP7_75t_L)
                   -35.2   slack (VIOLATED)

Global routing's estimate had the path met, and only extraction shows the
miss.

Sign-off
--------

``signoff run signoff/sll_top.toml`` (whole, every mode and corner, with
``--record``) passed lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, placement, macros, grid, routing, power
(151.7 mW at TT), drc, lvs, corners, parasitics, clocks, electrical's
capacitance items, sdc, constrained, exceptions, levels and goals. These
failed:

* ``slack``: setup -33.2 ps at SS in func and bist, 38 endpoints, the path
  above. Hold passes at every corner (+15.3 ps).
* ``electrical``: 68 to 78 pins over the 320 ps slew limit in every mode and
  corner, all on ``u_spine/net1169``, which carries the spine's core reset
  to 94 loads from one BUFx10.
* ``ir``: 2.53% on VDD and 2.48% on VSS, at cells inside lanes 2 and 3,
  against 1.5%. The lane alone drops 0.86% from its own pins, so the top's
  mesh takes about 1.7% of the 3% that the requirements allow per rail.
* ``crossings``: the register port's handshake had no ``[[crossing]]``
  entry. The configuration now lists the request and acknowledge
  synchronizers and the held access and read data as qualified, and the
  check then passed on this layout (``--only crossings``).

Each remaining miss has a row in signoff/pending with its figure and
cause. A second whole run with those rows and the crossing entries, the
top's recorded run, ended::

    SIGNOFF OPEN sll_top (not signed off): 26 passed; open: ir, slack, electrical

In it, coverage was 98.8% of lines and 97.9% of branches, and the mutant
draws caught 30 of 30 and 19 of 20. The DRC deck ran on 150 of the die's
748 windows, as signoff draws them.

The project's own checks on T4 and the lane (``make check-own``) gave:

============================== ========================= ======
Check                          Figure                    Result
============================== ========================= ======
insertion, flat, 9 sessions    440.6 ps worst (bist SS)  pass
skew, flat                     64.6 ps worst (SS)        pass
flat setup, SS, func and bist  -19.5 ps, 31 endpoints    fail
flat hold, FF                  +5.7 ps                   pass
lane utilization, routed       56.2% (50 to 56%)         fail
channels, SLVT, layers, chains as the README gives        pass
============================== ========================= ======

The flat setup misses are the port map 0 paths above and ``scan_in[12]``
to the scan input of a lane flop in func mode (-13.9 ps), which carries
nothing while scan_en is 0 and has 9.1 ns to spare in shift mode. Every
one of the 43 chains shifts in the simulation of the final netlists
(``make scan-sim-top SCAN_STAGE=6_final``).

An ECO was tried on a copy of the routed database: extraction, then
``repair_design`` and ``repair_timing`` on the extracted wires, legalization
of the new and resized cells alone, and incremental routing of the 71
changed nets. Repair found only 4 of the slew misses, because it sizes from
its own wire estimates, and the router's first pass ended with 733,124
markers and 56 broken nets, so the attempt was stopped and its script was
not kept. The slew and setup misses need repair at the clock tree or
global route stage with extracted or more pessimistic wires, and the IR
miss needs a finer M7 to M9 mesh over the lanes. Both mean a new top run.

The top's views for integration were written from T4 afterwards (``make
views-top``, one corner a session) and collected by ``make handoff``.
