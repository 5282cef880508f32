Release 1.4
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
83b2ec1, in a folder beside the locked limits so that the lock check ran,
rebuilt synthesis and the layouts of the base, revision A, revision B, the
133 MHz grade, the compact derivative, its revision C and the low-power
revision, wrote and checked the hand-off views of all seven, and passed the
project's own checks and equivalence proofs on each. The sign-off command
then ran on the seven configurations and its release run on each, from one
queue of three slots. The whole run took 119 minutes (19:20 to 21:20) and
ended with exit code 0: the builds and hand-off views 6 minutes, the own
checks and proofs 3 minutes, and the fourteen sign-off runs 110 minutes,
the first runs 19 to 36 minutes each and the release runs 11 to 15 minutes
each, as the sign-off logs time them. Only short scripts that read an
earlier equivalence trace ran beside it.

::

    sld_decoder: SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact: SIGNOFF PASS sld_decoder_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact_eco_c: SIGNOFF PASS sld_decoder_compact_eco_c: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_lp: SIGNOFF PASS sld_decoder_lp: 31 passed; not applicable: rebuilt, levels, record

The release runs, each of every check with the release bars, then gave::

    sld_decoder: SIGNOFF PASS sld_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 32 passed; not applicable: rebuilt, levels
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 32 passed; not applicable: rebuilt, levels
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact: SIGNOFF PASS sld_decoder_compact: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact_eco_c: SIGNOFF PASS sld_decoder_compact_eco_c: 32 passed; not applicable: rebuilt, levels
    sld_decoder_lp: SIGNOFF PASS sld_decoder_lp: 32 passed; not applicable: rebuilt, levels

The first runs wrote their figures to ``runs/signoff.csv``, which did not
change: every figure equals the one recorded for release 1.3 and for the
low-power revision's sign-off run at commit 6289817. The release runs'
record check compared every figure with those rows.

The released configurations stand
---------------------------------

The six configurations of release 1.3 keep their RTL, constraints,
engineering-change patches and testbench: ``git diff --stat cddba83 83b2ec1
-- rtl/ constraints/ eco/a eco/b eco/c tb/ design.json`` prints nothing.
Over ``flow/`` and ``signoff/`` it lists only new files of the low-power
revision (``flow/sld_decoder_lp/anchors.tcl``,
``signoff/sld_decoder_lp.limits.toml``, ``signoff/sld_decoder_lp.toml``),
so no layout script or sign-off configuration of the six changed. Over the
make files, scripts and ``tools/`` it lists the low-power revision's new
files (``mk/lp.mk``, ``scripts/power_breakdown.py``,
``scripts/signoff_runs.sh``, ``tools/lp_equivalence.mk`` and a log excerpt
of its proofs), the lines that name it beside the others (``Makefile``,
``mk/ci.mk``, ``mk/handoff.mk``, ``tools/tools.mk``, ``tools/README.rst``),
an option of the equivalence job writer in ``tools/`` that only its proofs
against revision B pass, and revision C's own floorplan check
and picture (``mk/eco_c.mk``, ``scripts/check_floorplan.tcl``,
``scripts/eco_image.py``), which read the layout and write nothing to it.

The rebuilt databases are those of release 1.3, byte for byte. The SHA-256
sums of the final DEF and netlist of the base (``278509d1``, ``1f267dcd``),
revision A (``74a3b37b``, ``6edcc71b``), revision B (``c1c4f259``,
``ab65442d``), the 133 MHz grade (``c2511ceb``, ``45da4fc1``), the compact
derivative (``d4e6b216``, ``c12b8b3d``) and revision C (``f579f4b2``,
``9e85ed5f``) equal those of release 1.3. The low-power revision's final
DEF (``eab680e1``) and netlist (``85a3c8fb``) equal those of ``make lp`` at
commit 6289817, the layout of its sign-off run (``runs/lp-power.rst``).

Figures
-------

``make release-figures`` on the first runs:

