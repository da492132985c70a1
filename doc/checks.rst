Burnisher-SLL project checks
============================

Sign-off times each level of Burnisher-SLL on its own, with the lanes as
timing models at the top. Three of the project's targets can only be judged
with both levels together or need measures that sign-off does not make: the
clock insertion delay and skew from the top's ``clk`` pin, flat timing across
the lane boundary, and the floorplan, Vt, layer and scan targets. The checks
described here cover them. Each prints what it read and measured, ends with a
PASS or FAIL line, and exits non-zero on a miss. A check that cannot run (a
missing tool, database, Liberty file or SDC, an unreadable report, a net
without parasitics, a time-out) fails.

Running the checks
------------------

You run all three in order on the final databases with::

   make check-own

Each check also runs alone, and every one of them takes ``STAGE`` so that
you can run it on the databases of an earlier stage while the layout is in
progress::

   make check-clock STAGE=4_cts
   make flat-timing STAGE=5_route
   make check-targets STAGE=3_place

``check-own`` runs every check even when an earlier one fails, and lists the
failed ones at the end.

Note that ``check-targets`` ends with FAIL before ``4_cts``, because its
``insertion_delay`` and ``clock_skew`` sub-checks need the results of
``check-clock``, which cannot run without a clock tree. Before ``3_2_scan``
its ``scan_chains`` sub-check cannot run either, because the chains are not
stitched yet. The lines of the other sub-checks are still judged.

.. list-table:: Variables
   :header-rows: 1
   :widths: 24 22 54

   * - Variable
     - Default
     - Meaning
   * - ``STAGE``
     - ``6_final``
     - stage of both levels (``3_place``, ``3_2_scan``, ``4_cts``,
       ``5_route``, ``6_final``)
   * - ``LANE_STAGE``, ``TOP_STAGE``
     - ``STAGE``
     - stage of one level, when the two levels are at different stages
   * - ``CHECK_LANE_DIR``, ``CHECK_TOP_DIR``
     - ``build/sll_lane``, ``build/sll_top``
     - folder of each level's databases
   * - ``CLOCK_SCOPE``
     - ``flat``
     - ``flat`` for both levels, ``lane`` for the lane alone
   * - ``CLOCK_MODES``, ``CLOCK_CORNERS``
     - all three of each
     - sessions of ``check-clock``
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - all modes, ``SS FF``
     - sessions of ``flat-timing``
   * - ``TARGET_LEVELS``
     - ``sll_lane sll_top``
     - levels of ``check-targets``
   * - ``CHECK_JOBS``
     - 4
     - timing sessions run at once, and OpenROAD threads
   * - ``CHECK_TIMEOUT``
     - 1800
     - time-out of each session, in seconds
   * - ``CHECK_VIEWS``
     - ``build/checks_scratch/views/STAGE``
     - folder of the netlists and parasitics
   * - ``CHECK_RESULTS``
     - ``build/checks_scratch/STAGE``
     - folder of the results and logs
   * - ``CHECK_BAD_RESULTS``
     - ``build/checks_scratch/bad/STAGE``
     - folder of the results and logs of ``check-own-bad``

By default, results and logs are written under ``build/checks_scratch/STAGE/``,
and the netlists and parasitics under ``build/checks_scratch/views/STAGE/``.
When the two levels are at different stages, the folder is named after both
(for example ``5_route-4_cts``). To check databases that are not under
``build/`` without touching its results, you set all the folders, for
example::

   make check-own CHECK_LANE_DIR=/data/sll_lane CHECK_TOP_DIR=/data/sll_top \
       CHECK_VIEWS=/scratch/views CHECK_RESULTS=/scratch/results \
       CHECK_BAD_RESULTS=/scratch/bad

The databases are never make prerequisites of the checks, so that a check
never starts the flow. You build the stage first.

Netlists and parasitics
-----------------------

