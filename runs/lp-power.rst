Low-power revision: layouts and power
=====================================

Three layouts of the low-power revision were judged by the sign-off
command's power figure on the testbench's workload run, the same 209,714 ns
as revision B's (run record ``power-revision-b``). Each was built by ``make
lp`` in 14 s on 8 threads, and the tables come from ``make power-breakdown``
on its run.

First layout
------------

The first layout (commit 9e93e63) had all twelve gates, with the
unwrapper's row buffer SRAM behind the unwrapper's gate. It drew 25.92 mW
against 33.41 mW, and the whole sign-off run on it passed every check but
``record``, which had no row yet (setup +0.493 ns, hold +0.083 ns, port
skew 0.188 ns, drop 0.026 % and 0.028 %). Its worst setup path was the
clock gating check of a hold gate, from ``store.capture[3]`` to the gate's
enable, because the gate's clock pin sits at the top of its branch.

The write data's net had doubled, from 0.67 to 1.29 mW of switching. The
reference slice registers, now on a gate of their own, had been placed at
x = 2,090 um by the reference buffer instead of at 470 um, so the write
data drove a wire across the die on every beat, where revision B's drove it
only into the west strip.

=============================== ============= ============= =============
Net                             Revision B    First layout  Slices held
=============================== ============= ============= =============
``writer.write_data``           0.674 mW      1.293 mW      0.552 mW
repair buffers, all             2.34 mW       2.87 mW       1.94 mW
workload power                  33.41 mW      25.92 mW      25.62 mW
=============================== ============= ============= =============

Reference slices held beside the write data
-------------------------------------------

``flow/sld_decoder_lp/anchors.tcl`` holds each slice register beside the
write-data register that feeds it through global placement (commit
083e0e6). The write data's switching fell to 0.55 mW and the repair buffers
to 1.94 mW. The clock tree grew from 4.55 to 5.16 mW in that build, with
1,127 buffers against 932, and the total fell by 0.30 mW only.

Row buffer back on the free-running clock
-----------------------------------------

The review of the plan pointed out that a gated SRAM clock saves nothing
at a pin that draws no power without an access. The power analysis weighs
each clock edge's energy by the probabilities of ``A_MEN``, ``A_WEN`` and
``A_REN`` taken one at a time, so that with the clock running in 42 % of
the cycles the row buffer's figure fell from 0.61 to 0.30 mW although it
made the same 13.0 million reads and 16.3 million writes a second. The
SRAM is back on ``core_clk`` (commit 6289817), its figure is 0.61 mW again,
and the layout of that commit is the revision's (``make lp``, final DEF
SHA-256 eab680e1).

Against revision B
------------------

Workload power of the revision's layout at commit 6289817 against revision
B's released layout, by class and by unit as ``scripts/power_breakdown.py``
counts them:

============== ========== ============ ========
Class          Revision B Low-power    Change
============== ========== ============ ========
registers        16.63 mW     11.41 mW    -5.22
clock tree        6.92 mW      4.71 mW    -2.21
macros            4.80 mW      4.80 mW    -0.00
logic             2.72 mW      2.69 mW    -0.02
repair buffers    2.34 mW      1.96 mW    -0.38
total            33.41 mW     25.58 mW    -7.83
============== ========== ============ ========

====================== ========== ============ ========
Unit                   Revision B Low-power    Change
====================== ========== ============ ========
stack store               8.85 mW      5.87 mW    -2.98
clock tree                6.92 mW      4.71 mW    -2.21
phase front               5.59 mW      5.62 mW    +0.03
stack writer              4.87 mW      3.95 mW    -0.92
correspondence            2.77 mW      2.77 mW    -0.00
unwrapper                 2.69 mW      1.85 mW    -0.84
registers and counters    0.94 mW      0.39 mW    -0.54
sequencer                 0.52 mW      0.28 mW    -0.24
depth output              0.25 mW      0.13 mW    -0.12
total                    33.41 mW     25.58 mW    -7.83
====================== ========== ============ ========

The flip-flops save 5.22 mW: 2.97 mW in the stack store, 0.83 mW in the
unwrapper, 0.54 mW in the counters, 0.51 mW in the writer and 0.37 mW in
the sequencer and the depth output. The clock
tree saves 2.21 mW. Its free-running part now reaches 13 gates, 12 SRAMs
and 19 flip-flops, and the buffers below each gate run only when it is
open:

=============================== =================== =========== ===================
Gate                            Open (workload run) Flip-flops  Leaf buffers' mW
=============================== =================== =========== ===================
stack store hold, each parity   7.0 %               360         0.34 (whole store)
writer bus, each band           28.1 %              73          0.52 (whole writer)
writer reference slice, write   10.5 %              73
sequencer settings              42.3 %              89          0.13
status counters                 3.6 %               115         0.16 (with control)
stack store pixel select        42.2 %              199
unwrapper                       42.4 %              371         0.27
depth output                    42.2 %              52          0.05
=============================== =================== =========== ===================

The phase front and the correspondence unit keep revision B's gates and
their power. The repair buffers save 0.38 mW, mostly on the write data,
whose net now moves on the beats of its band alone after the slice
registers were held in the west strip.

Sign-off
--------

``signoff run signoff/sld_decoder_lp.toml --record`` on the layout of
commit 6289817 gave SIGNOFF PASS: 30 checks passed, and rebuilt, levels,
faults and record had nothing to judge (no view listed, no hardened block,
no fault listed yet, and the figures written to ``runs/signoff.csv``). It
took 41 minutes beside CI trials, 20 of them after every other check had
ended, in the DRC deck's extra rules on one core.

=============================== ==================== ====================
Figure                          Revision B           Low-power revision
=============================== ==================== ====================
workload power                  33.41 mW             25.58 mW
workload energy                 7,006 nJ             5,364 nJ
setup slack, slow corner        +0.904 ns            +0.799 ns
hold slack, fast corner         +0.088 ns            +0.098 ns
port skew                       0.076 ns             0.188 ns
clock arrival, slow corner      1.885 ns             2.259 ns
clock tree buffers and gates    1,036 and 6          907 and 18
static drop, VDD and VSS        0.031 %, 0.034 %     0.021 %, 0.025 %
placed standard cells           32,658               32,296
standard-cell area              534,533 um2          537,235 um2
signal wire                     2.37 m               2.44 m
mutants caught                  27 of 30, 17 of 20   26 of 30, 18 of 20
=============================== ==================== ====================

Revision B's figures are release 1.3's. The clock arrivals of both are the
mean at the port reference registers in their hand-off constraints
(integration notes). The worst setup
path is the read of SRAM (0, 3) into a hold register, as in revision B. The
port skew is larger because the sticky status bits stay on the free-running
tree, 0.19 ns ahead of the mean of the port registers, which now sit below
gates; the limit is 0.5 ns.

Of the four mutants that the default draw leaves in the whole RTL, three
are revision B's (band 2's valid reset in the stack store, the writer's
ready term, band 2's gate enable). The fourth holds the writer's gate
enable at 1, which keeps that gate open and costs only power, so no port
can see it. It stays listed as a survivor of the sign-off draw; the
project's clock activity check added after release 1.4 (commit 065b5b1,
verification document) fails on it and on band 2's gate enable.
