C4 and C5: a flow that repeats, and release 1.1
===============================================

Runs T6, C1 and C2 built the same inputs at the same thread count and gave
three different results from the clock tree stage on. C4 is the first build
of the flow at commit ``38e0315``, which takes out the cause, writes the
top's clock tree arcs from the routed tree and reads the parasitics of each
corner separately in the final report.

Mirroring at the tree stage
---------------------------

The last step of the clock tree stage in flow/cts.tcl was
``optimize_mirroring`` after the final legalization. It flips each cell
once, when that shortens its nets at that moment, and it visits the cells in
an order that follows where the database objects sit in memory. In the
8-thread stage that layout changes from run to run, and neighbouring cells
whose gain depends on each other then end in either orientation::

   sll_top  [INFO DPL-0020] Mirrored 9864 instances   (T6)
   sll_top  [INFO DPL-0020] Mirrored 9865 instances   (C1)
   sll_lane [INFO DPL-0020] Mirrored 9246 instances   (L2, C1)
   sll_lane [INFO DPL-0020] Mirrored 9244 instances   (C2)
   sll_lane [INFO DPL-0020] Mirrored 9245 instances   (trial build beside C2)

Hold repair at global route then placed and numbered its buffers
differently, and the routing and timing followed. The call was taken out at
both levels. Every earlier stage gave the same databases byte for byte in
every build so far, and the mirroring pass after placement, which is still
in flow/place.tcl, is among them.

To test the change, each level's tree stage was run a second time from C4's
own inputs at 8 threads, in a scratch folder while other runs loaded the
machine. Both databases equal C4's byte for byte (lane ``e7c6f5b3``, top
``0d99508d``), with the same check lines. The lane's global route, detailed
route and final stage were run again from that database too, and gave C4's
DEF and netlist byte for byte, and its SPEF apart from the date line. The
top's later stages were not run a second time.

Clock tree arcs of the top's views
----------------------------------

``write_timing_model`` writes ``min_clock_tree_path`` and
``max_clock_tree_path`` from the earliest and latest register without the
SDC's derates, and for a register inside a lane it takes the lane pin's
arrival without the lane's tree. The top's models therefore gave lane pin
arrivals at FF. flow/views.tcl now replaces both arcs of each top clock with
the mean arrival at the spine's registers, with the input driver of the
hand-off SDC, and fails if it finds no arc to replace. The lane's models
keep the timer's arcs, which describe its own tree.

=========================== ===================== =====================
``clk`` arcs, ``sll_top``   C1, min and max       C4, min and max
=========================== ===================== =====================
SS                          120.6 and 399.6 ps    390.6 ps
TT                          94.6 and 301.6 ps     292.5 ps
FF                          80.3 and 85.2 ps      237.4 ps
=========================== ===================== =====================

The final report of C4 gives a mean ``clk`` insertion of 390.6 ps at SS and
237.5 ps at FF.

Parasitics of the final report
------------------------------

flow/finish.tcl read the SPEF once with SS and FF loaded, and the FF figures
came out low. On C1's top database, a session with both corners and one
``read_spef`` gave an FF hold WNS of +13.74 ps and a mean ``clk`` arrival of
229.53 ps. With ``read_spef -corner`` for each corner it gave +14.70 ps and
236.39 ps, equal to a session with FF alone and to sign-off's +14.7 ps. The
SS figures did not move. The report now reads the SPEF for each corner.

make signoff
------------

``make signoff`` was run at 8 threads in a fresh clone of ``38e0315`` with
build/ linked to an empty folder, beside run C2 for its first 75 minutes. The lane
was built to its views in 34 minutes, the top in 53, and the whole
invocation took 2 hours 9 minutes. Every step passed but one::

   SIGNOFF FAIL sll_top (not signed off): 29 passed; failed: record
           fail setup_slack_ns: 0.034619, recorded as 0.010504 (within 0.0178)
   signoff_all: failed steps: top_signoff

The top's setup slack rose by 24.1 ps over the figure recorded for release
1.0, beyond the record's tolerance of 2% of the period, so the record had to
be renewed. Every other check of the top passed, and the lane gave SIGNOFF
PASS (29 checks).

================================ ================ ================ ================ ================
Figure                           C1 lane          C4 lane          C1 top           C4 top
================================ ================ ================ ================ ================
setup WNS, func and bist, SS     +24.8 ps         +25.7 ps         +10.5 ps         +34.6 ps
hold WNS, FF                     +10.2 ps         +13.7 ps         +14.7 ps         +15.3 ps
flat setup, SS / flat hold, FF   n/a              n/a              +10.5 / +11.0 ps +25.7 / +14.0 ps
flat insertion / skew, SS        n/a              n/a              439.0 / 64.3 ps  443.2 / 68.4 ps
static drop, VDD                 0.87%            0.86%            0.67%            0.67%
power at TT                      35.7 mW          35.7 mW          151.9 mW         151.9 mW
cells, final                     25,215           25,156           25,800           25,785
wire length                      145,363 um       145,202 um       164,104 um       163,962 um
================================ ================ ================ ================ ================

Without the final mirroring both levels routed with less wire, not more:
the 1.8% that the trials of the top's stage estimated was the placement's
half-perimeter before routing. The flat worst setup path is now the lane's
own, from ``u_window/head[1]`` to ``u_tx/u_writer.retire_words[7]``. The
top's worst path is ``tp0_rx_ready`` into the receive skid of port map 0
(+34.6 ps).

