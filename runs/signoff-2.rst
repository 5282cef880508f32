Sign-off at RTL freeze
======================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
01a8fd9 rebuilt synthesis, the layout and the hand-off views, ran the whole
sign-off command in both modes and then the project's own checks. It took
38 minutes, 35 of them in DRC with the kit's extra rules.

::

    PASS  slack        30 of 30 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 214 s
    PASS  lvs          11 of 11 items passed, 728 s
    PASS  drc          3 of 3 items passed, 2122 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two failures of the first whole run were fixed before it (a held write
beat across a short control reset, and the structure items). The scan chains
now end on flip-flops with a reset, so ``scan_out`` is known after reset.

====================== ============= =============
Figure                 First run     This run
====================== ============= =============
verdict                FAIL          PASS
setup WNS, slow        +0.806 ns     +0.893 ns
hold WNS               +0.052 ns     +0.055 ns
router DRC             0             0
placed cells           32,617        32,552
cell area              534,105 um2   536,023 um2
power (workload)       33.1 mW       33.5 mW
static drop            0.036 %       0.035 %
line, branch coverage  not scored    100 %, 99.7 %
mutants                not scored    27/30, 17/20
====================== ============= =============

The worst setup path is an SRAM read into a stack-store hold register. The
worst hold path is ``s_axil_arvalid`` to ``s_axil_rvalid`` in the shift mode
at the fast corner. The project's own checks passed: all eight chains of 522
flip-flops shift, no control output is unknown after reset on the RTL and
the synthesized netlist, the row period and latency are 2,308 and 1,054
cycles on the synthesized, placed and final netlists, and the layout
targets hold (starting utilization 46.0 %, aspect 1.602).

The reset check ran on the synthesized netlist here. It was run on the final
netlist by hand after the chain-end change (``make reset-x
RESET_NETLIST=build/flow/final.v``) and passed.
