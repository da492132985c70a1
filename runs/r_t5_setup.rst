T5: top setup on the port map 0 inputs
=======================================

Cause
-----

Run T4 missed setup by 33.2 ps at SS in func and bist, on 38 endpoints from
``tp0_rx_ready`` into ``u_spine/u_port_map0``. The path carried three hold
buffers that the tree stage had put on the port's shared trunk (70 ps), and
then one BUFx10 (``place1041``) that drove 102 loads over 94 fF. Wire
estimates misjudged that net badly. On ``u_rx_skid.skid_data[43]`` the
slack was +41.7 ps by placement estimate, -14.2 ps by global route and
-35.2 ps extracted, and a second global route of the same placement gave
+25.3 ps. The correlation behind these figures is in the plan's Repair
margins section.

Fix
---

Both causes were removed in the flow, for both levels (flow/rules.tcl):

* A fanout limit of 32 and a transition limit of 280 ps are set before the
  first repair, so that repair builds a placed tree for any wide net.
* Hold repair keeps a setup margin of its own (20 ps at the tree stage,
  30 ps at the top's global route), so hold buffers stay off paths whose
  setup slack extraction can take.
* The setup margins of each repair step cover the measured estimate error
  (tree stage 20 ps, global route 30 ps at the top and 10 ps in the lane).

Result
------

=================================== =========== ===========
Figure (top, sign-off)              T4          T5
=================================== =========== ===========
setup WNS, func and bist, SS        -33.2 ps    +12.2 ps
failing setup endpoints             38          0
setup WNS, func, TT / FF            n/a         +120.3 / +171.0 ps
hold WNS, FF                        +15.3 ps    +15.5 ps
flat setup WNS, SS (make flat-timing) -19.5 ps  +12.2 ps
flat hold WNS, FF                   +5.7 ps     +9.9 ps
cells, final                        26,350      27,458
=================================== =========== ===========

T5's worst setup paths now run from the lane FIFO's read row into the port
map's skid buffer (+12.2 ps). No path from ``tp0_rx_ready`` is among the
worst. T5 was built before the repair margins reached the values above
(tree stage 10 ps, global route 15 ps), and run T6 carries them.
