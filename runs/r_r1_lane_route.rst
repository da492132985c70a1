R1: the lane from the frozen RTL to GDS, and its first whole sign-off run
=========================================================================

The lane was built from the frozen RTL (commit ``e5f1d28``) through
placement, scan stitching, clock tree, routing, fill and GDS with
``make final-lane gds-lane views-lane`` at 8 threads, and then judged by
``signoff run signoff/sll_lane.toml``.

====================== ============== ============== ==================
Stage                  setup WNS (SS) hold WNS (FF)  other
====================== ============== ============== ==================
placement (P2)         +13.4 ps       not timed      52.6% utilization
clock tree             0.0 ps         +13.6 ps       insertion 277 ps, skew 46 ps
routed, flow's timer   0.0 ps         +5.0 ps        0 router violations
sign-off, extracted    +21.8 ps       +5.7 ps        IR drop 0.86%
====================== ============== ============== ==================

The flow's lines::

    clk SS insertion 234.0 to 279.1 ps, mean 255.2, skew 45.1 ps over 3316 pins, SRAM clock pins 258.5 to 267.1 ps
    26054 cells, 3402.3 um2, taps 72.3 um2, macros 4213.4 um2, fill 4691.3 um2, utilization 56.2%
    [route] wrote build/sll_lane/5_route.odb in 1107 s

Sign-off passed lock, design, bench, coverage (97.7% of lines, 96.6% of
branches), gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power (35.7 mW on the workload at TT), ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions. Two items failed:

* ``mutants:control``: 13 of 20 control mutants caught, against 14. The
  survivors are a window entry whose timer never starts, a bit of the
  CREDIT_BLOCKED counter, the ACK or NAK bit of a queued second response,
  and four more in the window, the frame writer and the scheduler. The
  timeouts run then gained checks that time the response timeout of window
  entries 7 and 23 from the oldest frame's EOF, which caught two of them:
  the lane's draw rose to 15 of 20 and the top's to 17 of 20 (run M1).
* ``record:run``: runs/signoff.csv had no row for the lane.

The clock tree puts the six SRAM clock pins inside the flops' spread (258.5
to 267.1 ps against 234.0 to 279.1 ps), because the SRAMs hang on the
register tree. The lane's 255 ps of insertion leaves 340 ps of the 595 ps
limit for the top's trunk.

An earlier development run of the same scripts on an older netlist failed
``electrical`` with 2,652 scan-enable pins over the slew limit (the scan
enable net was not buffered) and missed hold at FF by 1.1 ps; the scripts
were fixed before this run.
