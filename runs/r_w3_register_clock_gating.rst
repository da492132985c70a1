W3: register clock gating
=========================

Cause
-----

Sign-off's TT power of run C5 gives a lane 7.44 mW in standard cells
(clock 2.42, sequential 2.37, combinational 2.65 mW) and the spine 9.0 mW
(clock 2.5, sequential 3.4, combinational 3.1 mW). A scan flop on the free
clock draws about 1.41 uW of internal power at TT whether its data moves
or not, and the clock tree adds about 1.85 uW in the lane and 1.63 uW in
the spine for every flop that it clocks in every cycle (clock power over
the activity-weighted count of clocked flops). Many registers on the free
clock hold their value in nearly every cycle of the workload.

The groups below were found from the workload activity of run C5
(``activity.tcl``, data toggles against the clock) and the final netlists,
with a flop counted as gated when its clock pin toggles slower than the
clock. The saving of a gated group is its flops times the clock pin and
tree figures above, times the share of workload cycles in which its gate
is closed. For a group left on the free clock, the bound takes the gate as
open in twice as many cycles as the data toggles.

.. list-table::
   :header-rows: 1
   :widths: 40 7 12 10 10 12

   * - Group (C5, on the free clock)
     - Flops
     - Toggles per flop and cycle
     - C5 internal (uW)
     - Saving (uW)
     - Decision
   * - lane ``u_rx`` frame data registers (``pending_data``, ``length_data``, ``first_dword``, ``low_dword``)
     - 169
     - 0.0002 to 0.10
     - 240.9
     - at most 486
     - not gated (1)
   * - spine ``u_regfile`` timeouts, timebase and read data
     - 112
     - 0.0001
     - 158.0
     - 340
     - gated
   * - spine ``g_lane_pipe[].u_status_pipe``
     - 112
     - 0.0012
     - 157.6
     - 334
     - gated
   * - spine ``g_lane_fifo[].u_egress/captured``
     - 144
     - 0.19
     - 232.7
     - at most 272
     - not gated (2)
   * - spine ``u_rx_skid.skid_data``, both ports
     - 136
     - 0.0000
     - 192.0
     - 240
     - gated
   * - lane ``u_tx/u_writer`` write word
     - 93
     - 0.09
     - 134.0
     - 235
     - gated
   * - spine ``g_lane_fifo[].u_ingress/txf_dword``
     - 128
     - 0.24
     - 216.7
     - at most 200
     - not gated (2)
   * - spine ``u_reg_cdc/access_wdata`` and ``access_addr``
     - 44
     - 0.0001
     - 61.9
     - at most 134
     - not gated (3)
   * - lane ``u_credit`` state and credit timers
     - 32
     - 0.0000
     - 45.2
     - 104
     - gated
   * - lane ``u_tx/u_writer.low_dword``
     - 32
     - 0.11
     - 47.3
     - 81
     - gated
   * - lane ``u_rx/u_reader`` ``rxf_dword`` and ``remaining``
     - 41
     - 0.18
     - 65.7
     - 79
     - gated
   * - lane window pointers
     - 24
     - 0.0010
     - 31.6
     - at most 78
     - not gated (4)
   * - lane ``u_tx/u_writer.crc``
     - 32
     - 0.22
     - 53.0
     - at most 58
     - left out (5)
   * - lane ``timeout_q``
     - 16
     - 0.0000
     - 22.6
     - 52
     - gated
   * - lane BIST command registers
     - 14
     - 0.0000
     - 19.7
     - 46
     - gated
   * - lane ``u_tx/u_writer.tail``
     - 11
     - 0.0012
     - 14.2
     - at most 36
     - left out (5)

1. These are in ``sll_rx_path``, which this change does not touch.
2. The register loads every cycle, and its content changes from cycle to
   cycle while the valid beside it is low. A gate would change what it
   holds, although no output would differ.
