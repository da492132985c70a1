P1: lane floorplan and placement
================================

The lane was floorplanned from the S1 netlist and placed
(``make place-lane``, 8 threads).

The outline was derived for 53% utilization: 2,154 um2 of cells after the
scan flop swap and 4,213 um2 of SRAM, with 8% allowed for growth in
placement, gave a core of 12,340 um2 and an outline of 134.19 x 95.85 um
(1.4:1). The six SRAMs stand upright in three columns: replay banks 0 and 1
in MY at x = 28.7 um, banks 2 and 3 in R0 at x = 61.3 um, so that their pin
edges face each other across the transmit channel, and receive banks 0 and 1
in MY at x = 80.5 um, facing the spine edge.

The flow's lines::

    [floorplan] outline 134.190 x 95.850 um, aspect 1.400, core 12369.9 um2, netlist utilization 51.5%
    [scan] swapped 2538 flops, moved 0 clock gate test enables to scan_en, removed 0 tie cells
    [place] repair_timing: WNS 0.0 ps, TNS 0.0 ps at SS
    [place] L   12342 cells, 84.6%
    [place] SL   2247 cells, 15.4%

Placement met 888 ps at SS with ideal clocks, and global routing estimated
no overflow. The picture is runs/sll_lane_place.png. Timing with a clock
tree, hold, and the SRAM read path with real wires were not judged at this
stage. This run is on the S1 netlist with ``WINDOW_DEPTH`` 16; the lane is
placed again on the 32-entry netlist.
