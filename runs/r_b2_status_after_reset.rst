B2: a status read waiting over a core reset returned zero
=========================================================

New bench checks were written for the mutants that the earlier draws left
alive. One of them, in the ``resets`` run, offers a ``LANE_STATUS`` read
47 cycles before the core reset ends and expects the reset value once the
read is acknowledged. It failed on the frozen RTL for all four lanes, with
and without random initial state::

    [1] lane 0 LANE_STATUS read over a core reset: requested 47 cycles before the reset ended, acknowledged 20 cycles after, 00000000
    ERROR cycle 12471: lane 0 LANE_STATUS read over a core reset returned 00000000, expected the reset value

Cause
-----

The register crossing served a waiting request in the first cycle after the
spine left reset. The lanes leave reset a cycle later, because their reset
is registered once more at the lane edge, and their status comes back
through the lane's own status flops and the status pipe at the lane edge.
The register file therefore read the status flops while they still held
zero, which broke the interface specification's rule that a waiting request
is carried out once the core has left reset.

Fix
---

The core side of the crossing (``sll_reg_cdc``) counts seven ``clk``
cycles after the core reset ends before it takes a waiting request. The
change is in the spine only, so the lane partition and its sign-off are
unchanged, and the top is built again from synthesis (run T4). The interface
specification's section on resets gives the delay.

================================== ============== ==============
``resets`` run, lane 0 to 3        frozen RTL     with the fix
================================== ============== ==============
acknowledged after the reset ends  20 cycles      26 cycles
``LANE_STATUS`` read               0x00000000     0x00000018
bench (16 runs and seeds)          fails          passes
================================== ============== ==============

This is an RTL change after the freeze. Its reason is the failing bench
check above. The bench result is from ``signoff run signoff/sll_top.toml
--only bench``.
