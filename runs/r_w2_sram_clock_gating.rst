W2: SRAM clock gating in the lane
=================================

Cause
-----

Sign-off's power report of run C5 at the typical corner gives each lane
35.7 mW, and 19.28 mW of it is on the clock pins of the lane's six SRAMs.
The ``fakeram_256x64`` Liberty view charges 1.345 pJ at each clock edge, so
every macro drew about 3.05 mW whether or not it was accessed in a cycle::

   u_rx/u_receive0/u_macro  fakeram_256x64  internal 3.048 mW  total 3.206 mW
   u_tx/u_replay0/u_macro   fakeram_256x64  internal 3.047 mW  total 3.203 mW

A macro is accessed in a minority of cycles. The replay banks are selected
by address bits [9:8] and the receive banks by bit 8, and every bank writes
in even cycles and reads in odd ones.

Change
------

``sll_sram`` clocks its macro through a clock gate of its own,
``u_clock_gate`` (``sll_clock_gate`` with an ``ICGx1_ASAP7_75t_L``). In the
first version (commit ``1401105``) the gate's enable was the macro's chip
enable alone: the functional chip enable while ``bist_sel`` is 0, the BIST
controller's ``bist_valid`` while it is 1, and never while ``scan_mode``
holds the chip enable low. Its test enable is ``scan_en``, as for the
lane's other clock gates, through a new ``scan_en`` port of ``sll_sram``
that ``sll_tx_path`` and ``sll_rx_path`` connect to their own. ``u_macro``
keeps its name and every pin connection but its clock. Because the enable is
the chip enable itself, no SRAM input path gains a stage, and a functional
read still returns its word one cycle after the address.

That version failed ``make bist-rtl`` (see Results), so the gate now also
opens in the cycle after each BIST read, in which the collar compares the
word (commit ``3c69bca``, enable ``macro_ce | compare_valid``). Within a
March pass the next operation opens the gate anyway, so only the last read
of a pass gains an edge. ``compare_valid`` has no ``scan_mode`` term, so in
scan capture with ``bist_sel`` high the gate also opens after each BIST read
command that the chip enable held off. Those edges find the chip enable low
and access nothing.

Like every ``sll_clock_gate``, the gate opens while the lane is in reset.
For the macro this adds idle edges only. After the first reset edge the
bank enables and the lane's BIST command register are cleared, so the chip
enable is low and nothing is read or written, and the macro holds no state
that a reset must reach.

The gate's clock pin sits ahead of the macro's on the tree, so its enable
must settle earlier than the chip enable by the gate's delay. Both come from
the same logic, which synthesis splits only in the last gates. At SS in
func mode with ideal clocks, the synthesized lane of ``ae43916`` has
+373.9 ps of setup slack into the worst gate ``ENA`` (``u_tx/u_replay0``,
with 44.1 ps of library setup) and +89.0 ps of hold, against +377.6 ps into
the worst ``ce_in``. These figures have no clock tree in them and must be
read again in sign-off's timing.

Read data between accesses
--------------------------

A macro now holds its read data from one edge to the next. The model in
tb/models/fakeram_256x64.v changed it in every clocked idle cycle. Both
buffer readers load read data only in the cycle after a read of the bank
that they registered with the read (``landing`` in ``sll_tx_reader`` and
``sll_rx_reader``), so no functional register takes a held word. The collar
compares read data in the cycle after each BIST read, which is an access
unless ``scan_mode`` is high. In the bench's March C- with ``scan_mode``
high, no read takes place and the compare sees the held or idle-clocked
word. It cannot match both data values of March C-, so every macro still
fails there, as the bench expects.

Checks
------

``sll_sram`` holds an immediate assertion. Out of reset, the macro's clock
pin must rise in exactly the cycles in which its chip enable or ``scan_en``
is high or which follow a BIST read. A bit on ``clk`` flips in each such
cycle, a bit on the macro's clock flips at each of its edges, and the two
are compared every cycle. Only the assertion reads these bits, so synthesis
removes them (3,310 flops with and without the first version). In sign-off's
bench (Verilator) a failed assertion stops the run with an error, and
sign-off fails the run. Icarus prints it as ``ERROR:`` and ends with exit
status 0, so the Icarus benches (``make bist-rtl``, ``bist-latency``,
``scan-quiet`` and ``xcheck``) do not fail on it, and their logs were
searched for it instead.