The machine that ran C4 was replaced before the record could be renewed,
and C4's build folder was lost with it.

C5: the same commit on a new machine
------------------------------------

``make signoff`` was run again at 8 threads in a fresh clone of
``38e0315``, with build/ linked to an empty folder, on a newly set up
machine of the same kind (15 cores at 2.0 GHz). Nothing else ran in that
clone or build folder until the lane's sign-off step had passed; the
project's CI ran beside it for its first 25 minutes. The lane's tree-stage
database equals C4's (``e7c6f5b3``), and so does the top's (``0d99508d``).
Every figure of C4 that this record keeps equals C5's: the slack of every
mode and corner at both levels, the lane's setup slack of +25.688 ps and hold slack of +13.703 ps, the top's
+34.619 ps and +15.273 ps, the cell counts (25,156 and 25,785), the wire
lengths, the static drop and the power, and the flat checks. The Liberty views carry C4's clock tree arcs (top
``clk`` 390.6, 292.5 and 237.4 ps; lane ``clk`` 200.3 and 256.7 ps at SS)
and model areas. The detailed routing took about twice as long as on the
machine before, and the invocation took 4 hours 27 minutes, the last 80 of them beside the record runs below.

The top's sign-off step inside C5
---------------------------------

To save time, the lane's ``signoff run --record`` and then its
``--release`` were run outside ``make signoff`` in the same build folder as soon as the
lane's own sign-off step had passed, while the top was still being routed.
The top's build ended sooner than estimated, and the top's sign-off step of
``make signoff`` started while the lane's release run was going. A run
empties build/signoff/sll_lane first, so the top's run found no verdict of
the lane and counted no lane power, the same fault as in run C1::

   FAIL  levels       0 of 1 items passed, 0 s
           fail sll_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 17 items passed, 0 s
           fail power_mw: 9.0304, recorded as 151.91 (within 3.04)
           fail setup_slack_ns: 0.034619, recorded as 0.010504 (within 0.0178)
   signoff_all: FAIL top_signoff

The setup line is C4's failure, which only a renewed record ends. The other
two came from the overlap and not from the design: the record run below
read the lane's finished report and passed ``levels`` and ``power``. C5 is
therefore not an invocation in which every step passed; the other steps
passed: the lane's and the top's build, the shift simulations of the 8 lane
and 43 top chains, the lane's sign-off (SIGNOFF PASS, 29 checks), ``make
check-own``, the BIST benches on the RTL and the final netlists, the
scan-quiet bench on the final netlists and the hand-off, ending with::

   signoff_all: failed steps: top_signoff.

Record and release 1.1
----------------------

On C5's databases, one run after the other in the same build folder:

====================================== =========================================================
Run                                    Result
====================================== =========================================================
``sll_lane --record``, 6 jobs          SIGNOFF PASS, 28 checks; 14 figures written
``sll_lane --release``, 6 jobs         SIGNOFF PASS, 29 checks, the record among them
``sll_top --record``, 8 jobs           SIGNOFF PASS, 29 checks; 15 figures written
``sll_top --release``, 8 jobs          SIGNOFF PASS, 30 checks, the record among them
====================================== =========================================================

runs/signoff.csv now holds C5's figures. A release run compares every
figure with the record and allows nothing on the pending list, which is
empty.

Figures of C5
-------------

================================ ================ ================
Figure                           C4 and C5 lane   C4 and C5 top
================================ ================ ================
setup WNS, func and bist, SS     +25.7 ps         +34.6 ps
hold WNS, FF                     +13.7 ps         +15.3 ps
flat setup, SS / flat hold, FF   n/a              +25.7 / +14.0 ps
flat shift setup, SS             n/a              +556.8 ps
flat insertion / skew, SS        n/a              443.2 / 68.4 ps
static drop, VDD                 0.86%            0.67%
power at TT                      35.7 mW          151.9 mW
cells, final                     25,156           25,785
hold buffers inserted, C5       3,155            n/a
wire length                      145,202 um       163,962 um
SLVT share                       11.7%            8.3%
utilization, placed / routed     52.8% / 55.9%    n/a
================================ ================ ================

The flat figures are C5's ``make check-own``; the C4 column holds C4's
figures as its record above gives them, which equal C5's. The count of
hold buffers is C5's alone; C4's was not taken.

``make sram-timing STAGE=6_final`` on C5's databases, flat:

======================================== ============ ============
Paths, func mode                         setup, SS    hold, FF
======================================== ============ ============
into the SRAM inputs                     +203.7 ps    +14.8 ps
SRAM read data to functional registers   +350.4 ps    +192.7 ps
SRAM read data to BIST registers         +263.8 ps    +252.2 ps
======================================== ============ ============

In bist mode the paths into the SRAM inputs have +315.8 ps of setup at SS
and +26.7 ps of hold at FF. They rest on the typical-only SRAM model with
its 10% derate, so they are estimates.

Not run
-------

The ECO stage was not needed and not run. The top's ``drc`` ran on the
windows that sign-off drew, as in every run. No ``make signoff`` at a
commit with the renewed record has been run; the one invocation that passed
every step from an empty build folder is C2, at ``94d207a``.
