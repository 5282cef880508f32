Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
2b81fb3 rebuilt synthesis and the base layout (its inputs equal those of
netlist freeze), ran ECO A and ECO B on the routed databases, wrote the
hand-off views of the three revisions and checked them, and ran the sign-off
command on the base and both ECO configurations side by side. The project's
own checks on the base and on both revisions and the equivalence proofs of
both revisions followed, and then ``signoff run --release`` on each
configuration. The whole run took 68 minutes and ended with exit code 0.

::

    sld_decoder: SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs, each of every check with the release bars, then gave::

    sld_decoder: SIGNOFF PASS sld_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 31 passed; not applicable: rebuilt, levels, faults

Their record check compared every figure with those just recorded and passed.
The release's DRC ran the kit's deck without its extra rules, which the
command leaves out of a release of over 10,000 cells, in 18 to 19 minutes.
The first runs had passed with the extra rules.

The three first runs took about 45 minutes each side by side, 43 to 44 of
them in DRC with the kit's extra rules. Their figures were recorded in
``runs/signoff.csv`` for the three configurations.

====================== ============= ============= =============
Figure                 Base          Revision A    Revision B
====================== ============= ============= =============
setup WNS, slow        +0.899 ns     +0.899 ns     +0.904 ns
hold WNS               +0.089 ns     +0.090 ns     +0.088 ns
placed cells           32,481        32,562        32,658
cell area              532,535 um2   533,566 um2   534,533 um2
power (workload)       33.37 mW      33.39 mW      33.41 mW
static drop            0.034 %       0.034 %       0.034 %
cells added, moved     \-            81, 0         105, 0
scan flip-flops        4,176         4,182         4,185
====================== ============= ============= =============

The project's own checks passed on each revision: the scan shift through
all eight chains, the four-state reset check on the RTL and the final
netlist, the row period (2,308) and latency (1,054, spread 0) on the
synthesized, placed (base) and final netlists, and the layout targets. The
hand-off checks passed for the three revisions (abstract, views, and port
slack within 6 ps of the layout against a tolerance of 20 ps). The four
equivalence proofs of the revisions passed with registers paired by name.

Nothing failed. The sign-off command noted in every DRC run that metal
density was not checked. The block holds no metal fill, which is left to the
chip. Not run: flat timing of the block inside a chip and chip-level DRC or
LVS with the abstract.