The timing checks read a Verilog netlist and a SPEF file of each level,
which ``scripts/check_views.tcl`` writes from the stage database. The
netlist leaves out the physical-only cells. Before it is written, every net
that has the name of an instance is renamed in memory with the suffix
``_net`` and a number (``_net0`` unless that name is taken). OpenSTA reads a
SPEF node ``NAME:N`` as pin ``N`` of instance ``NAME`` whenever such an
instance exists, so it would drop every such net's parasitics. The top's clock tree names its buffers and their output nets
alike (``clk_trunk_11847``), and its routed database holds 219 such nets,
the trunk, the tap and all four lane feeds among them.

A routed database is extracted with the platform's OpenRCX rules
(``rcx_patterns.rules``). ASAP7 has one set of rules, so one SPEF serves
every corner. A database without wires gets
parasitics estimated from placement instead, and the logs say which of the
two each level has. At ``5_route`` and ``6_final`` a database without signal
wires is refused.

A flat session (``scripts/check_session.tcl``) reads the Liberty of one
corner, links ``sll_top`` with the lane netlist, reads the top's SPEF and
then the lane SPEF once for each of ``u_lane0`` to ``u_lane3`` with
``-path``. Note that the order matters: with the lanes read first, OpenSTA
keeps only one side of every net that crosses a lane pin. The SDC of the mode
is read next, with ``SIGNOFF_MODE`` set and ``clock_tree_built`` set from
``4_cts`` on, and the SPEF files are then read once more, because the SDC's
``set_load`` leaves the port nets with stale parasitics. The session refuses
any net with a load that has no parasitics or only part of them. Drivers
without a load, such as the tree builder's dummy loads, are counted and let
through. Any SDC object that matches nothing in the netlist fails the
session, and so does any netlist or SPEF line that OpenSTA reports as not
applied. A lane session works the same way on the lane alone.

In shift mode the SDC holds ``scan_en`` at 1, and with it the SE pin of
every clock gate. The ASAP7 ``ICG`` model has a rising CLK to GCLK arc only
as a default arc without a condition, which OpenSTA disables as soon as its
conditional falling arc (``ENA + !ENA*SE``) is constant true. Every flop
behind a gate would then see only the falling edge of ``clk``. The session
therefore sets SE to 0 on every gate where it is held at 1 and says so in
the log. The default arc then carries both edges with the same delay. As a
side effect, ENA is timed as a clock gating check in shift mode, which is
pessimistic because a gate held open by SE ignores it.

Insertion delay and skew
------------------------

``make check-clock`` runs ``scripts/check_clock_tree.tcl`` in nine sessions,
one for each mode (func, bist, shift) and corner (SS, TT, FF), on a layout
with a clock tree. The script walks the tree of ``clk`` from its port
through wires, buffers, inverters, clock gates and muxes, and follows only
the arcs that are not disabled by the mode's case analysis. Every flop clock
pin and every ``fakeram_256x64`` clock pin that the walk reaches is a sink,
in the spine and inside each lane. The ``reg_clk`` flops are not sinks.

For each sink the script reads the late arrival of the active edge, with
the SDC's derates. The insertion delay is the latest arrival, and the skew
is the latest minus the earliest. The log also gives the mean, and the
earliest, latest, mean and skew of the sinks of the spine and of each lane.

The script then walks the tree of every other clock (``reg_clk``) and fails
when an edge-triggered flop of the design is reached by no clock at all,
because such a flop has no arrival and would not appear among the sinks.

.. list-table:: Limits
   :header-rows: 1
   :widths: 30 20 50

   * - Measure
     - Limit
     - Fails also when
   * - insertion delay
     - 595 ps
     - a sink gets no active edge of ``clk``
   * - skew
     - 100 ps
     - the walk finds no sink, or not exactly 24 SRAM clock pins (6 in the
       lane alone)
   * - clock slew
     - the SDC's ``set_max_transition -clock_path``
     - the SDC sets the limit and a tree pin is over it

