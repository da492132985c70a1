W1: where the power of run C5 goes
==================================

Run C5 draws 35.72 mW in each lane and 151.9 mW in the top at sign-off's
typical corner on the workload run. This record splits both figures by cell
class, from sign-off's own instance power table of each level and the final
netlists of C5, and prices the fixes that follow. Every figure that rests on
the SRAMs is an estimate, because ``fakeram_256x64`` is an abstract macro
with a typical-only Liberty view and the 1.5 mW for each macro is the
specification's stand-in for its power data.

Cause
-----

Sign-off's power check wrote these items and notes into each level's
report.json::

   sll_lane  total  35.72 mW on the run test=workload, mode func, corner TT
   sll_top   total  151.9 mW on the run test=workload, mode func, corner TT
   sll_top   note   each sll_lane counts with the 35.72 mW of its own run
   both      note   activity comes from a run without cell delays, so glitch power is left out

The lane's power is mostly its six SRAMs. Their Liberty view charges the
clock pin on every edge whatever ``ce_in`` is::

   pin(clk)   {
       direction : input;
       capacitance : 0.025;
       clock : true;
       ...
           rise_power(fakeram_256x64_energy_template_clkslew) {
               index_1 ("0.009, 0.227");
               values ("1.345, 1.345")

At 2.252 G transitions a second this is 3.029 mW a macro and 18.18 mW for
six, 51% of the lane. The rest of the macro power is 9.0 mW of the fixed
figure (1.5 mW each, from the lane's limits) and 1.11 mW of leakage, read
data switching and the ``ce_in`` and ``we_in`` pins. The Liberty energies
times the activity of ``clk``, ``ce_in`` and ``we_in`` give each macro's
internal power in instances.tsv (3.048 mW) to the last digit, which confirms
the clock-pin figure. The timer leaves out the internal power of the bus
pins. Note that the six macros' whole instance power is 19.28 mW, of which
18.18 mW is the clock pins.

The macros are accessed in few cycles. ``ce_in`` is high in 21.7% and 19.8%
of cycles in the two receive banks and in 10.8% to 12.3% in the four replay
banks, so about 86% of the clock-pin energy is spent in cycles without an
access. The lane's 7.44 mW of cells are 2.42 mW of clock network (479
``BUFx12_ASAP7_75t_L``, 263 dummy-load inverters and 56 clock gates), 2.01
mW in the 1,222 flops on the free-running clock against 0.35 mW in the 2,088
flops behind a gate, and 2.65 mW of logic and buffers. The top's 151.9 mW
are four lanes at 35.72 mW and 9.03 mW of spine, which divides in the same
way. The classes add up to sign-off's clock, sequential, combinational
and macro groups exactly (tables below).

The top's own logic holds 6,125 hold buffers. A search for ``hold`` in its
instance names finds 6,170, because it also matches the 45 ``hold_addr``,
``hold_wdata`` and ``hold_write`` registers of ``u_spine/u_reg_cdc``. The
tree stage and global route logs report 3,739, 126, 2,244 and 16 inserted
buffers (``RSZ-0032``), 6,125 in all.

Fixes
-----

Each figure below is taken from the tables and is an estimate on C5's
activity. No fix was built or timed in this run.

.. list-table:: Worth of each fix at TT on the workload (mW)
   :header-rows: 1
   :widths: 34 11 11 13 31

   * - Fix
     - Lane
     - Spine
     - Top
     - Basis
   * - Clock each SRAM through a clock gate opened by ``ce_in``
     - 15.56
     - 0
     - 62.24
     - clock-pin power times one minus the access rate
   * - Clock-gate the quiet registers on the free-running clock
     - at most 0.68
     - at most 0.83
     - at most 3.6
     - flop internal power times one minus the output change rate, for
       register groups that change in fewer than 5% of cycles
   * - Use ``BUFx6f_ASAP7_75t_L`` for the free-running leaf buffers
     - about 0.47
     - about 0.42
     - about 2.3
     - leaf internal power times 0.49
   * - Cut the hold buffers to their targets
     - 0.13
     - 0.44
     - 0.96
     - their share of 0.209 mW (lane) and 0.589 mW (spine)

SRAM clock gating alone brings the lane to 20.16 mW and the top to 89.7 mW,
5.8 mW and 25.3 mW under the targets. The gate adds an ICG for each macro
(under 1 uW each at the full clock rate in this design), and the
``clkbuf_sram`` buffer behind it (0.12 mW for six today) then also runs only
in access cycles. Neither is in the figure.

Register gating is worth little once the SRAMs are gated. The 496 quiet
flops of a lane are mostly wide registers that synthesis built with an
enable (``u_rx/length_data``, ``u_rx/first_dword``, the credit timers and
the writer's pointers), and in the spine the status pipeline and the skid-
buffer data. The bound assumes a gate that opens only when the output
changes and leaves out the gate's own power. Removing the enable
multiplexers also lowers the placed utilization, which stands at 52.8%
against a floor of 52%.

The tree stage builds every buffer from ``BUFx12_ASAP7_75t_L``, and only the
top's placed trunk and lane buffers are ``BUFx16f_ASAP7_75t_L``. The 146
free-running leaves of a lane drive 8.8 sinks each, about 9 fF from their
switching power. At 20 ps input slew and 9 fF, the TT Liberty tables give
``BUFx6f_ASAP7_75t_L`` 0.73 fJ a transition against 1.45 fJ for
``BUFx12_ASAP7_75t_L``, which is where the factor 0.49 comes from. Whether
the smaller leaves keep the insertion delay and skew limits was not tried.

The hold buffers matter for their count and area, not their power. The lane
has 3,155 ``BUFx2_ASAP7_75t_R`` hold buffers (230.0 um2, 6.8% of its
standard-cell area) against a target of 1,200, and the top's own logic 6,125
(446.5 um2, 12.1%) against 1,500. Traced forward through buffers, 76.8% of
the lane's and 81.5% of the top's lead only to a flop's scan input. Of the
lane's 3,310 scan inputs, 2,198 have a hold buffer directly in front and
2,021 of them exactly one. In the top it is 4,210 of 4,848, and 3,501 with
exactly one. The count is therefore set by the number of chain steps that
need any delay at all, and a slower hold cell would not lower it. Reaching
the targets means that most chain steps must meet hold without a buffer (run
L2 traced the need to the global route's 20 ps hold margin).

Result
------

.. list-table:: C5 and the estimate with SRAM clock gating
   :header-rows: 1
   :widths: 40 15 25 15

   * - Figure (TT, workload)
     - C5
     - With SRAM clock gating
     - Target
   * - Lane power
     - 35.72 mW
     - 20.16 mW
     - 26 mW
   * - Top power
     - 151.9 mW
     - 89.7 mW
     - 115 mW
   * - Lane hold buffers
     - 3,155
     - no change
     - 1,200
   * - Top own hold buffers
     - 6,125
     - no change
     - 1,500

What was not checked
--------------------

- The SRAM saving holds only against the abstract view. A compiled memory
  usually draws little clock power while it is not enabled, so on real views
  both the baseline and the gain would be smaller. The fixed 1.5 mW for
  each macro stays in every figure.
- The top counts every lane with the lane's own run, which is ``u_lane0``
  of the top's bench. The access rates of the other three lanes' macros
  were not looked at.
- The activity covers the whole workload run of 18,882 cycles, with its
  bring-up and drain, as sign-off's figure does. Glitch power is not in it.
- No fix was built, and none was timed. The leaf buffer and register gating
  figures rest on Liberty tables and on the output change rate, not on a
  trial.
- The generator's path for SRAMs that already sit behind a clock gate, which
  then reports no further saving, has not yet run on such a build.

The generator was run once on a copy of the lane's sign-off report folder
in /tmp whose instances.tsv was cut inside a line, and it stopped with
exit code 1 and no output file::

   power_breakdown: FAIL: /tmp/power_bad/sll_lane/power/instances.tsv:67111: expected 6 fields, found 2

A copy cut at a line end stopped with ``126850 instances are in only one of
netlist and power table``, and one without the activity file with ``activity
file .../activity/activity.tcl is missing``.

Generated tables
----------------

The tables below were written by scripts/power_breakdown.py and were not
edited by hand. You can write them again for any build with::

   make power-breakdown BUILD=<build folder> SIGNOFF_REPORTS=<folder holding sll_lane/ and sll_top/ of sign-off>

These were made from C5's build folder and its sign-off reports. The
generator reads each level's report.json, power/instances.tsv,
power/power.tcl (for the Liberty files), activity/activity.tcl, the level's
limits file and final netlist, and the LEF sizes. It stops with a message
when an input is missing, a line cannot be read, a netlist instance has no
power row or the classes do not add up to sign-off's total within 0.01 mW.

sll_lane
~~~~~~~~

.. list-table:: Power of sll_lane by class (TT, workload, mW)
   :header-rows: 1
   :widths: 30 9 11 10 10 10 10 10

   * - Class
     - Count
     - Area (um2)
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - SRAM macros, clock pin
     - 6
     - 4,213.4
     - 18.176
     - 0.000
     - 0.000
     - 18.176
     - 50.9
   * - SRAM macros, other pins and leakage
     - 
     - 
     - 0.108
     - 0.227
     - 0.773
     - 1.108
     - 3.1
   * - SRAM macros, fixed figure of the limits
     - 
     - 
     - 
     - 
     - 
     - 9.000
     - 25.2
   * - Clock tree, free-running
     - 180
     - 42.0
     - 1.181
     - 0.995
     - 0.001
     - 2.176
     - 6.1
   * - Clock tree, behind a clock gate
     - 298
     - 69.5
     - 0.080
     - 0.065
     - 0.002
     - 0.146
     - 0.4
   * - Clock tree, dummy loads
     - 264
     - 17.0
     - 0.061
     - 0.000
     - 0.001
     - 0.062
     - 0.2
   * - Clock gates
     - 56
     - 14.7
     - 0.029
     - 0.002
     - 0.000
     - 0.031
     - 0.1
   * - Flops behind a clock gate
     - 2,088
     - 761.1
     - 0.338
     - 0.010
     - 0.006
     - 0.354
     - 1.0
   * - Flops on the free-running clock
     - 1,222
     - 445.4
     - 1.855
     - 0.155
     - 0.003
     - 2.013
     - 5.6
   * - Hold buffers
     - 3,155
     - 230.0
     - 0.135
     - 0.074
     - 0.000
     - 0.209
     - 0.6
   * - Other repair buffers
     - 1,259
     - 153.9
     - 0.101
     - 0.413
     - 0.002
     - 0.516
     - 1.4
   * - Port buffers
     - 224
     - 22.9
     - 0.047
     - 0.030
     - 0.000
     - 0.077
     - 0.2
   * - Logic
     - 16,410
     - 1,612.5
     - 0.874
     - 0.936
     - 0.042
     - 1.852
     - 5.2
   * - Fill and taps
     - 168,797
     - 4,797.0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 
     - 
     - 
     - 
     - 
     - 35.721
     - 100.0

.. list-table:: Sign-off groups of sll_lane
   :header-rows: 1
   :widths: 30 15 15 15

   * - Group
     - report.json (mW)
     - Sum of the classes (mW)
     - Share (%)
   * - Clock
     - 2.415
     - 2.415
     - 6.8
   * - Sequential
     - 2.367
     - 2.367
     - 6.6
   * - Combinational
     - 2.654
     - 2.654
     - 7.4
   * - Macro
     - 28.284
     - 28.284
     - 79.2
   * - Pad
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 35.721
     - 35.721
     - 100.0

sll_lane holds 25,156 standard cells besides fill and taps, 3,310 flops and 56
clock gates. 2,088 flops (63.1%) are behind a clock gate.

Each macro's clock pin draws 1.345 pJ a transition in its Liberty view,
whatever ce_in is. The access rate is the duty of ce_in in sign-off's activity
file, the share of the workload's 16,767.7 ns (18,882 cycles) in which ce_in is
high. The activity comes from a simulation without delays, where ce_in changes
only at rising clock edges, so the duty equals the share of cycles that sample
ce_in high. A clock gate opened by ce_in leaves the clock pin that share of its
power.

.. list-table:: SRAM macros of sll_lane (estimate)
   :header-rows: 1
   :widths: 30 8 11 12 12 12 13

   * - Macro
     - Clock gate
     - Access rate (%)
     - Cycles with ce_in high
     - Instance power (mW)
     - Clock pin (mW)
     - Saved by gating (mW)
   * - ``u_rx/u_receive0/u_macro``
     - no
     - 21.69
     - 4,096
     - 3.206
     - 3.029
     - 2.372
   * - ``u_rx/u_receive1/u_macro``
     - no
     - 19.83
     - 3,744
     - 3.256
     - 3.029
     - 2.429
   * - ``u_tx/u_replay0/u_macro``
     - no
     - 12.30
     - 2,322
     - 3.203
     - 3.029
     - 2.657
   * - ``u_tx/u_replay1/u_macro``
     - no
     - 10.85
     - 2,048
     - 3.201
     - 3.029
     - 2.701
   * - ``u_tx/u_replay2/u_macro``
     - no
     - 10.85
     - 2,048
     - 3.204
     - 3.029
     - 2.701
   * - ``u_tx/u_replay3/u_macro``
     - no
     - 10.85
     - 2,048
     - 3.214
     - 3.029
     - 2.701

.. list-table:: Clock tree of sll_lane
   :header-rows: 1
   :widths: 14 12 26 9 10 12 12

   * - Branch
     - Role
     - Cell
     - Count
     - Sinks per leaf
     - Internal (mW)
     - Total (mW)
   * - free-running
     - leaf
     - ``BUFx12_ASAP7_75t_L``
     - 146
     - 8.8
     - 0.958
     - 1.708
   * - free-running
     - trunk
     - ``BUFx12_ASAP7_75t_L``
     - 34
     - 
     - 0.222
     - 0.468
   * - gated
     - leaf
     - ``BUFx12_ASAP7_75t_L``
     - 240
     - 8.7
     - 0.066
     - 0.119
   * - free-running
     - dummy load
     - 13 inverter and buffer cells
     - 100
     - 
     - 0.058
     - 0.059
   * - gated
     - trunk
     - ``BUFx12_ASAP7_75t_L``
     - 58
     - 
     - 0.014
     - 0.028
   * - gated
     - dummy load
     - 6 inverter and buffer cells
     - 164
     - 
     - 0.003
     - 0.003

.. list-table:: Free-running flops of sll_lane by the share of cycles with an output change
   :header-rows: 1
   :widths: 24 12 14 14

   * - Output changes
     - Flops
     - Internal (mW)
     - Total (mW)
   * - 0% to 1%
     - 543
     - 0.745
     - 0.747
   * - 1% to 5%
     - 28
     - 0.037
     - 0.038
   * - 5% to 20%
     - 252
     - 0.372
     - 0.394
   * - 20% to 50%
     - 390
     - 0.678
     - 0.806
   * - 50% and more
     - 9
     - 0.023
     - 0.028

Of the 1,222 flops on the free-running clock, 496 in 137 register groups change
their output in fewer than 5% of cycles. Gating them could save at most 0.682
mW of flop internal power, 0.453 mW of it in 333 flops that synthesis built
with an enable. The largest groups follow.

.. list-table:: Quiet registers on the free-running clock of sll_lane
   :header-rows: 1
   :widths: 40 8 8 14 10 12

   * - Register group
     - Flops
     - Enable
     - Changes per 1,000 cycles (most active bit)
     - Power (mW)
     - Bound of saving (mW)
   * - ``u_rx/length_data[*]``
     - 41
     - yes
     - 2.5
     - 0.056
     - 0.056
   * - ``u_rx/first_dword[*]``
     - 32
     - yes
     - 2.5
     - 0.045
     - 0.044
   * - ``u_credit/state_timer[*]``
     - 16
     - yes
     - 0.0
     - 0.023
     - 0.023
   * - ``u_credit/credit_timer[*]``
     - 16
     - yes
     - 0.0
     - 0.023
     - 0.023
   * - ``timeout_q[*]``
     - 16
     - no
     - 0.1
     - 0.023
     - 0.023
   * - ``u_tx/u_writer.tail[*]``
     - 11
     - yes
     - 1.8
     - 0.014
     - 0.014
   * - ``u_tx/u_writer.pending_base[*]``
     - 10
     - yes
     - 1.7
     - 0.013
     - 0.013
   * - ``u_tx/u_writer.frame_base[*]``
     - 10
     - yes
     - 1.7
     - 0.013
     - 0.013
   * - ``u_rx/published[*]``
     - 10
     - yes
     - 1.6
     - 0.013
     - 0.013
   * - ``u_rx/committed[*]``
     - 10
     - yes
     - 1.6
     - 0.013
     - 0.013
   * - ``u_rx/publish_pointer[*]``
     - 10
     - yes
     - 1.6
     - 0.013
     - 0.013
   * - ``u_rx/length_address[*]``
     - 9
     - yes
     - 1.5
     - 0.012
     - 0.012
   * - ``u_tx/u_replay0/compare_address[*]``
     - 8
     - no
     - 0.0
     - 0.011
     - 0.011
   * - ``u_rx/u_receive0/bist_fail_address[*]``
     - 8
     - yes
     - 0.0
     - 0.011
     - 0.011
   * - ``u_credit/blocked_cycles[*]``
     - 8
     - yes
     - 0.0
     - 0.011
     - 0.011

.. list-table:: Resizer buffers of sll_lane
   :header-rows: 1
   :widths: 24 10 12 14 12

   * - Name
     - Count
     - Area (um2)
     - Share of cell area (%)
     - Power (mW)
   * - ``hold<N>``
     - 3,155
     - 230.0
     - 6.8
     - 0.209
   * - ``place<N>``
     - 701
     - 61.7
     - 1.8
     - 0.405
   * - ``fanout<N>``
     - 249
     - 19.8
     - 0.6
     - 0.083
   * - ``load_slew<N>``
     - 239
     - 59.0
     - 1.8
     - 0.013
   * - ``wire<N>``
     - 43
     - 11.3
     - 0.3
     - 0.011
   * - ``rebuffer<N>``
     - 27
     - 2.1
     - 0.1
     - 0.004

.. list-table:: Pins that the hold buffers of sll_lane lead to
   :header-rows: 1
   :widths: 40 15 15

   * - Pin reached through buffers
     - Hold buffers
     - Share (%)
   * - scan input of a flop
     - 2,423
     - 76.8
   * - data input of a flop
     - 386
     - 12.2
   * - logic input
     - 281
     - 8.9
   * - data input of a flop and logic input and scan input of a flop
     - 26
     - 0.8
   * - SRAM input
     - 23
     - 0.7
   * - data input of a flop and scan input of a flop
     - 12
     - 0.4
   * - data input of a flop and logic input
     - 3
     - 0.1
   * - logic input and scan input of a flop
     - 1
     - 0.0

.. list-table:: Scan inputs of sll_lane by the hold buffers directly in front
   :header-rows: 1
   :widths: 20 15

   * - Hold buffers in a row
     - Scan inputs
   * - 0
     - 1,112
   * - 1
     - 2,021
   * - 2
     - 126
   * - 3
     - 36
   * - 4
     - 15

sll_top
~~~~~~~

.. list-table:: Power of sll_top by class (TT, workload, mW)
   :header-rows: 1
   :widths: 30 9 11 10 10 10 10 10

   * - Class
     - Count
     - Area (um2)
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - Hardened lanes
     - 4
     - 56,798.0
     - 
     - 
     - 
     - 142.884
     - 94.1
   * - Clock tree, free-running
     - 161
     - 38.3
     - 1.037
     - 1.135
     - 0.001
     - 2.173
     - 1.4
   * - Clock tree, behind a clock gate
     - 490
     - 114.3
     - 0.119
     - 0.085
     - 0.003
     - 0.207
     - 0.1
   * - Clock tree, dummy loads
     - 365
     - 24.6
     - 0.083
     - 0.000
     - 0.002
     - 0.085
     - 0.1
   * - Clock gates
     - 90
     - 23.6
     - 0.048
     - 0.002
     - 0.000
     - 0.051
     - 0.0
   * - Flops behind a clock gate
     - 3,360
     - 1,224.7
     - 0.924
     - 0.028
     - 0.010
     - 0.961
     - 0.6
   * - Flops on the free-running clock
     - 1,488
     - 542.4
     - 2.306
     - 0.153
     - 0.004
     - 2.462
     - 1.6
   * - Hold buffers
     - 6,125
     - 446.5
     - 0.378
     - 0.211
     - 0.001
     - 0.589
     - 0.4
   * - Other repair buffers
     - 1,352
     - 181.7
     - 0.138
     - 0.611
     - 0.002
     - 0.751
     - 0.5
   * - Port buffers
     - 701
     - 71.5
     - 0.232
     - 0.157
     - 0.001
     - 0.390
     - 0.3
   * - Logic
     - 11,653
     - 1,025.2
     - 0.592
     - 0.742
     - 0.027
     - 1.361
     - 0.9
   * - Fill and taps
     - 190,424
     - 5,453.1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 
     - 
     - 
     - 
     - 
     - 151.915
     - 100.0

.. list-table:: Sign-off groups of sll_top
   :header-rows: 1
   :widths: 30 15 15 15

   * - Group
     - report.json (mW)
     - Sum of the classes (mW)
     - Share (%)
   * - Clock
     - 2.516
     - 2.516
     - 1.7
   * - Sequential
     - 3.424
     - 3.424
     - 2.3
   * - Combinational
     - 3.091
     - 3.091
     - 2.0
   * - Macro
     - 142.884
     - 142.884
     - 94.1
   * - Pad
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 151.915
     - 151.915
     - 100.0

sll_top holds 25,785 standard cells besides fill and taps, 4,848 flops and 90
clock gates. 3,360 flops (69.3%) are behind a clock gate.

.. list-table:: Clock tree of sll_top
   :header-rows: 1
   :widths: 14 12 26 9 10 12 12

   * - Branch
     - Role
     - Cell
     - Count
     - Sinks per leaf
     - Internal (mW)
     - Total (mW)
   * - free-running
     - leaf
     - ``BUFx12_ASAP7_75t_L``
     - 134
     - 11.8
     - 0.851
     - 1.708
   * - free-running
     - trunk
     - ``BUFx12_ASAP7_75t_L``
     - 19
     - 
     - 0.117
     - 0.334
   * - gated
     - leaf
     - ``BUFx12_ASAP7_75t_L``
     - 400
     - 8.4
     - 0.100
     - 0.172
   * - free-running
     - dummy load
     - 15 inverter and buffer cells
     - 103
     - 
     - 0.078
     - 0.078
   * - free-running
     - leaf
     - ``BUFx16f_ASAP7_75t_L``
     - 4
     - 1.0
     - 0.036
     - 0.069
   * - free-running
     - trunk
     - ``BUFx16f_ASAP7_75t_L``
     - 4
     - 
     - 0.034
     - 0.063
   * - gated
     - trunk
     - ``BUFx12_ASAP7_75t_L``
     - 90
     - 
     - 0.019
     - 0.035
   * - gated
     - dummy load
     - 7 inverter and buffer cells
     - 262
     - 
     - 0.005
     - 0.007

.. list-table:: Free-running flops of sll_top by the share of cycles with an output change
   :header-rows: 1
   :widths: 24 12 14 14

   * - Output changes
     - Flops
     - Internal (mW)
     - Total (mW)
   * - 0% to 1%
     - 702
     - 0.893
     - 0.895
   * - 1% to 5%
     - 11
     - 0.009
     - 0.010
   * - 5% to 20%
     - 64
     - 0.093
     - 0.100
   * - 20% to 50%
     - 568
     - 1.007
     - 1.114
   * - 50% and more
     - 143
     - 0.304
     - 0.344

Of the 1,488 flops on the free-running clock, 660 in 86 register groups change
their output in fewer than 5% of cycles. Gating them could save at most 0.827
mW of flop internal power, 0.539 mW of it in 448 flops that synthesis built
with an enable. The largest groups follow.

.. list-table:: Quiet registers on the free-running clock of sll_top
   :header-rows: 1
   :widths: 40 8 8 14 10 12

   * - Register group
     - Flops
     - Enable
     - Changes per 1,000 cycles (most active bit)
     - Power (mW)
     - Bound of saving (mW)
   * - ``u_spine/g_lane_pipe[*].u_status_pipe.stage[*][*]``
     - 112
     - no
     - 6.2
     - 0.158
     - 0.157
   * - ``u_spine/u_port_map0/u_rx_skid.skid_data[*]``
     - 68
     - yes
     - 0.0
     - 0.096
     - 0.096
   * - ``u_spine/u_port_map1/u_rx_skid.skid_data[*]``
     - 68
     - yes
     - 0.0
     - 0.096
     - 0.096
   * - ``u_spine/u_regfile/lane_timeout_ticks[*]``
     - 64
     - yes
     - 0.1
     - 0.090
     - 0.090
   * - ``u_spine/u_regfile/access_rdata[*]``
     - 32
     - yes
     - 0.4
     - 0.045
     - 0.045
   * - ``u_spine/u_reg_cdc/access_wdata[*]``
     - 32
     - yes
     - 0.1
     - 0.045
     - 0.045
   * - ``u_spine/u_regfile/timebase[*]``
     - 16
     - yes
     - 0.1
     - 0.023
     - 0.023
   * - ``u_spine/g_lane_fifo[*].u_egress/blank_count[*]``
     - 16
     - yes
     - 0.0
     - 0.023
     - 0.023
   * - ``u_spine/u_reg_cdc/access_addr[*]``
     - 12
     - yes
     - 0.9
     - 0.017
     - 0.017
   * - ``u_spine/u_bist_ctrl/capture_sel[*]``
     - 9
     - no
     - 0.0
     - 0.013
     - 0.013
   * - ``u_spine/u_bist_ctrl/count[*]``
     - 8
     - yes
     - 0.0
     - 0.011
     - 0.011
   * - ``u_spine/u_bist_ctrl/cmd_addr[*]``
     - 8
     - no
     - 0.0
     - 0.011
     - 0.011
   * - ``u_spine/u_bist_ctrl/phase[*]``
     - 6
     - no
     - 0.1
     - 0.008
     - 0.008
   * - ``u_spine/u_bist_ctrl/wait_count[*]``
     - 6
     - yes
     - 0.0
     - 0.008
     - 0.008
   * - ``u_spine/u_reg_cdc/reg_rdata[*]``
     - 32
     - yes
     - 2.4
     - 0.008
     - 0.008

.. list-table:: Resizer buffers of sll_top
   :header-rows: 1
   :widths: 24 10 12 14 12

   * - Name
     - Count
     - Area (um2)
     - Share of cell area (%)
     - Power (mW)
   * - ``hold<N>``
     - 6,125
     - 446.5
     - 12.1
     - 0.589
   * - ``place<N>``
     - 507
     - 42.8
     - 1.2
     - 0.428
   * - ``fanout<N>``
     - 373
     - 29.5
     - 0.8
     - 0.221
   * - ``load_slew<N>``
     - 325
     - 76.0
     - 2.1
     - 0.035
   * - ``wire<N>``
     - 138
     - 32.5
     - 0.9
     - 0.055
   * - ``rebuffer<N>``
     - 6
     - 0.5
     - 0.0
     - 0.006
   * - ``split``, ``split<N>``
     - 3
     - 0.4
     - 0.0
     - 0.006

.. list-table:: Pins that the hold buffers of sll_top lead to
   :header-rows: 1
   :widths: 40 15 15

   * - Pin reached through buffers
     - Hold buffers
     - Share (%)
   * - scan input of a flop
     - 4,994
     - 81.5
   * - data input of a flop
     - 815
     - 13.3
   * - logic input
     - 160
     - 2.6
   * - data input of a flop and scan input of a flop
     - 115
     - 1.9
   * - logic input and scan input of a flop
     - 41
     - 0.7

.. list-table:: Scan inputs of sll_top by the hold buffers directly in front
   :header-rows: 1
   :widths: 20 15

   * - Hold buffers in a row
     - Scan inputs
   * - 0
     - 638
   * - 1
     - 3,501
   * - 2
     - 548
   * - 3
     - 135
   * - 4
     - 24
   * - 5
     - 2

SRAM clock gating
~~~~~~~~~~~~~~~~~

.. list-table:: Power with each SRAM clock gated by its ce_in (TT, workload, mW, estimate)
   :header-rows: 1
   :widths: 20 15 15 15

   * - Level
     - Sign-off
     - Saved
     - With gating
   * - sll_lane
     - 35.721
     - 15.560
     - 20.161
   * - sll_top
     - 151.915
     - 62.239
     - 89.676
