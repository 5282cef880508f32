First whole sign-off
====================

The first whole ``signoff run signoff/sld_decoder.toml`` judged the routed
layout of commit 97263c5 (20 window columns) in both modes, with the
testbench of commit 86e1382. It ran for 33 minutes, 33 of them in DRC with
the kit's extra rules.

Verdict: SIGNOFF FAIL, 24 checks passed, 5 failed and 1 open.

============ ======= ===========================================================
Check        Result  Cause
============ ======= ===========================================================
bench        open    the ``registers`` run failed: after a one-cycle control
                     reset that dropped a held write address, ``s_axil_awready``
                     stayed low in the first control cycle after the reset
coverage     error   not scored while a run fails
mutants      error   not scored while a run fails
gatesim      fail    the same ``registers`` run, on both netlists
structure    fail    ``s_axil_bresp`` and ``s_axil_rresp`` are constant, and
                     write data bits 31 to 20 and strobe 3 are never read
record       error   ``runs/signoff.csv`` had no row yet
============ ======= ===========================================================

Every layout, timing and deck check passed: placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, equiv, rtl, crossings and size.

::

    PASS  slack        30 of 30 items passed, 112 s
    PASS  drc          3 of 3 items passed, 1997 s
    PASS  lvs          11 of 11 items passed, 656 s
    figures: ... placed_cells=32617 setup_slack_ns=0.80554 hold_slack_ns=0.05211
             power_mw=33.063 ir_drop_pct=0.0357

================= ==========
Figure            Value
================= ==========
setup WNS         +0.806 ns
setup TNS         0
hold WNS          +0.052 ns
global overflow   0
router DRC        0
DRC, LVS          0, clean
cell area         534,105 um2
placed cells      32,617
utilization       46.9 %
power (workload)  33.1 mW
static drop       0.036 %
================= ==========

The control-reset fault was in the slave's held-write state, which was
cleared at the same edge that set the readies. The slave now treats the
held state as empty while the reset is asserted (commit 24a36fd). The
structure items are listed under ``[[allow]]`` with their reasons, since the
responses are OKAY by the interface and no register has bits above 19.

The static drop is small because the sign-off command feeds each rail over
all of its TopMetal1 pin shapes, which is how the chip's grid joins the
block. It does not include the chip's own drop.