With ``CLOCK_SCOPE=lane`` the same script measures from the lane's ``clk``
pin to its own sinks, which you can use before the top has a tree. The lane
share planned for SS is 400 ps of insertion and 50 ps of skew.

The script lists the five latest and the five earliest sinks and the five
pins of the tree with the worst slew, in every session. The slew is judged
only when the SDC sets a clock-path limit. The script records every
``set_max_transition -clock_path`` that the SDC makes, walks the tree of each
clock named in it, and fails at every pin over the limit. Neither SDC sets
one at present.

Flat timing
-----------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in every mode at SS and
FF on the flat session described above, with clocks propagated from
``4_cts`` on. It counts the unconstrained endpoints (OpenSTA's
``check_setup -unconstrained_endpoints``, listed in
``unconstrained_MODE_CORNER.txt``) and fails on any. It reports the worst
setup and hold slack, the total negative slack and the number of violating
endpoints over the whole design, and fails on any negative slack. It then
lists the three worst paths of each crossing of the lane boundary, and
writes the worst of each in full to ``paths_MODE_CORNER.rpt``.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 22 78

   * - Crossing
     - Paths
   * - spine to lane
     - from a spine register through a lane input pin
   * - lane to spine
     - through a lane output pin to a spine register
   * - port to lane
     - from a top input port through a lane input pin
   * - lane to port
     - through a lane output pin to a top output port

