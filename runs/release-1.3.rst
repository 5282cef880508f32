Release 1.3
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
cddba83 rebuilt synthesis and the layouts of the base, revision A, revision
B, the 133 MHz grade, the compact derivative and its revision C, wrote and
checked the hand-off views of all six, and ran the sign-off command on the
six configurations, three side by side. The project's own checks on each and
the equivalence proofs of the revisions, the grade and the derivative
followed, and then ``signoff run --release`` on each configuration. The
whole run took 250 minutes (02:57 to 07:07) and ended with exit code
0. For 16 and 27 minutes two CI runs on other clean clones ran beside it.

::

    sld_decoder: SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact: SIGNOFF PASS sld_decoder_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact_eco_c: SIGNOFF PASS sld_decoder_compact_eco_c: 31 passed; not applicable: rebuilt, levels, record

The release runs, each of every check with the release bars, then gave::

    sld_decoder: SIGNOFF PASS sld_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 32 passed; not applicable: rebuilt, levels
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 32 passed; not applicable: rebuilt, levels
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact: SIGNOFF PASS sld_decoder_compact: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact_eco_c: SIGNOFF PASS sld_decoder_compact_eco_c: 32 passed; not applicable: rebuilt, levels

Their record check compared every figure with those just recorded in
``runs/signoff.csv``, now with a row for revision C.

A first attempt at commit ac2848b was stopped after its flow, while its first
three sign-off runs were in their first checks, when the review of the plan
led to balanced chain places for revision C's flip-flops (commit cddba83,
record ``eco-c``). Its databases had the same sums as below but for
revision C's; none of its verdicts was kept.

The released configurations stand
---------------------------------

The five configurations of release 1.2 keep their RTL, constraints,
engineering-change patches and testbench: ``git diff --stat 4e7524f cddba83
-- rtl/ constraints/ eco/a eco/b tb/ design.json`` prints nothing. No layout
script that they read changed. Revision C's stages, routing session, splice
and picture are new files (``flow/eco_spares.tcl``, ``flow/eco_route.tcl``,
``flow/eco_spares_finish.tcl``, ``flow/sld_decoder_compact/eco_c.tcl`` and
``eco_c_patch.tcl``, ``scripts/eco_splice.py``, ``scripts/eco_image.py``,
``mk/eco_c.mk``), and the make files that list the configurations
(``Makefile``, ``mk/ci.mk``, ``mk/handoff.mk``) name revision C beside the
others.

The rebuilt databases are those of release 1.2, byte for byte. The SHA-256
sums of the final DEF and netlist of the base (``278509d1``, ``1f267dcd``),
revision A (``74a3b37b``, ``6edcc71b``), revision B (``c1c4f259``,
``ab65442d``), the 133 MHz grade (``c2511ceb``, ``45da4fc1``) and the
compact derivative (``d4e6b216``, ``c12b8b3d``) equal those of the release
1.2 build. Revision C's final DEF (``f579f4b2``) and netlist (``9e85ed5f``)
equal those of ``make eco-c`` at commit cddba83 in the development build.

Figures
-------

``make release-figures`` on the first runs:

::

    figure                              sld_decoder          sld_decoder_eco_a          sld_decoder_eco_b            sld_decoder_133        sld_decoder_compact  sld_decoder_compact_eco_c
    verdict                                    PASS                       PASS                       PASS                       PASS                       PASS                       PASS
    core clock period                       8.62 ns                    8.62 ns                    8.62 ns                    7.50 ns                    8.62 ns                    8.62 ns
    setup slack, slow                     +0.899 ns                  +0.899 ns                  +0.904 ns                  +0.424 ns                  +0.872 ns                  +0.880 ns
    hold slack                            +0.089 ns                  +0.090 ns                  +0.088 ns                  +0.088 ns                  +0.086 ns                  +0.086 ns
    port skew                              0.081 ns                   0.077 ns                   0.076 ns                   0.158 ns                   0.089 ns                   0.087 ns
    clock skew                             0.239 ns                   0.243 ns                   0.237 ns                   0.261 ns                   0.254 ns                   0.248 ns
    clock latency                          1.936 ns                   1.937 ns                   1.938 ns                   2.050 ns                   1.888 ns                   1.889 ns
    workload power                         33.37 mW                   33.39 mW                   33.41 mW                   39.35 mW                   33.73 mW                   33.75 mW
      clock                                 6.90 mW                    6.91 mW                    6.92 mW                    8.87 mW                    7.34 mW                    7.35 mW
      SRAMs                                 4.80 mW                    4.80 mW                    4.80 mW                    5.53 mW                    4.80 mW                    4.80 mW
      leakage                              0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW
    workload time                        209,714 ns                 209,714 ns                 209,714 ns                 182,466 ns                 209,714 ns                 209,714 ns
    workload energy                      6,997.4 nJ                 7,001.5 nJ                 7,005.9 nJ                 7,179.3 nJ                 7,073.6 nJ                 7,077.9 nJ
    static drop                             0.034 %                    0.034 %                    0.034 %                    0.076 %                    0.042 %                    0.042 %
      VDD, VSS                       0.031, 0.034 %             0.031, 0.034 %             0.031, 0.034 %             0.076, 0.037 %             0.042, 0.026 %             0.042, 0.026 %
    placed cells                             32,481                     32,562                     32,658                     33,483                     33,238                     33,238
    cell area                           532,535 um2                533,566 um2                534,533 um2                543,279 um2                541,580 um2                541,580 um2
    die area                          5,882,766 um2              5,882,766 um2              5,882,766 um2              5,882,766 um2              4,168,149 um2              4,168,149 um2
    utilization, routed                      46.9 %                     46.9 %                     46.9 %                     47.1 %                     66.8 %                     66.8 %
    wire length                        2,354,914 um               2,361,509 um               2,373,800 um               2,427,803 um               2,298,368 um               2,300,181 um
    row period                                2,308                      2,308                      2,308                      2,308                      2,308                      2,308
    latency                                   1,054                      1,054                      1,054                      1,054                      1,054                      1,054
    latency spread                                0                          0                          0                          0                          0                          0
    lines, branches                 100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %
    mutants, control                     90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 90 %, 85 %
    cells added, moved                            -                      81, 0                     105, 0                          -                          -                       0, 0