3. The capture is the destination of the register-port crossing, and its
   enable is the synchronized request.
4. The enable comes from the ACK decode and the start decision, which end
   on the lane's worst setup paths.
5. Left out after synthesis, see below.

Change
------

Each gate is an ``sll_clock_gate`` with its test enable on ``scan_en``.
Every gated register keeps its own load condition inside its always block,
so an enable that opens more often than needed changes nothing but power.

.. list-table::
   :header-rows: 1
   :widths: 34 40 8 14

   * - Gate
     - Enable
     - Flops
     - Open in the workload
   * - ``u_tx/u_writer.u_word_gate``
     - ``crc_due | (dword_count[0] & ~input_empty)``
     - 93
     - 22.6%
   * - ``u_tx/u_writer.u_low_gate``
     - ``crc_due | (~dword_count[0] & ~input_empty)``
     - 32
     - 22.7%
   * - ``u_rx/u_reader.u_emit_gate``
     - ``emit``
     - 41
     - 41.2%
   * - ``u_credit/u_timer_gate``
     - ``tick``, or either timer not zero
     - 32
     - 0.1%
   * - ``u_config_gate``
     - ``cfg_timeout != timeout_q``
     - 16
     - 0.0%
   * - ``u_command_gate``
     - BIST command inputs differ from their registers
     - 14
     - 0.0%
   * - ``u_spine/u_regfile/u_access_gate``
     - ``access_valid``
     - 112
     - 0.2%
   * - ``u_spine/g_lane_pipe[n].u_status_gate``
     - lane status differs from its register
     - 112
     - 1.7 to 2.0%
   * - ``u_spine/u_port_map[n]/u_rx_skid.u_skid_gate``
     - ``out_valid && in_ready``
     - 136
     - 41.7 to 41.9%

The writer's enables leave out the replay buffer space and backlog terms,
and the skid enable leaves out ``out_ready``, which arrives late from the
transport port. The status compare covers one register stage, which is
what ``LANE_STAGES`` gives. Every enable starts at flops or at lane input
ports and passes through a few gates or one equality compare.

Where an enable is wider than the load condition, an immediate assertion
on the free clock checks that no gated register would have changed while
its gate was closed (``sll_tx_writer``, ``sll_credit``,
``sll_skid_buffer``). The others are exact by construction: the load
condition itself, or a compare of the register with its input.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Figure
     - Release 1.1
     - With the gates
   * - lane flops behind a gate
     - 2,088 of 3,310
     - 2,316 of 3,310
   * - top own flops on ``clk`` behind a gate
     - 3,360 of 4,762
     - 3,720 of 4,762
   * - lane synthesis, WNS at SS
     - +23.3 ps
     - +18.3 ps
   * - lane synthesis, SLVT share
     - 18.3%
     - 17.7%
   * - lane synthesis, cells
     - 21,323
     - 21,139
   * - lane clock gates
     - 56
     - 62
   * - top synthesis, WNS at SS
     - +228.4 ps
     - +230.1 ps
   * - top synthesis, SLVT share
     - 14.2%
     - 14.3%
   * - top synthesis, cells
     - 18,212
     - 18,430
   * - top clock gates
     - 90
     - 97
   * - estimated saving in a lane at TT
     - none
     - 0.60 mW
   * - estimated saving in the top's own logic at TT
     - none
     - 0.91 mW
   * - estimated saving in the whole design at TT
     - none
     - 3.3 mW

The lane figures of both columns come from ``make synth-lane`` on the
release 1.1 RTL with and without this change alone. The top's second
column was synthesized with the SRAM clock gates as well, which sit inside
the lanes and leave the top's own cells as they are. The top's 86 flops on
``reg_clk`` are not counted among its own gated flops. The saving is an
estimate from C5's activity, the gate duties above and the per-flop clock
figures of the first section. It leaves out the gates' own power (about
0.5 uW each in C5) and data power that stays. Sign-off power on a new
layout has not been run.