With the gate's enable tied to 1 in a scratch copy of the first version, all
12 runs of ``signoff run signoff/sll_lane.toml --only bench`` failed::

   fail run/test=workload: %Error: sll_sram.sv:127: Assertion failed in sll_tb.dut.u_lane0.u_rx.u_receive0: 'assert' failed.

No bench of the top raises ``scan_en``, so tests/sram_clock/ holds a
testbench of one ``sll_sram``. It runs in Icarus, with the kit's clock gate
model, and in Verilator. It drives reset, functional, BIST, scan capture
and shift use with random inputs, counts the macro's clock edges in every
cycle and checks the read data against a model of the memory.
``bash tests/sram_clock/sram_clock.sh DIR`` runs it, and with ``bad`` added
it breaks the gate in six copies of the wrapper, each of which must fail.

=================== =============================================== ===================
Broken copy         Change                                          Result
=================== =============================================== ===================
``enable_high``     gate enable tied to 1                           assertion and bench
``no_bist_leg``     functional chip enable and compare cycle        assertion and bench
``no_scan_hold``    chip enable without ``~scan_mode``              assertion and bench
``no_compare_edge`` chip enable only, no compare cycle              assertion and bench
``no_test_enable``  test enable tied to 0                           assertion and bench
``no_reset_open``   the gate's ``rst_n`` tied to 1                  bench only
=================== =============================================== ===================

The assertion is not armed during reset, so only the bench's edge count
sees a gate that stays shut then.

Results
-------

The first version's figures come from the working tree of that time, which
also held unfinished changes to other lane and spine units; the isolated
ones from commit ``95e67ba`` with and without the first version alone. The
last column is commit ``ae43916``.

=========================================== ============== ================ ================
Figure                                      before         first version    ``ae43916``
=========================================== ============== ================ ================
bench, ``sll_lane`` and ``sll_top`` items   pass (C5)      15 and 16 pass   15 and 16 pass
``bench_lane_mdps``                         600.0          600.0            600.0
``bench_bist_done_cycles``                  2,640          2,640            2,640
RTL run time of the 12 lane runs            43.1 s         48.1 s           43 s
``make bist-latency``, reads at 1 cycle     5,304          5,304            5,304
``make bist-rtl``                           pass           fails, 1 error   pass, 2,604 cycles
``make scan-quiet``, ``xcheck``             pass (C5)      pass             pass
``tests/sram_clock``, bad copies failing    n/a            5 of 5           6 of 6
lane cells, synthesis (isolated)            21,323         21,335           n/a
flops and clock gates (isolated)            3,310 and 56   3,310 and 62     n/a
setup WNS at SS, synthesis (isolated)       +23.3 ps       +23.3 ps         n/a
=========================================== ============== ================ ================

The run times were taken at a load average of about 18 on 15 cores (the
first two isolated), and sign-off notes any total over 40 s as slowing its
gate simulations and mutants. No run logged an assertion failure.

The first version failed ``make bist-rtl`` on one check::

   [3390] macro  4 lane 0 receive 0 coupling <down;1>  victim 255 bit 33, aggressor   3 bit  5  expected M5, seen M7 at 255; BIST_RESULT 000003ff
   [3390] ERROR macro 4 read no wrong word, expected M5 to catch its fault at 255

The collar's result was right (``000003ff``, FAIL at address 255). The
bench's monitor (tb/bist/sll_bist_macro.sv) compares each read at the
macro's next clock edge. This fault is caught by the last read of the pass,
and the gate let no edge follow that read before the monitor was disarmed.
In a scratch copy whose monitor ran on the bench's own clock, the first
version passed and all 24 faults were found in their expected element and
address. The bench is locked, and the design took the compare cycle
instead, after which the bench passes.