The five released configurations' figures equal those of release 1.2
(``runs/release-1.2.rst``). The router and the DRC decks found no violation
in any configuration, LVS was clean on all six, and the fault check caught
6 of 6 faults in revision A, 8 of 8 in revision B and 13 of 13 in revision C.

Revision C beside the compact derivative
----------------------------------------

================================= ======================= =======================
Figure                            Revision C              Compact
================================= ======================= =======================
cells added, removed, resized,    0, 0, 0, 0              \-
moved (``frozen``)
nets routed again (``frozen``)    41                      \-
Via4, Metal5, TopVia1, TopMetal1  unchanged               \-
setup slack, slow                 +0.880 ns               +0.872 ns
hold slack                        +0.086 ns               +0.086 ns
port skew                         0.087 ns                0.089 ns
clock skew, clock latency         0.248 ns, 1.889 ns      0.254 ns, 1.888 ns
workload power                    33.75 mW                33.73 mW
static drop, VDD and VSS          0.042 %, 0.026 %        0.042 %, 0.026 %
wire length                       2,300,181 um (+0.08 %)  2,298,368 um
scan chains                       524 x3, 523 x5          524, 523 x7
spare cells                       318, 28 of them         330, 30 of them
                                  flip-flops              flip-flops
================================= ======================= =======================

The frozen check held the base layers (every cell in the same place, fill
included), the ports, pin shapes, pin order and outline, and the wires and
vias on Via4, Metal5, TopVia1 and TopMetal1 to the derivative's final DEF,
and counted 41 nets whose wiring changed. A comparison of the two DEFs'
nets gives the same 41: the 38 that the routing stage routed (12 new and 26
that existed) and three that lost every load and with it their wiring, the
old read value of ``s_axil_rdata[2]`` and two spare tie nets whose every
spare input was taken. The worst paths through the change and the spares
taken are in record ``eco-c``.

Project checks
--------------

Every own check passed on the six configurations: the scan shift through
all eight chains (4,176, 4,182, 4,185, 4,185, 4,185 and 4,187 flip-flops;
the derivative's chains 523 long and chain 7 524 with its 30 spare
flip-flops on no chain, revision C's chains 5, 6 and 7 524 long and the
others 523, with its 28 unused spare flip-flops on no chain), the four-state
reset check on the RTL and the final netlist, the row period (2,308) and
latency (1,054, spread 0) of the testbench on the synthesized, placed and
final netlists (for the derivative on its placed and final netlists, for
revision C on its synthesized and final netlists), and the layout targets
of the base, both revisions and the grade.
The derivative's floorplan check passed every line on its routed layout, and
the bad copy with a clocked spare flip-flop failed the scan check as it
should. The equivalence proofs of both revisions, the grade and the
derivative's final netlist passed in strict mode with registers paired by
name. The hand-off checks passed for the six configurations, with the port
slack of the hand-off files within 5, 6, 5, 3, 10 and 10 ps of the layout at
the slow corner against a tolerance of 20 ps.

Not run: flat timing of the block inside a chip, chip-level DRC or LVS with
the abstracts, a metal density check, which the sign-off command notes it
leaves out, the project's own equivalence proof on revision C (the sign-off
command's ``equiv`` and ``rtl`` prove it), and the derivative's floorplan
check on revision C, whose used spares break its spare targets by design.