The worst new gate enables at SS in the synthesized lane are those from
the input ports (``u_command_gate`` +214.9 ps, ``u_config_gate``
+215.4 ps). The others have +519 ps or more, and the spine's new gates
+583 ps or more. No new enable starts on the three worst lane paths.

Synthesis slack moved widely with small changes in the writer, so the
mapping, and not the logic added, decides it. With the CRC and tail gates
as well the lane synthesized at -28.1 ps (SLVT 24.4%). Without the writer
change it gave +12.8 ps, and without the CRC gate alone -68.9 ps. The
version handed on is the one that met timing in synthesis.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - ``signoff run`` lane ``--only design,bench``
     - PASS, 15 of 15 items, ``bench_lane_mdps`` 600
   * - ``signoff run`` top ``--only design,bench``
     - PASS, ``bench_bist_done_cycles`` 2640
   * - the 12 bench runs in Verilator with ``--assert``
     - BENCH PASS in all, no assertion fails
   * - ``make scan-quiet``
     - SCAN QUIET PASS
   * - four-state run in Icarus (``scripts/xcheck.sh``)
     - XCHECK PASS
   * - ``make bist-rtl`` on the release 1.1 RTL with this change
     - BIST PASS, 2,604 cycles
   * - lane ``--only coverage,mutants``
     - 98.15% of lines, 97.00% of branches, mutants 29 of 30 and 19 of 20
   * - top ``--only coverage,mutants``
     - 98.88% of lines, 97.99% of branches, mutants 29 of 30 and 18 of 20

Sign-off's bench does not build with ``--assert``, so the assertions were
checked in a separate Verilator build of the same bench and in the Icarus
four-state run. Each was seen to fail on a broken enable in a scratch copy:

* With ``crc_due`` taken out of the word gate's enable, the workload run
  stops at 247 ns on ``sll_tx_writer.sv:296``, and the Icarus run reports
  the same line at 696.6 ns.
* With the timer gate open on ``tick`` alone, the ``timeouts`` and
  ``connection`` runs fail on ``sll_credit.sv`` lines 361 and 366.
* With the skid gate open on ``in_ready && !out_valid``, the workload run
  still passes and the ``rx_stall`` run fails on ``sll_skid_buffer.sv:96``.

Both coverage and mutant runs were made on the RTL that also holds the
SRAM clock gates. The lane's two mutant survivors are the known ones, the
frame writer's ``pending`` reset value and its in-frame guard. The top
falls from 30 of 30 and 19 of 20 in release 1.1 to 29 of 30 and 18 of 20,
which still meets its bars of 26 and 14. Its survivors are these:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Draw
     - Mutant
     - Cause
   * - all
     - bit 17 of ``status_out`` inverted in the status gate enable of lane 2
       (``sll_spine.sv:287``)
     - New with the status gate. Bit 17 is the lowest bit of the lane's
       window count, and no bench run shows a difference when that bit
       alone is held.
   * - control
     - ``~rst_n`` stuck at 0 in the clock gate of lane 3 receive bank 0
     - New with the SRAM clock gates, not with this change
   * - control
     - bit 3 of the response queue's write condition
     - Known, the fourth entry of the response queue

Not run
-------

Placement, clock tree, routing and sign-off power were not run on this
change, so the saving above is not measured and the lane's final setup
slack with the gates in place is not known. ``make bist-rtl`` on the RTL
that also holds the SRAM clock gates (commit ``1401105``) fails at macro 4 (lane 0 receive bank 0, coupling fault at word 255
not read as wrong). It passes on the release 1.1 RTL with this change, and
fails on the release 1.1 RTL with the SRAM clock gate change alone, so the
failure is not caused by the register gates. ``make xcheck`` writes to
``build/xcheck`` whatever ``BUILD`` says, so the four-state run was made
with ``XCHECK_BUILD`` pointing at a separate folder.