Power was not measured. Counting the macro clock edges of lane 0 in the
bench's workload run of the first version (18,883 cycles, with a counting
module added to a scratch build of the bench) gives 11.2 to 22.1% of cycles
for each macro and 14.8% over the six. At 3.048 mW of internal power for a
macro that is clocked in every cycle, this gives an estimate of 2.7 mW for a
lane's six macros in place of 18.3 mW, without the six gates' own power. The
workload has no BIST, so the compare cycle does not change the count.

Equivalence
-----------

Sign-off's equivalence check compares the new RTL with its own netlist, and
was not run here. The old and new RTL are not sequentially equivalent at
``sll_sram``'s read data in idle cycles. With the project's model, the old
macro was clocked in every cycle and changed ``rd_out`` when idle, while
the new one gets no edge and holds it. At the lane's ports the two differ
only where a register takes read data after a cycle in which its macro was
not accessed, which is the BIST compare with ``scan_mode`` high.

Coverage and mutants
--------------------

======================== =========================== =========================== ===========================
Level                    release 1.1 (C5)            first version               ``ae43916``
======================== =========================== =========================== ===========================
``sll_lane`` coverage    lines 98.1%, branches 96.9% lines 98.2%, branches 97.0% lines 98.2%, branches 97.0%
``sll_lane`` mutants     29 of 30, 19 of 20          29 of 30, 19 of 20          29 of 30, 19 of 20
``sll_top`` coverage     lines 98.8%, branches 97.9% lines 98.9%, branches 98.0% lines 98.9%, branches 98.0%
``sll_top`` mutants      30 of 30, 19 of 20          29 of 30, 18 of 20          29 of 30, 18 of 20
======================== =========================== =========================== ===========================

No line or branch of ``sll_sram`` was left uncovered. In the first
version's lane draw the survivors are the known ones (the frame writer's
``pending`` reset value and its in-frame guard). At the top, the response
queue's fourth entry survives as before, and a survivor in the spine's
status gate enable belongs to another unit's change. One survivor came with
the SRAM gate::

   survivor 91 (control): rtl/common/sll_clock_gate.sv:14: '~rst_n' stuck at 0, in the logic of u_lane3.u_rx.u_receive0.u_clock_gate.gate_enable

The gate then stays shut during reset while the chip enable is low. The
macro misses idle edges only, and no register takes its read data before
the next read, so nothing at the ports changes. No bench of the top can
catch it, because the benches may not reach inside the design and mutants
run without assertions. The ``no_reset_open`` copy of tests/sram_clock is
the same fault, and its edge count fails on it.

The runs on ``ae43916`` drew the same mutants and gave the same figures
and survivors.

Not run
-------

Placement, clock tree, routing and sign-off of either level (timing, power,
drop, equivalence, gate simulations, crossings) were not run here, so no
power figure is measured and the ``ENA`` timing has no clock tree in it.
Neither were ``make bist-gates``, ``scan-quiet-gates``, the shift
simulations, ``check-own`` or ``sram-timing``. ``make xcheck`` writes to
build/xcheck whatever ``BUILD`` is, so scripts/xcheck.sh was run with
``XCHECK_BUILD`` set instead. No make target runs tests/sram_clock, and
``make ci`` does not include it.

The runs were:

.. code-block:: sh

   signoff run signoff/sll_lane.toml --only design,bench -j 3 --out BUILD/so_lane_bench
   signoff run signoff/sll_top.toml --only design,bench -j 3 --out BUILD/so_top_bench
   signoff run signoff/sll_lane.toml --only coverage,mutants -j 3 --out BUILD/so_lane_cov_mut
   signoff run signoff/sll_top.toml --only coverage,mutants -j 3 --out BUILD/so_top_cov_mut
   make BUILD=BUILD synth-lane bist-rtl bist-latency scan-quiet
   XCHECK_BUILD=BUILD/xcheck bash scripts/xcheck.sh
   bash tests/sram_clock/sram_clock.sh BUILD/sram_clock
   bash tests/sram_clock/sram_clock.sh BUILD/sram_clock_bad bad
