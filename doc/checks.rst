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

Results and logs are written under ``build/checks_scratch/STAGE/``, and the
netlists and parasitics under ``build/checks_scratch/views/STAGE/``. When the
two levels are at different stages, the folder is named after both (for
example ``5_route-4_cts``). The databases are never make prerequisites of the
checks, so that a check never starts the flow. You build the stage first.

Netlists and parasitics
-----------------------

The timing checks read a Verilog netlist and a SPEF file of each level,
which ``scripts/check_views.tcl`` writes from the stage database. The
netlist leaves out the physical-only cells. A routed database is extracted
with the platform's OpenRCX rules (``rcx_patterns.rules``). ASAP7 has one set
of rules, so one SPEF serves every corner. A database without wires gets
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
session. A lane session works the same way on the lane alone.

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
is the latest minus the earliest.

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
``4_cts`` on. It reports the worst setup and hold slack, the total negative
slack and the number of violating endpoints over the whole design, and fails
on any negative slack. It then lists the three worst paths of each crossing
of the lane boundary, and writes the worst of each in full to
``paths_MODE_CORNER.rpt``.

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

   check_targets: slvt_share sll_lane 14.1%, 2905 of 20645 cells (limit 28%) PASS

.. list-table:: Sub-checks
   :header-rows: 1
   :widths: 18 14 20 48

   * - Sub-check
     - Levels
     - Limit
     - Measure
   * - ``utilization``
     - lane
     - 50 to 56%
     - standard cells without fill or decap, plus macros, over the core (target
       53%). Taps count as cells.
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
       setting held in the database. Before routing only the setting and the
       pins are judged, and the line says so.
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

Failing inputs
--------------

``make check-own-bad`` runs each check on a bad input from ``tests/cases/``.
Each run passes only when its check fails and prints every FAIL line that
the bad input must cause, so that a failure for another reason is not taken
for the bad input's. You can run each alone as ``check-clock-bad``,
``flat-timing-bad`` and ``check-targets-bad``, with the same variables as the
checks.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Change
   * - ``bad_clock.sdc``
     - the level's SDC with every late cell delay scaled by 2.5 and a
       clock-path slew limit of 20 ps
   * - ``bad_flat_timing.sdc``
     - the top SDC with 800 ps of setup and 500 ps of hold uncertainty on
       ``clk``
   * - ``bad_targets.tcl``
     - edits made in memory to the open databases: every fourth LVT cell of
       the lane swapped to SLVT, 2,500 unplaced SLVT buffers added to the
       lane, one lane signal wire and one lane supply stripe on M7, and
       ``u_lane1`` moved up by 8 um
   * - ``bad_scan_chains.txt``
     - the lane's chain list with chain 3 at 640 flops

The clock check has run on the lane's own ``4_cts`` database from the flow,
with parasitics estimated from placement. The other results were taken on a
clock tree and routing of the lane built for these checks alone from a copy
of ``3_2_scan``, and on the lane at ``3_2_scan``. The top had only its
global placement (``3_1_gpl``), and its tree was built on a copy of that
database without legalization. Its spine tree is far from balanced, so the
flat figures show the checks at work and say nothing of the design.

.. list-table:: Clock check, func and bist
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Input, at SS
     - Insertion (ps)
     - Skew (ps)
     - Worst clock slew (ps)
     - Verdict
   * - lane alone at ``4_cts`` from the flow
     - 295.1
     - 36.1
     - 75.7
     - PASS
   * - lane alone, routed and extracted
     - 319.3
     - 99.0
     - 149.8
     - PASS
   * - the same with ``bad_clock.sdc``
     - 633.6
     - 195.5
     - 149.8, 1568 of 3957 pins over 20
     - FAIL
   * - flat, lane extracted, top estimated
     - 1483.8
     - 1100.2
     - 191.0
     - FAIL

On the flow's ``4_cts`` the lane gave 216.5 ps and 28.0 ps at TT, and
174.7 ps and 25.7 ps at FF. Its worst clock slew at TT was 59.2 ps, at the
input of the root buffer.

.. list-table:: Flat timing, lane extracted and top estimated
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst crossing
     - Verdict
   * - func SS
     - -561.0
     - -909.9
     - lane to spine, hold
     - FAIL
   * - func FF
     - -178.3
     - -552.3
     - lane to spine, hold
     - FAIL
   * - shift SS
     - 585.7
     - -909.9
     - lane to spine, hold
     - FAIL
   * - shift SS with ``bad_flat_timing.sdc``
     - 585.7
     - -1399.9
     - lane to spine, hold
     - FAIL

.. list-table:: Targets on the lane at 3_2_scan and the top at 3_1_gpl
   :header-rows: 1
   :widths: 30 35 35

   * - Sub-check
     - As built
     - With ``bad_targets.tcl`` and ``bad_scan_chains.txt``
   * - ``utilization`` lane
     - 51.7% PASS
     - 59.6% FAIL
   * - ``channel_width``
     - 5.028 um PASS
     - 13.028 um FAIL
   * - ``slvt_share`` lane, top, design
     - 14.1%, 10.0%, 13.3% PASS
     - 42.5% FAIL, 10.0% PASS, 37.2% FAIL
   * - ``routing_layers`` lane
     - setting and pins at M6 PASS
     - signal and supply on M7 FAIL
   * - ``scan_chains`` lane
     - 413 flops PASS
     - 640 flops FAIL

The lane at ``3_2_scan`` holds 3,303 scan flops in 8 chains. The ``4_cts``
database that the clock check read came from an earlier netlist with 2,538
flops, and there the lane's utilization was 54.2% and its SLVT share 13.3%.
On the routed copy the highest signal wire was M6.

These failures were also seen on real inputs:

* In shift mode, 1448 of the 2544 lane sinks, and 9152 of 14931 sinks flat,
  get no rising edge of ``clk``. With ``scan_en`` held at 1, OpenSTA
  disables the rising arc from CLK to GCLK of ``ICGx1_ASAP7_75t_L`` and keeps
  only a falling one, so every flop behind a clock gate sees only the falling
  edge of ``clk`` in shift mode. In the lane with its tree these flops are also
  unconstrained endpoints. The check fails these sessions until the shift
  constraints clock them.
* The top SDC names ``scan_in[40]`` to ``scan_in[42]`` and the matching
  outputs, which the top database of ``3_1_gpl`` does not have, so every
  flat session fails until the top is built again from its current RTL.
* The top chain trace fails on ``3_1_gpl`` because the spine chains are not
  stitched yet (chain 32 breaks after ``scan_in[32]``).
* The two channels between stacked lanes are 5.028 um wide but hold three
  standard-cell rows each, with 20 and 35 cells placed in them at
  ``3_1_gpl``.
* At ``3_place`` the lane has no clock tree, and ``check-clock`` stops with
  "the database has no clock tree yet". A missing database stops it at
  the netlist step ("cannot read build/sll_top/3_place.odb"), a missing
  ``sta`` before any session, and ``CHECK_TIMEOUT=3`` with "timed out after
  3 s".

Not checked yet
---------------

No routed database and no top clock tree exist yet from the flow, so no flat
figure above is a result of the design. The flat checks have run with the
top's parasitics estimated from placement only. The slew judgement has run
only on the bad SDC, since neither SDC sets a clock-path limit.
