T3: the top with its cells held in the spine
============================================

Run T2 routed the top cleanly but missed timing by 110 ps, because 292
spine registers had been legalized into the PHY strips and the channels
after the global placer diverged in the narrow spine. Run T3 builds the
top again from the same netlist and lane views with the placement changed,
at 8 threads (``make place-top``, ``make cts-top``, then ``make final-top
gds-top views-top``).

Cause and fix
-------------

A region fence around the spine was tried first. The global placer counts
the lanes into the region's fixed area and so gives the region a negative
target density::

    [INFO GPL-0015] Region area:                  6312.168 um^2
    [INFO GPL-0017] Fixed instances area:        59939.984 um^2
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0307] RePlAce divergence detected

The placement script now blocks both PHY strips for global placement only,
holds each PHY port buffer beside its pin, and opens the strips again for
legalization and repair. The top's target density is 0.70, since the spine
cells fill about 59% of the spine rows with their padding. The placer then
converged on the first try, every spine register stayed in the spine, and
the only cells outside it are the 276 PHY port buffers.

Results
-------

========================== ================== ==================
Figure                     T2                 T3
========================== ================== ==================
setup WNS, placement (SS)  +52.4 ps           +101.6 ps
spine flops outside spine  292 of 4,845       0 of 4,845
clk insertion after tree   355 to 520 ps      365 to 407 ps
skew after tree (SS)       165 ps             41 ps
overflow, global route     0                  0
setup WNS, final (SS)      -109.9 ps          0 (met)
hold WNS, final (FF)       -73.4 ps           +14.8 ps
router violations          0                  0
cells, final               28,887             25,933
========================== ================== ==================

All figures are the flow's own, after extraction at the final stage. The
flow's lines at the final stage::

    func  SS setup WNS 0.0 ps TNS 0.0 ps, hold WNS 43.0 ps
    func  FF setup WNS 0.0 ps TNS 0.0 ps, hold WNS 14.8 ps
    clk SS insertion 323.7 to 364.9 ps, mean 349.6, skew 41.1 ps over 4763 pins, lane flops 359.6 to 359.6 ps
    25933 cells, 3661.7 um2, taps 145.0 um2, macros 56798.0 um2, fill 5339.3 um2, utilization 87.7%

The first runs of the project's own flat checks, on the T2 databases, also
found that repair in T2 had cloned six spine clock gates and left the
clones' clock pins unconnected, so 27 flops had no clock. T3 has no cloned
gate, but the flow does not yet forbid the cloning, and the flat clock check
now fails on any flop that no clock reaches.

T3 was built from the frozen netlist. Before its sign-off run, a new bench
check found the status read fault of run B2, and the top was built again
from the fixed RTL as run T4 with the same scripts.
