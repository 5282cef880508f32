Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
cadbc29 rebuilt synthesis and the layouts of the base, revision A, revision
B and the 133 MHz grade, wrote and checked the hand-off views of all four,
and ran the sign-off command on the four configurations, three side by side.
The project's own checks on each and the equivalence proofs of the revisions
and the grade followed, and then ``signoff run --release`` on each
configuration. The whole run took 116 minutes and ended with exit code 0.

::

    sld_decoder: SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs, each of every check with the release bars, then gave::

    sld_decoder: SIGNOFF PASS sld_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 32 passed; not applicable: rebuilt, levels
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 32 passed; not applicable: rebuilt, levels
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 31 passed; not applicable: rebuilt, levels, faults

Their record check compared every figure with those just recorded in
``runs/signoff.csv``, now with rows for the grade, and passed. The fault
check ran in the ECO configurations in both runs.

A first attempt at commit ef1a713 ran the four configurations at once. Base
and revision B passed, but the kernel ran out of the machine's 48 GB while
the four DRC runs held about 2 GB a rule group each beside the sign-off
processes of 6 to 7 GB, and killed the runs of revision A and the grade and
later one of the release runs. ``make signoff`` now runs at most three
configurations side by side (commit cadbc29). With three, the machine still
went down to 5 GB free during DRC.

Release 1.0 stands
------------------

The 1.0 revisions keep their RTL and layout inputs. Against the release
commit of 1.0, ``git diff --stat 2b81fb3 cadbc29`` over ``rtl/``,
``design.json``, both 116 MHz constraint files, every stage script in
``flow/``, ``flow/sld_decoder/``, ``flow/handoff/``, the clock report, the
ECO cone script, both ECO RTL patches and ``tb/`` shows one change::

    tools/synth.tcl | 2 +-
    -read_sdc -read_dir /opt/signoff constraints/sld_decoder.sdc
    +read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

The make include passes the same file for the base and both revisions. The
other changes under ``signoff/`` and ``eco/`` are these:

=================================== ============================================================
File                                Change
=================================== ============================================================
``signoff/sld_decoder.common.toml`` the two ``[[mode]]`` tables moved out, so that the grade can
                                    include the common settings with constraints of its own
``signoff/sld_decoder.toml``,       the same two ``[[mode]]`` tables, naming the same files
``_eco_a.toml``, ``_eco_b.toml``
``signoff/sld_decoder_eco_a.toml``, six and eight ``[[fault]]`` entries of the ECO logic
``_eco_b.toml``
``eco/a/bench.patch``,              a stronger ``eco_a_pixel0`` run and more ``eco_b_set``
``eco/b/bench.patch``               checks, in the testbench only
``signoff/sld_decoder_133.*``       new: the grade's locked limits and its configuration
=================================== ============================================================

The rebuilt databases are those of release 1.0, byte for byte. The SHA-256
sums of the final DEF and netlist of the base (``278509d1``, ``1f267dcd``),
revision A (``74a3b37b``, ``6edcc71b``) and revision B (``c1c4f259``,
``ab65442d``) equal those of the 1.0 build, and the grade's final DEF
(``c2511ceb``) equals that of the layout of commit 5a473e5 (record
``g133-sram-branch``).

Figures
-------

``make release-figures`` on the first runs:

::

    figure                          base               a               b            g133
    verdict                         PASS            PASS            PASS            PASS
    core clock period            8.62 ns         8.62 ns         8.62 ns         7.50 ns
    setup slack, slow          +0.899 ns       +0.899 ns       +0.904 ns       +0.424 ns
    hold slack                 +0.089 ns       +0.090 ns       +0.088 ns       +0.088 ns
    port skew                   0.081 ns        0.077 ns        0.076 ns        0.158 ns
    clock skew                  0.239 ns        0.243 ns        0.237 ns        0.261 ns
    clock latency               1.936 ns        1.937 ns        1.938 ns        2.050 ns
    workload power              33.37 mW        33.39 mW        33.41 mW        39.35 mW
      clock                      6.90 mW         6.91 mW         6.92 mW         8.87 mW
      SRAMs                      4.80 mW         4.80 mW         4.80 mW         5.53 mW
      leakage                   0.012 mW        0.012 mW        0.012 mW        0.012 mW
    workload time             209,714 ns      209,714 ns      209,714 ns      182,466 ns
    workload energy           6,997.4 nJ      7,001.5 nJ      7,005.9 nJ      7,179.3 nJ
    static drop                  0.034 %         0.034 %         0.034 %         0.076 %
    placed cells                  32,481          32,562          32,658          33,483
    cell area                532,535 um2     533,566 um2     534,533 um2     543,279 um2
    die area               5,882,766 um2   5,882,766 um2   5,882,766 um2   5,882,766 um2
    row period                     2,308           2,308           2,308           2,308
    latency                        1,054           1,054           1,054           1,054
    latency spread                     0               0               0               0
    lines, branches      100.0 %, 99.7 % 100.0 %, 99.7 % 100.0 %, 99.7 % 100.0 %, 99.7 %
    mutants, control          90 %, 85 %      90 %, 85 %      90 %, 85 %      90 %, 85 %
    cells added, moved                 -           81, 0          105, 0               -

The 1.0 revisions' figures equal those of release 1.0. The grade meets
7.50 ns with +0.424 ns of setup slack, on the SRAM read into the hold
registers, and +0.088 ns of hold, in shift mode at the fast corner. Its
workload power is 39.35 mW against revision B's 33.41 mW at 116 MHz, 1.18
times for a clock 1.15 times faster. The same rows take 182,466 ns instead
of 209,714 ns, and the grade has 825 more cells (the SRAM branches and
repair at the shorter period), so its energy for the workload is 2.5 % above
revision B's. Its port registers lie within 0.158 ns of their clock's mean
arrival (revision B 0.076 ns, limit 0.5 ns). Its static drop is 0.076 %
against 0.034 %, both fed over every TopMetal1 pin shape. The router and the
DRC decks found no violation in any configuration, and the fault check
caught 6 of 6 faults in revision A and 8 of 8 in revision B.

Project checks
--------------

Every own check passed on the four configurations: the scan shift through
all eight chains (4,176, 4,182, 4,185 and 4,185 flip-flops, the grade's
chains 523 long and chain 7 524), the four-state reset check on the RTL and
the final netlist, the row period (2,308) and latency (1,054, spread 0) of
the testbench on the synthesized, placed and final netlists, the grade's at
7.50 ns, and the layout targets, with a starting utilization of 46.0 % and
46.2 % for the grade. The equivalence proofs of both revisions and of the
grade passed in strict mode with registers paired by name. The hand-off
checks passed for the four configurations, with the port slack of the
hand-off files within 5, 6, 5 and 3 ps of the layout at the slow corner
against a tolerance of 20 ps.

Not run: flat timing of the block inside a chip, chip-level DRC or LVS with
the abstract, and a metal density check, which the sign-off command notes it
leaves out. The release DRC runs leave out the kit's extra rules above
10,000 cells, as the sign-off command does, and the first runs passed with
them.