::

    figure                              sld_decoder          sld_decoder_eco_a          sld_decoder_eco_b            sld_decoder_133        sld_decoder_compact  sld_decoder_compact_eco_c             sld_decoder_lp
    verdict                                    PASS                       PASS                       PASS                       PASS                       PASS                       PASS                       PASS
    core clock period                       8.62 ns                    8.62 ns                    8.62 ns                    7.50 ns                    8.62 ns                    8.62 ns                    8.62 ns
    setup slack, slow                     +0.899 ns                  +0.899 ns                  +0.904 ns                  +0.424 ns                  +0.872 ns                  +0.880 ns                  +0.799 ns
    hold slack                            +0.089 ns                  +0.090 ns                  +0.088 ns                  +0.088 ns                  +0.086 ns                  +0.086 ns                  +0.098 ns
    port skew                              0.081 ns                   0.077 ns                   0.076 ns                   0.158 ns                   0.089 ns                   0.087 ns                   0.188 ns
    clock skew                             0.239 ns                   0.243 ns                   0.237 ns                   0.261 ns                   0.254 ns                   0.248 ns                   0.378 ns
    clock latency                          1.936 ns                   1.937 ns                   1.938 ns                   2.050 ns                   1.888 ns                   1.889 ns                   2.325 ns
    workload power                         33.37 mW                   33.39 mW                   33.41 mW                   39.35 mW                   33.73 mW                   33.75 mW                   25.58 mW
      clock                                 6.90 mW                    6.91 mW                    6.92 mW                    8.87 mW                    7.34 mW                    7.35 mW                    4.71 mW
      SRAMs                                 4.80 mW                    4.80 mW                    4.80 mW                    5.53 mW                    4.80 mW                    4.80 mW                    4.80 mW
      leakage                              0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.013 mW
    workload time                        209,714 ns                 209,714 ns                 209,714 ns                 182,466 ns                 209,714 ns                 209,714 ns                 209,714 ns
    workload energy                      6,997.4 nJ                 7,001.5 nJ                 7,005.9 nJ                 7,179.3 nJ                 7,073.6 nJ                 7,077.9 nJ                 5,364.1 nJ
    static drop                             0.034 %                    0.034 %                    0.034 %                    0.076 %                    0.042 %                    0.042 %                    0.025 %
      VDD, VSS                       0.031, 0.034 %             0.031, 0.034 %             0.031, 0.034 %             0.076, 0.037 %             0.042, 0.026 %             0.042, 0.026 %             0.021, 0.025 %
    placed cells                             32,481                     32,562                     32,658                     33,483                     33,238                     33,238                     32,296
    cell area                           532,535 um2                533,566 um2                534,533 um2                543,279 um2                541,580 um2                541,580 um2                537,235 um2
    die area                          5,882,766 um2              5,882,766 um2              5,882,766 um2              5,882,766 um2              4,168,149 um2              4,168,149 um2              5,882,766 um2
    utilization, routed                      46.9 %                     46.9 %                     46.9 %                     47.1 %                     66.8 %                     66.8 %                     47.0 %
    wire length                        2,354,914 um               2,361,509 um               2,373,800 um               2,427,803 um               2,298,368 um               2,300,181 um               2,442,178 um
    row period                                2,308                      2,308                      2,308                      2,308                      2,308                      2,308                      2,308
    latency                                   1,054                      1,054                      1,054                      1,054                      1,054                      1,054                      1,054
    latency spread                                0                          0                          0                          0                          0                          0                          0
    lines, branches                 100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %
    mutants, control                     90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 87 %, 90 %
    cells added, moved                            -                      81, 0                     105, 0                          -                          -                       0, 0                          -

The six released configurations' figures equal those of release 1.3
(``runs/release-1.3.rst``). The router and the DRC decks found no violation
in any configuration, LVS was clean on all seven, and the fault check caught
6 of 6 faults in revision A, 8 of 8 in revision B, 13 of 13 in revision C
and 8 of 8 in the low-power revision, the first time its faults were judged
in a whole run.

The low-power revision beside revision B
----------------------------------------

=============================== ==================== ====================
Figure                          Revision B           Low-power revision
=============================== ==================== ====================
workload power                  33.41 mW             25.58 mW (-23.4 %)
  clock                         6.92 mW              4.71 mW
  SRAMs                         4.80 mW              4.80 mW
  leakage                       0.012 mW             0.013 mW
workload energy                 7,005.9 nJ           5,364.1 nJ
setup slack, slow corner        +0.904 ns            +0.799 ns
hold slack                      +0.088 ns            +0.098 ns
port skew                       0.076 ns             0.188 ns
clock skew, clock latency       0.237 ns, 1.938 ns   0.378 ns, 2.325 ns
static drop, VDD and VSS        0.031 %, 0.034 %     0.021 %, 0.025 %
placed standard cells           32,658               32,296
standard-cell area              534,533 um2          537,235 um2
utilization after routing       46.9 %               47.0 %
wire length                     2,373,800 um         2,442,178 um
row period, latency, spread     2,308, 1,054, 0      2,308, 1,054, 0
mutants, control                90 %, 85 %           87 %, 90 %
=============================== ==================== ====================

The limit of ``power_mw`` is 30.0 mW. Clock skew and latency are the
sign-off command's figures over every register of ``core_clk``; the
revision's registers sit below its twelve gates, each a branch of its own,
so the clock reaches them later and over a wider spread (mean arrival at the
port reference registers 2.259 against 1.885 ns in the hand-off
constraints). The power by class and unit against revision B is in
``runs/lp-power.rst``, which used the same layout.

Project checks
--------------

Every own check passed on the seven configurations: the scan shift through
all eight chains (4,176, 4,182, 4,185, 4,185, 4,185, 4,187 and 4,185
flip-flops; the low-power revision's chains seven of 523 and one of 524),
the four-state reset check on the RTL and the final netlist, the row period
(2,308) and latency (1,054, spread 0) of the testbench on the synthesized,
placed and final netlists (for the derivative on its placed and final
netlists, for revision C on its synthesized and final netlists), the layout
targets of the base, both revisions, the grade and the low-power revision,
the derivative's floorplan check with its bad copies failing, and revision
C's floorplan check against ECO C's spare report with its six bad copies
failing. The equivalence proofs of
both revisions, the grade, the derivative's final netlist and the low-power
revision's final netlist against its own RTL passed in strict mode with
registers paired by name. The hand-off checks passed for the seven
configurations, with the port slack of the hand-off files within 5, 6, 5, 3,
10, 10 and 5 ps of the layout at the slow corner against a tolerance of
20 ps.

The low-power revision's floorplan and scan check is CI's and not part of
``make signoff``; ``make lp-check-floorplan lp-check-floorplan-bad`` on the
same build after the release run passed every line on its placed layout,
and its three bad copies (a turned macro, a moved pin, a stacked macro)
failed it.

Not run: flat timing of the block inside a chip, chip-level DRC or LVS with
the abstracts, a metal density check, which the sign-off command notes it
leaves out, the project's own equivalence proof on revision C (the sign-off
command's ``equiv`` and ``rtl`` prove it), the derivative's floorplan check
on revision C, whose used spares break its spare targets by design, and a
proof of the low-power revision's RTL against revision B's, which the
equivalence tool gives for its nine exact gates but not for its three stage
gates (verification document, section Low-power revision).