The lane clock pins are left out of the crossings. The split of the budget
between the levels (400 ps at the top, 470 ps at the lane's spine edge) is
judged here, because only these paths see both halves with the real clock
arrival on each side.

Targets
-------

``make check-targets`` runs ``scripts/check_targets.tcl``, which reads both
databases of the stage at once and needs no Liberty. Each sub-check prints
one line with its figure, its limit and its verdict, and the last lines
count the sub-checks::

   check_targets: slvt_share sll_lane 11.2%, 2921 of 26054 cells (limit 28%) PASS

.. list-table:: Sub-checks
   :header-rows: 1
   :widths: 18 14 20 48

   * - Sub-check
     - Levels
     - Limit
     - Measure
   * - ``utilization``
     - lane
     - 53% +/- 1 point, placed
     - standard cells without fill or decap, plus macros, over the core of the
       placed lane (``3_place.odb`` beside the stage's database). Taps count
       as cells. At a later stage the figure of that stage and its growth by
       class of cell are listed above the line and are not judged.
   * - ``channel_width``
     - top
     - 10 um
     - gap between the placed lane instances of each stack (lanes 0 and 1,
       lanes 2 and 3). The rows and cells found in each channel are listed.
       The gap between the stacks is the spine and is only listed.
   * - ``slvt_share``
     - lane, top, design
     - 28%
     - cells of the ``*_SL`` masters over all standard cells, without fill,
       decap, taps and end caps. The design figure counts the lane four times.
   * - ``routing_layers``
     - lane, top
     - signal M6 and supply M6 in the lane, signal M7 and supply M9 at the top
     - highest layer of every signal wire, supply wire and pin, and the routing
       setting held in the database. At the top every supply net must also
       have stripes on M8 and M9. Before routing only the setting, the pins
       and the supply are judged, and the line says so.
   * - ``scan_chains``
     - lane, top
     - 600 flops
     - longest chain, traced by ``scripts/scan_chain_list.tcl`` (the top's
       across each lane by the lane's list)
   * - ``insertion_delay``, ``clock_skew``
     - flat
     - 595 ps, 100 ps
     - worst of the results of ``make check-clock`` at the same stage, one
       for each mode and corner. A missing result, or one older than a
       database, fails.

The specification's 53% is held at placement, because the outline is
derived from the netlist for that figure and the clock tree and hold repair
come afterwards (see Burnisher-SLL design plan, Partition utilization). The
later figure is split into clock tree cells (``clkbuf``, ``clkload``,
``delaybuf``, ``clk_``), hold buffers (``hold``), repair buffers
(``place``, ``rebuffer``, ``split``, ``wire``, ``load_slew``, ``clone``,
``gain``, ``max_``), port buffers (``input``, ``output``), tie cells, other
added cells, resized cells (the change of area) and removed cells, by
instance name against the placed lane::

   check_targets:     6_final 56.2%, cells 3475 um2, +3.5 points over placed (not judged)
   check_targets:         hold buffers      4533 cells   +330.5 um2 +2.42 points

The sub-check fails when the placed database is missing or holds another
block, and when a counted cell of either database is not placed, since the
figure would then not describe a layout. You can point it at another placed
database with the environment variable ``TARGET_LANE_PLACED_DB`` (for example
``make check-targets TARGET_LANE_PLACED_DB=/data/3_place.odb``).

On copies of runs R3 and T4 at ``6_final`` the sub-check passed with 52.6%
placed and listed 56.2% routed. It failed, as it must, in four runs on bad
inputs: with ``TARGET_LANE_PLACED_DB`` set to the lane's ``4_cts.odb``
(55.5%), to the top's ``3_place.odb`` (another block), and to a missing
file, and with the tolerance changed to 0.1 point in a scratch copy of the
script (52.6%). ``check-targets-bad`` still fails at ``6_final`` and at
``3_place``, now on the 2,500 unplaced buffers of ``bad_targets.tcl``.

SRAM path timing
----------------

``make sram-timing`` loads the flat design in the same sessions as flat
timing, in func and bist at SS and FF, and reports the worst setup and hold
slack of three classes of paths: into the inputs of the 24 macros, from
their read data to functional registers, and from their read data to the
collars' BIST registers (the registers with ``bist`` in their names). It
fails on a negative slack, and it cannot pass when a class has no path or
the design does not hold 24 macros. ``make sram-timing-bad`` runs it in func
with the bad flat-timing SDC of ``tests/cases/`` and passes only when the
setup into the macros is below -500 ps and the functional read hold is
negative. Both were run on the databases of runs L2 and T6, where the
check passed and the bad input failed as it must, and the check passed
again on those of run C1 with the same figures (runs/r_c1_release.rst).

Floorplan, case-analysis and constraint checks
----------------------------------------------

``make check-floorplan-lane`` and ``make check-floorplan-top`` run
``scripts/check_floorplan.tcl`` on the level's ``3_place.odb``. You can
point the script at another database or DEF with ``FLOORPLAN_DB``, and CI
runs it on the lane's ``3_1_gpl.odb``. Each sub-check prints one PASS or
FAIL line, and the last line counts the failures.

.. list-table:: Floorplan sub-checks
   :header-rows: 1
   :widths: 22 14 64

   * - Sub-check
     - Levels
     - Limit
   * - ``utilization``
     - lane
     - 53% +/- 2 points, standard cells without fill or decap plus macros
       over the core. The wider window allows for the repair between global
       and detailed placement, so CI can pass a lane that ``check-targets``
       later fails at 53% +/- 1 point on ``3_place``.
   * - ``aspect``
     - lane
     - 1.4 +/- 0.01
   * - ``macro_legality``, ``keepouts``
     - both
     - macros inside the core, fixed, on the M4 track grid and clear of
       each other, each with a halo of at least 2 um that holds no row or
       cell
   * - ``sram_columns``, ``back_gap_blockage``
     - lane
     - the six banks upright in their three columns, in the orientation and
       pin side of the plan, and a placement blockage between column B and
       the receive column
   * - ``pin_sides``, ``routing_layers``
     - both
     - every pin on the edge of the plan, no signal pin above the level's
       top routing layer, supply pins on M6 (lane) or M9 (top)
   * - ``scan_flops``, ``scan_chains``
     - both
     - no flop without scan, and once the chains are stitched, every scan
       flop on a chain of at most 600 flops

``make check-case`` runs ``scripts/check_case_analysis.tcl`` on the
synthesized lane with the lane's SDC in func and bist. For each of the six
SRAMs it traces the input pins back to their registers, and it passes when
only the functional registers reach the macro in func and only the BIST
command registers reach it in bist.

``make check-case-top`` runs the same script with ``CHECK_LEVEL=sll_top`` on
the synthesized top, with the lanes read as their synthesis timing model, in
func, bist and shift. It reads the value that the timer's case propagation
gives at every lane's ``bist_sel``, ``scan_en`` and ``scan_mode`` pin, and
fails on a missing pin or on any value other than those in the table. It
also fails unless ``u_spine/u_bist_sel_buf/Y`` alone drives the four
``bist_sel`` pins and carries the mode's case value, unless that pin is the
output of a non-inverting kit buffer fed by the select register in
``u_spine/u_regfile``, unless each lane's scan pins come from their own top
ports, and unless the 16 BIST command and result select pins of every lane
come only from registers of ``u_spine/u_bist_ctrl``, all live in bist. The
test-mux arcs inside the lane are judged by the lane's check only, because
the top sees each lane as a timing model.

.. list-table:: Values at the lane pins
   :header-rows: 1
   :widths: 20 26 27 27

   * - Mode
     - ``bist_sel``
     - ``scan_en``
     - ``scan_mode``
   * - func
     - 0
     - 0
     - 0
   * - bist
     - 1
     - 0
     - 0
   * - shift
     - unknown (no case)
     - 1
     - 1

``make check-case-inverted`` and ``make check-case-top-inverted`` set the
opposite select value, on the lane's ``bist_sel`` port or on
``u_bist_sel_buf/Y``. They pass only when the check fails, and the top's
must also name every lane's ``bist_sel`` in func and in bist. CI runs all
four after it has synthesized the top. The top's check was also seen to fail
on scratch copies of the netlist with one lane's select tied to 0, with
``scan_en`` and ``scan_mode`` swapped on one lane, with the case buffer
replaced by an inverter, with a BIST command bit fed from a top port, with
``scan_mode`` left open and with an extra load on the select net. It has
been run on synthesized netlists only.

``make check-sdc-lane`` and ``make check-sdc-top`` read the synthesized
netlist with the SDC of each mode, and fail on any name that matches nothing
and on any unconstrained endpoint. Before the chains are stitched the scan
outputs have no path, and the top's check lists them as a note.

Failing inputs
--------------

``make check-own-bad`` runs each check on a bad input from ``tests/cases/``.
Each run passes only when its check fails and prints every FAIL line that
the bad input must cause, so that a failure for another reason is not taken
for the bad input's. The timing lines must show slack far below any real
miss (setup under -500 ps, hold under -300 ps, insertion over 700 ps), and
the lines of the cut gate must name ``u_lane2``. You can run each alone as
``check-clock-bad``, ``flat-timing-bad`` and ``check-targets-bad``, with the
same variables as the checks.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Change
   * - ``bad_clock.sdc``
     - the level's SDC with every late cell delay scaled by 2.5, a
       clock-path slew limit of 20 ps, and the CLK to GCLK arc of the first
       clock gate of ``u_lane2`` disabled
   * - ``bad_flat_timing.sdc``
     - the top SDC with 800 ps of setup and 500 ps of hold uncertainty on
       ``clk``, and the same gate of ``u_lane2`` disabled
   * - ``bad_targets.tcl``
     - edits made in memory to the open databases: every fourth LVT cell of
       the lane swapped to SLVT, 2,500 unplaced SLVT buffers added to the
       lane, one lane signal wire and one lane supply stripe on M7,
       ``u_lane1`` moved up by 8 um, and the top's M9 stripes of ``VSS``
       removed
   * - ``bad_scan_chains.txt``
     - the lane's chain list with chain 3 at 640 flops

Results on run T2
-----------------

The checks were run at ``6_final`` on copies of the routed lane and the
routed top of run T2, with ``CHECK_JOBS=4``. This top is known to miss its
timing because 292 spine registers lie in the PHY strips and channels, so
the FAIL lines below are misses of the design, not of the checks. The
figures are the same in func and bist, and shift gives the same clock
figures.

.. list-table:: Clock check
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - Lane alone: insertion, mean, skew (ps)
     - Flat: earliest to latest, mean (ps)
     - Flat skew (ps) and verdict
   * - SS
     - 299.6, 273.3, 48.4
     - 370.5 to 656.1, 402.2
     - 285.6, FAIL (insertion and skew)
   * - TT
     - 226.1, 203.5, 41.6
     - 278.7 to 537.1, 306.1
     - 258.3, FAIL (skew)
   * - FF
     - 186.8, 164.5, 39.6
     - 226.4 to 470.7, 251.3
     - 244.3, FAIL (skew)

Flat, each lane spans 371.4 to 424.5 ps at SS with the same 48.4 ps of skew
as alone, and the spine spans 370.5 to 656.1 ps. The latest sinks are the
entries of the lane 1 ingress FIFO (``u_spine/g_lane_fifo[1].u_ingress``).
The lane alone gives 273.3 ps mean and 48.4 ps skew at SS with the 5% late
derate, against 255 ps and 45 ps from the flow in run R1. The worst clock
slew is 654.0 ps at ``wire1896/A`` on an ingress FIFO entry clock at every
corner. It is not judged, because the SDC sets no clock-path limit. Every
session also fails on 27 spine flops that no clock reaches: six clock gates
that the flow cloned (``clone_1_u_spine/g_lane_fifo[0].u_ingress/...``) have
no net on their CLK pin.

With the flow's own SPEF of T2 read unchanged, the session stops on 219
partly annotated nets, and OpenSTA's ``report_clock_latency`` on such a
session gives 257.4 to 620.0 ps at SS, against 320.8 to 656.1 ps on the
views of ``check_views.tcl``. Both ranges are the early minimum and the late
maximum.

.. list-table:: Flat timing, whole design
   :header-rows: 1
   :widths: 16 30 30 12 12

   * - Session
     - Setup WNS, TNS, violators
     - Hold WNS, TNS, violators
     - Unconstrained endpoints
     - Verdict
   * - func SS
     - -115.0 ps, -209.2 ps, 6
     - -64.8 ps, -185.7 ps, 5
     - 74
     - FAIL
   * - func FF
     - +14.1 ps, 0, 0
     - -73.7 ps, -904.8 ps, 51
     - 74
     - FAIL
   * - shift SS
     - +547.4 ps, 0, 0
     - -68.1 ps, -195.5 ps, 5
     - 74
     - FAIL
   * - shift FF
     - +709.9 ps, 0, 0
     - -73.7 ps, -913.1 ps, 51
     - 74
     - FAIL

The 74 unconstrained endpoints are the D and SI pins of the 27 unclocked
flops, the ENA pins of the six cloned gates, and the SI pins of 14 clocked
flops whose scan predecessor is unclocked.

.. list-table:: Worst slack across the lane boundary, func (ps)
   :header-rows: 1
   :widths: 16 12 12 12 12 36

   * - Crossing
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Worst path
   * - spine to lane
     - 70.5
     - 333.0
     - 157.3
     - 62.3
     - ``u_spine/g_lane_fifo[1].u_ingress/txf_dword[15]`` to
       ``u_lane1/txf_dword_q[15]`` (setup SS)
   * - lane to spine
     - 528.8
     - 668.8
     - 36.7
     - -7.9
     - ``u_lane1/u_rx/u_reader.rxf_sof`` to
       ``u_spine/g_lane_fifo[1].u_egress/dropping`` (hold FF)
   * - port to lane
     - -7.8
     - 147.6
     - 73.6
     - 25.5
     - ``scan_in[11]`` to the SI pin of ``u_lane1/rxf_ready_q`` (setup SS)
   * - lane to port
     - 24.4
     - 171.3
     - 110.1
     - 52.7
     - ``u_lane3/u_window/g_entry[12].timer[6]`` to ``scan_out[29]``
       (setup SS)

Note that the scan ports are timed in func mode as well, because the SI
setup arc of the ASAP7 scan flop does not depend on SE. In shift mode the
crossings keep at least 8,872 ps of setup slack, and their hold figures are
those of func within 4 ps.

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 50 20

   * - Sub-check
     - Figure
     - Verdict
   * - ``utilization`` lane
     - 56.2%, 3,475 um2 of cells and 4,213 um2 of macros over 13,682 um2
     - FAIL (50 to 56%)
   * - ``channel_width``
     - 5.004 um, no rows or cells in either channel
     - PASS
   * - ``slvt_share`` lane, top, design
     - 11.2%, 7.1%, 10.3%
     - PASS
   * - ``routing_layers`` lane, top
     - signal and supply up to M6; signal up to M7, supply up to M9 with M8
       and M9 stripes on VDD and VSS
     - PASS
   * - ``scan_chains`` lane
     - 8 chains, longest 414 flops
     - PASS
   * - ``scan_chains`` top
     - the trace stops at chain 32, which holds flops of the unclocked gates
     - FAIL
   * - ``insertion_delay``, ``clock_skew``
     - 656.1 ps and 285.6 ps at SS
     - FAIL

The netlists and parasitics of both levels took 31 s, ``check-clock`` 5 min
19 s (nine sessions of 103 to 129 s, four at a time), ``flat-timing`` 5 min
10 s (six sessions of 124 to 150 s), ``check-targets`` 20 s, and the whole
``check-own`` 10 min 44 s. ``check-own-bad`` took 9 min 44 s, and each of its
three runs failed for its bad input.

.. list-table:: Bad inputs on run T2
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Lines that the bad input caused
   * - ``check-clock-bad``
     - insertion 1185.9 ps and skew 384.3 ps at SS, 91 flops reached by no
       clock (spine 27, ``u_lane2`` 64), clock slew 654.0 ps with 9,810 of
       27,230 tree pins over 20 ps
   * - ``flat-timing-bad``
     - setup -885.0 ps and hold -554.8 ps at func SS, 138 unconstrained
       endpoints (spine 74, ``u_lane2`` 64)
   * - ``check-targets-bad``
     - utilization 64.2%, channel 13.004 um, SLVT 35.1% in the lane and
       29.5% over the design, lane wires and supply on M7, no VSS stripe on
       M9 at the top, lane chain 3 at 640 flops

The rule on netlist and SPEF lines that are not applied was seen to fail
once, on the flow's own netlist and SPEF of T2 (9,522 SPEF lines and 7
netlist lines).

Not checked yet
---------------

The slew judgement has run only on the bad SDC, since neither SDC sets a
clock-path limit. The top's chain lengths were not measured on T2, because
its chain trace stops at the first chain with an unclocked flop. The checks
have not been run again at the earlier stages since these changes.
``make check-own`` passed at ``6_final`` on runs L2 and T6
(runs/r_t6_top_signoff.rst), but ``check-own-bad`` has not been run since
T2.

Scan inputs in operation
------------------------

In the func and bist modes the top's SDC holds ``scan_en`` and ``scan_mode``
at 0 and sets a setup false path from every ``scan_in`` port, because no
scan flop then selects its scan input. ``make scan-quiet`` backs that
exception in simulation. Its testbench (``tb/scan_quiet/``) runs two copies
of ``sll_top`` in lockstep on the same inputs, with ``scan_en`` and
``scan_mode`` at 0 in both. In the toggled copy every ``scan_in`` bit takes a
random value in every ``clk`` cycle, and in the held copy ``scan_in`` stays
at 0. The held copy's outputs drive the stimulus. All 27 output ports (352
bits) of the two copies are compared in the middle of every ``clk`` cycle
with four-state equality, so an unknown value that appears in one copy only
is a mismatch too.

.. list-table:: Stimulus
   :header-rows: 1
   :widths: 22 78

   * - Phase
     - What the testbench does
   * - registers
     - reads ``ID``, writes and reads back ``TIMEBASE`` and each
       ``LANE_TIMEOUT``, reads each ``LANE_STATUS`` after reset
   * - func
     - enables every lane on a PHY loopback (8 slots in 15 cycles) and waits
       for OPEN, then sends 12 frames a lane of 1 to 120 dwords with random
       gaps on ``tpN_tx`` and random backpressure on ``tpN_rx``. Every
       received dword is checked in order, and ``TX_FRAMES``, ``RX_FRAMES``
       and ``RX_ERRORS`` are read.
   * - bist
     - closes the lanes, sets ``BIST_SELECT``, runs March C- with the solid
       and the checkerboard background and reads all 24 results
   * - func after BIST
     - leaves BIST, sends 6 frames a lane of up to 262 dwords, closes the
       lanes

The run fails on any mismatch, on a frame that is lost or changed, on a
register that reads other than expected, on a ``scan_in`` port that never
toggled, and on its watchdog. It prints the number of cycles and port
comparisons, ends with ``SCAN QUIET PASS`` or ``SCAN QUIET FAIL`` and exits
non-zero on a failure.

Note that the scan flops are inserted by the flow, so in the RTL the
``scan_in`` ports are not connected and ``scan_out`` is tied to 0. On the
RTL the run therefore shows only that the testbench and its stimulus work.
The exception itself is judged on the netlists with ``make
scan-quiet-gates``, which runs the same testbench on the final netlists of
both levels. The netlists are copied and never rebuilt, and the cell models
are made from the typical Liberty files, with the clock gate model of the
scan shift simulation. The RTL run takes under a minute and the netlist run
about 20 minutes.

.. list-table:: Variables
   :header-rows: 1
   :widths: 30 34 36

   * - Variable
     - Default
     - Meaning
   * - ``SCAN_QUIET_WORK``
     - ``build/scan_quiet``
     - folder of the models, logs and results
   * - ``SCAN_QUIET_TOP_NETLIST``, ``SCAN_QUIET_LANE_NETLIST``
     - ``build/sll_top/6_final.v``, ``build/sll_lane/6_final.v``
     - netlists of ``scan-quiet-gates``
   * - ``SCAN_QUIET_TIMEOUT``
     - 600 s (RTL), 7200 s (netlists)
     - time-out of the simulation

.. list-table:: Results
   :header-rows: 1
   :widths: 30 14 18 14 24

   * - Run
     - Cycles
     - Port comparisons
     - Mismatches
     - Verdict
   * - ``scan-quiet``, RTL of commit ``c58d40f``
     - 17,043
     - 460,161
     - 0
     - PASS in 30 s
   * - ``scan-quiet-gates``, final netlists of run T4
     - 17,043
     - 460,161
     - 0
     - PASS in 962 s

Both runs saw 18 frames on each lane, two March C- passes of 2,658 cycles
or less, and at least 8,376 changes on every ``scan_in`` bit.

The testbench was seen to fail once on a bad input, made in a copy of it
and not kept: ``scan_en`` at 1 in the toggled copy for four cycles from
cycle 2,000, in mid-traffic. On the RTL, where ``scan_en`` reaches only the
test enables of the clock gates, the first mismatch was in cycle 2,004 and
there were 47,231 in all. On the T4 netlists the shift put scan data into
the port registers, with the first mismatch in cycle 2,001 and 138,269 in
all. Both runs ended with ``SCAN QUIET FAIL`` and a non-zero exit.

The check is one simulation with one stimulus, not a proof for every state.
Shift mode, ``scan_mode`` at 1 and a PHY link that drops are not covered,
and the netlist run uses zero-delay cell models, so it says nothing about
timing.
