Sign-off at netlist freeze
==========================

The closure of the base after its review changed two things that reach the
database. The correspondence unit's operand select, column funnel and state
update got a defined value for every index (commit 068c4be), and die and core
became fixed figures at the outline of RTL freeze (commit 8db9693). The
locked limits gained a goal on ``die_area_um2`` between 5,882,000 and
5,883,500 um2.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
f15f12a, whose base layout inputs equal those of 8db9693, rebuilt synthesis,
the layout and the hand-off views, ran the whole sign-off command in both
modes and then the project's own checks. It took 45 minutes, 42 of them in
DRC with the kit's extra rules.

::

    PASS  slack        30 of 30 items passed, 153 s
    PASS  mutants      2 of 2 items passed, 396 s
    PASS  lvs          11 of 11 items passed, 959 s
    PASS  drc          3 of 3 items passed, 2533 s
    PASS  goals        5 of 5 items passed, 0 s
    goals | die_area_um2/min | pass | 5.8828e+06 (at least 5.882e+06)
    goals | die_area_um2/max | pass | 5.8828e+06 (at most 5.8835e+06)
    SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================== ============= =============
Figure                 signoff-2     This run
====================== ============= =============
commit                 01a8fd9       f15f12a
verdict                PASS          PASS
setup WNS, slow        +0.893 ns     +0.899 ns
hold WNS               +0.055 ns     +0.089 ns
placed cells           32,552        32,481
cell area              536,023 um2   532,535 um2
power (workload)       33.5 mW       33.4 mW
static drop, VDD       0.035 %       0.031 %
starting utilization   46.0 %        46.0 % (45.96)
die                    3,069.60 x    3,069.60 x
                       1,916.46 um   1,916.46 um
====================== ============= =============

The placed cell count is that of ``make check-targets`` on the final DEF
(456 of the 32,481 are ties, and the 198,771 fill cells are not counted).
The smaller cell area comes from the operand select, now an AND-OR of
twenty window positions instead of a mux on a 32-entry index.

The worst setup path runs from ``store.capture[1]`` through 14 inverters and
buffers of the stack store's capture select to ``store.hold[30]`` (arrival
8.96 ns, slow corner). The worst hold path is ``s_axil_wdata[4]`` to
``registers.held_data[4]`` in the shift mode at the fast corner (+0.089 ns),
and in the functional mode ``unwrap.absolute_phase[11]`` to the scan input of
``match.next_read[8]`` (+0.092 ns).

The project's own checks passed: all eight chains of 522 flip-flops shift,
no control output is unknown after reset on the RTL and the final netlist,
the row period and latency are 2,308 and 1,054 cycles (spread 0) on the
synthesized, placed and final netlists, and the layout targets hold
(starting utilization 46.0 %, aspect 1.602).

This database is the start of both ECOs. The netlist freeze is declared in
the README.
