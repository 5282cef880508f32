Whole sign-off of the compact derivative
========================================

``signoff run signoff/sld_decoder_compact.toml`` judged the derivative's
layout twice before the release run, each time in about 25 minutes beside
no other sign-off run. The first run was on the layout of commit 8a6acbc,
with the spare grid of the first placed runs. The plan's review then moved
the spare grid's first column into the west strip and added the grid stage's
via count (commit a08c220), which changed the placement from the spares on,
and the second run judged that layout.

::

    SIGNOFF FAIL sld_decoder_compact (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
        error run: runs/signoff.csv has no row for sld_decoder_compact: run once with --record, and commit it

Both runs passed every check but ``record``, which compares the main
figures with the configuration's row in ``runs/signoff.csv``. That row is
written by a run with ``--record``, and the release run's first runs give
it, so nothing was changed for it. ``frozen`` held the ports and pin order
to revision B's final DEF with 0 changes, ``equiv`` and ``rtl`` proved all
registers and outputs with the spare cells in (4,186 and 4,188 registers),
``constrained`` found 0 register clock pins without a clock, so the tied
clocks of the spare flip-flops need no entry, and ``lvs`` and ``drc`` were
clean.

=========================== =============== =============== ===============
Figure                      8a6acbc         a08c220         Revision B
=========================== =============== =============== ===============
setup slack, slow           +0.898 ns       +0.872 ns       +0.904 ns
hold slack                  +0.086 ns       +0.086 ns       +0.088 ns
port skew                   0.136 ns        0.089 ns        0.076 ns
clock skew                  0.277 ns        0.254 ns        0.237 ns
workload power              33.48 mW        33.73 mW        33.41 mW
static drop, VDD and VSS    0.041, 0.035 %  0.042, 0.026 %  0.031, 0.034 %
placed cells                33,076          33,238          32,658
cell area                   539,788 um2     541,580 um2     534,533 um2
utilization after routing   66.8 %          66.8 %          46.9 %
wire length                 2,288,858 um    2,298,368 um    2,373,800 um
=========================== =============== =============== ===============

Revision B's column is its release run of release 1.1. The spares and the
denser placement add 580 cells and 7,000 um2 of cell area, and the clock tree
0.2 mW, while the wire is 3 % shorter. The port skew of the first run, 0.136
ns at ``status.inconsistency``, fell to 0.089 ns in the second, within the
0.5 ns limit in both.

Not checked in these runs: the record, and the project's own checks, which
the release run gives (record ``release-1.2``).
