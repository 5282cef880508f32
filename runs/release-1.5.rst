Release 1.5
===========

Release 1.5 is commit e813f59. It adds the derivative of the low-power
revision on six 1,024 x 64 SRAMs, and in every configuration it clears
the AXI4-Lite response valids at the first control edge that samples
``ctrl_rst_n`` low (commit 07cef79). ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit e813f59, in a folder beside the locked
limits so that the lock check ran, rebuilt synthesis and the layouts of
the base, revision A, revision B, the 133 MHz grade, the compact
derivative, its revision C, the low-power revision and the derivative,
wrote and checked the hand-off views of all eight, and passed the
project's own checks and equivalence proofs on each, with the
control-reset testbench on the six source sets and the eight final
netlists and both lock-step comparisons at 20,000,000 cycles. The sign-off
command then ran on the seven released configurations and their release
runs from one queue of three slots, each run with 5 of the 15 cores, and
on the derivative's first and release runs after the queue with no run
beside them. The whole run took 205 minutes (17:30 to 20:55): the
builds, hand-off views, own checks and proofs 25 minutes, the queue 121
minutes (17:55 to 19:56) and the derivative's two runs 59 minutes. Nothing
else ran beside it. It ended with exit code 0, and every one of the sixteen runs passed but the derivative's first, which ended SIGNOFF OPEN on its mutants check (below).

The first runs gave::

    sld_decoder: SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact: SIGNOFF PASS sld_decoder_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact_eco_c: SIGNOFF PASS sld_decoder_compact_eco_c: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_lp: SIGNOFF PASS sld_decoder_lp: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_sram1k: SIGNOFF OPEN sld_decoder_sram1k (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

The release runs, each of every check with the release bars, then gave::

    sld_decoder, release: SIGNOFF PASS sld_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sld_decoder_eco_a, release: SIGNOFF PASS sld_decoder_eco_a: 32 passed; not applicable: rebuilt, levels
    sld_decoder_eco_b, release: SIGNOFF PASS sld_decoder_eco_b: 32 passed; not applicable: rebuilt, levels
    sld_decoder_133, release: SIGNOFF PASS sld_decoder_133: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact, release: SIGNOFF PASS sld_decoder_compact: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact_eco_c, release: SIGNOFF PASS sld_decoder_compact_eco_c: 32 passed; not applicable: rebuilt, levels
    sld_decoder_lp, release: SIGNOFF PASS sld_decoder_lp: 32 passed; not applicable: rebuilt, levels
    sld_decoder_sram1k, release: SIGNOFF PASS sld_decoder_sram1k: 32 passed; not applicable: rebuilt, levels

Every configuration laid out again
----------------------------------

The valids change touches ``ctrl_regs``, which every configuration takes
from the base sources, so each was laid out again as one new run from its
sources, and ECO A, ECO B and ECO C ran again as scripts on the new
routed databases. The netlists changed throughout, since synthesis maps the
whole design anew (the base holds 32,411 placed cells against 32,481
before), and two of the ECO scripts had to follow:

* ECO B's new read select of ``s_axil_rdata[1]`` now takes ``ctrl_rst_n``,
  whose only load in revision A is an inverter left by repair. The patch's
  NAND and NOR sat on the port net, and the first try of this run, at
  commit 9dedf7e, failed revision B's electrical check (``port_buffers``,
  ``ctrl_rst_n``) and its frozen check, whose exceptions still named the
  nine old swept gates. Commit e813f59 gives the patch a buffer of its own
  on such a port and names the seven gates that the sweep now removes;
  revision B adds 111 cells (limit 200) and moves none.
* ECO C's spare script tapped gates of the derivative's netlist by cell
  type and pin, and synthesis now gives three of them another form
  (``k_valid`` as its complement, bit 1's clear strobe with the control
  reset in its data select, and read value bit 2 inside the read enable's
  AND-OR-invert). The script takes both forms, and its new flip-flops join
  the nearest clock leaf with room: the first leaf with room that also held
  a flip-flop of a shortest chain lay over 150 um from the status bit's
  spare, and the typical-corner clock slew reached 152.5 ps against 150.
  Revision C takes 14 spares (12 before) and routes 44 nets on Metal1 to
  Metal4, 41 whole and three branched, with no cell added, moved, removed
  or resized and Via4 and above unchanged.

That first try, at commit 9dedf7e (16:06 to 17:29), was stopped after its
first runs of the base, revision A, the grade, the compact derivative and
revision C had given SIGNOFF PASS and revision B's had failed as above.

Figures
-------

``make release-figures`` on the first runs:

::

    figure                              sld_decoder          sld_decoder_eco_a          sld_decoder_eco_b            sld_decoder_133        sld_decoder_compact  sld_decoder_compact_eco_c             sld_decoder_lp         sld_decoder_sram1k
    verdict                                    PASS                       PASS                       PASS                       PASS                       PASS                       PASS                       PASS                       OPEN
    core clock period                       8.62 ns                    8.62 ns                    8.62 ns                    7.50 ns                    8.62 ns                    8.62 ns                    8.62 ns                    8.62 ns
    setup slack, slow                     +0.599 ns                  +0.599 ns                  +0.599 ns                  +0.372 ns                  +0.791 ns                  +0.807 ns                  +0.855 ns                  +0.699 ns
    hold slack                            +0.061 ns                  +0.062 ns                  +0.061 ns                  +0.093 ns                  +0.026 ns                  +0.027 ns                  +0.091 ns                  +0.077 ns
    port skew                              0.099 ns                   0.099 ns                   0.099 ns                   0.070 ns                   0.170 ns                   0.171 ns                   0.159 ns                   0.069 ns
    clock skew                             0.227 ns                   0.227 ns                   0.231 ns                   0.139 ns                   0.288 ns                   0.288 ns                   0.261 ns                   0.269 ns
    clock latency                          1.943 ns                   1.943 ns                   1.948 ns                   1.995 ns                   1.954 ns                   1.954 ns                   2.069 ns                   2.264 ns
    workload power                         33.32 mW                   33.34 mW                   33.38 mW                   38.89 mW                   33.34 mW                   33.35 mW                   25.68 mW                   28.73 mW
      clock                                 7.09 mW                    7.09 mW                    7.10 mW                    8.51 mW                    6.92 mW                    6.92 mW                    4.72 mW                    5.07 mW
      SRAMs                                 4.81 mW                    4.81 mW                    4.81 mW                    5.52 mW                    4.80 mW                    4.80 mW                    4.80 mW                    7.09 mW
      leakage                              0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.013 mW                   0.013 mW
    workload time                        209,714 ns                 209,714 ns                 209,714 ns                 182,466 ns                 209,714 ns                 209,714 ns                 209,714 ns                 209,714 ns
    workload energy                      6,987.9 nJ                 6,991.4 nJ                 7,000.0 nJ                 7,096.6 nJ                 6,991.5 nJ                 6,994.7 nJ                 5,385.5 nJ                 6,024.9 nJ
    static drop                             0.047 %                    0.047 %                    0.047 %                    0.049 %                    0.038 %                    0.038 %                    0.027 %                    0.023 %
      VDD, VSS                       0.029, 0.047 %             0.029, 0.047 %             0.029, 0.047 %             0.049, 0.039 %             0.036, 0.038 %             0.036, 0.038 %             0.021, 0.027 %             0.022, 0.023 %
    placed cells                             32,411                     32,489                     32,593                     33,194                     32,891                     32,891                     32,120                     31,541
    cell area                           534,074 um2                535,083 um2                536,092 um2                538,410 um2                539,590 um2                539,590 um2                536,563 um2                561,736 um2
    die area                          5,882,766 um2              5,882,766 um2              5,882,766 um2              5,882,766 um2              4,168,149 um2              4,168,149 um2              5,882,766 um2              5,882,766 um2
    utilization, routed                      46.9 %                     46.9 %                     47.0 %                     47.0 %                     66.8 %                     66.8 %                     47.0 %                     43.6 %
    wire length                        2,325,630 um               2,330,522 um               2,346,743 um               2,375,100 um               2,317,475 um               2,320,254 um               2,463,333 um               2,250,167 um
    row period                                2,308                      2,308                      2,308                      2,308                      2,308                      2,308                      2,308                      2,308
    latency                                   1,054                      1,054                      1,054                      1,054                      1,054                      1,054                      1,054                      1,054
    latency spread                                0                          0                          0                          0                          0                          0                          0                          0
    lines, branches                 100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %
    mutants, control                     90 %, 90 %                 90 %, 90 %                 90 %, 90 %                 90 %, 90 %                 90 %, 90 %                 90 %, 90 %                 87 %, 90 %                 83 %, 90 %
    cells added, moved                            -                      78, 0                     111, 0                          -                          -                       0, 0                          -                          -

Every configuration met its clock, hold, port budgets, drop, coverage,
latency and row period. The router and the DRC decks found no violation,
LVS was clean on all eight, and the fault check caught 6 of 6 faults in
revision A, 8 of 8 in revision B, 13 of 13 in revision C, 8 of 8 in the
low-power revision and 8 of 8 in the derivative. ECO A adds 78 cells and
ECO B 111 (limit 200), neither moves one (limit 324 of the base's 32,411),
and revision C adds, removes, moves and resizes none. Against release 1.4's
layouts the base's setup slack fell from +0.899 to +0.599 ns and the
compact derivative's hold slack from +0.086 to +0.026 ns (a stack input
into its writer register at the fast corner); both still meet. The
``--record`` first runs wrote the new figures to ``runs/signoff.csv``.

The derivative's mutants check counted 25 of 30 against 26 in its first
run, alone on the machine: the reachability proof of mutant 28 (the same
redundant term of the select gate's enable that was mutant 29 before the
valids change) stopped undecided, its log ending at 8.89 s. The check was
open under the ``signoff/pending`` row, so that run ended SIGNOFF OPEN.
Its release run, alone as well, proved the same mutant in 9.45 s, counted
26 of 30 and gave SIGNOFF PASS with 32 checks passed, so every release run,
each of every check with the release bars and nothing open, passed on the
layouts that this one ``make signoff`` built. The proof's verdict thus
varies about its budget even with nothing else on the machine.

The SHA-256 sums of the final DEF and netlist of the released databases
of this run are: base ``978b6060``, ``f88465cb``; revision A ``08ea27ab``,
``b79e2057``; revision B ``63cbea42``, ``9388b411``; the 133 MHz grade
``9d93d136``, ``375393c0``; the compact derivative ``8c995ab1``,
``4b566654``; revision C ``2e4260bc``, ``b32e5159``; the low-power revision
``23f179a3``, ``032b988c``; and the derivative ``94409207``, ``a2b1ac7b``.
Revision B's equal those of ``make eco`` in the working checkout at commit
e813f59, and the others those of the first try at commit 9dedf7e.

Project checks
--------------

Every own check passed on the eight configurations: the scan shift through
all chains, the four-state reset simulation on the RTL and final netlist,
the testbench's row period and latency on every netlist, the layout
targets, the floorplan checks with their bad copies (revision C's chain
copy now reads its strobe flip-flop from the spare report), the clock
activity checks with their bad copies, the equivalence proofs (each
EQUIVALENT, strict, registers paired), the proofs of the derivative's ten
unchanged units, the derivative's floorplan and grid checks, both
lock-step comparisons at 20,000,000 cycles with seed 2, and the
control-reset testbench on the six source sets and the eight final
netlists, with its defective copy failing. Every hand-off check passed.

Release run at commit 6899d51
-----------------------------

The second release run, ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 6899d51, before the valids change, in a folder beside the locked limits so that
the lock check ran, rebuilt synthesis and the layouts of the base, revision
A, revision B, the 133 MHz grade, the compact derivative, its revision C,
the low-power revision and the derivative on 1,024 x 64 SRAMs, wrote and
checked the hand-off views of all eight, and passed the project's own
checks and equivalence proofs on each, with the proofs of the derivative's
ten unchanged units, its clock activity check and both lock-step
comparisons at 20,000,000 cycles. The sign-off command then ran on the
eight configurations and its release run on each, from one queue of three
slots, each run with 5 of the 15 cores (``-j 5``, commit 6899d51). The
whole run took 152 minutes (03:53 to 06:25): the builds, hand-off views,
own checks and proofs 25 minutes, and the sixteen sign-off runs 127
minutes (04:18 to 06:25). Nothing else ran beside it. It ended with exit
code 2, because the derivative's release run failed.

The first runs gave::

    sld_decoder: SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact: SIGNOFF PASS sld_decoder_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact_eco_c: SIGNOFF PASS sld_decoder_compact_eco_c: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_lp: SIGNOFF PASS sld_decoder_lp: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_sram1k: SIGNOFF PASS sld_decoder_sram1k: 31 passed; not applicable: rebuilt, levels, record

The release runs, each of every check with the release bars, then gave::

    sld_decoder, release: SIGNOFF PASS sld_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sld_decoder_eco_a, release: SIGNOFF PASS sld_decoder_eco_a: 32 passed; not applicable: rebuilt, levels
    sld_decoder_eco_b, release: SIGNOFF PASS sld_decoder_eco_b: 32 passed; not applicable: rebuilt, levels
    sld_decoder_133, release: SIGNOFF PASS sld_decoder_133: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact, release: SIGNOFF PASS sld_decoder_compact: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact_eco_c, release: SIGNOFF PASS sld_decoder_compact_eco_c: 32 passed; not applicable: rebuilt, levels
    sld_decoder_lp, release: SIGNOFF PASS sld_decoder_lp: 32 passed; not applicable: rebuilt, levels
    sld_decoder_sram1k, release: SIGNOFF FAIL sld_decoder_sram1k (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

The derivative's release run failed its mutants check alone: 25 of 30
caught against the bar of 26, because the check left mutant 29 undecided
(the select gate's enable without its three stage valid bits, a term that
every valid run of 1,024 pixels makes redundant). The check gives the
reachability proof of that mutant 12 s on the processor. The derivative's
first run, beside two other first runs, had proved it in 9.96 s (the time
that the proof's own log gives) and counted 26 of 30; the release run
asked at 06:20, beside the release runs of revision C and the low-power
revision, and its proof's log stops at 8.45 s without a verdict. The
``signoff/pending`` row of the check (reason 'tool:') does not cover a
release run, which must have nothing open.

The derivative's release run was then repeated alone on the same checkout
and layout, with nothing else on the machine, as ``signoff run
signoff/sld_decoder_sram1k.toml -j 5 --release --out
build/release/sld_decoder_sram1k`` (06:38 to 06:54), and gave::

    sld_decoder_sram1k, release, repeated: SIGNOFF PASS sld_decoder_sram1k: 32 passed; not applicable: rebuilt, levels

with mutant 29 proved equivalent in 8.69 s and 26 of 30 caught. So every
first run and every release run of the eight configurations gave SIGNOFF
PASS on the layouts that this one ``make signoff`` built, the derivative's
release run at its second try; ``make signoff`` itself did not end with
exit code 0. Since commit 8f8e606 it runs the derivative's first and
release runs after the queue with no run beside them (``SIGNOFF_ALONE``).
That order was run for the derivative alone on the same checkout and
layouts with the queue script of commit 15632ea, as
``SIGNOFF_ALONE=sld_decoder_sram1k scripts/signoff_runs.sh signoff 3 5
--record build/alone/first build/alone/release sld_decoder_sram1k``: the first run
07:37 to 08:12 and the release run 08:12 to 08:28, with nothing else on
the machine, gave::

    sld_decoder_sram1k: SIGNOFF PASS sld_decoder_sram1k: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_sram1k, release: SIGNOFF PASS sld_decoder_sram1k: 32 passed; not applicable: rebuilt, levels

with mutant 29 proved in 9.19 and 8.93 s. No whole ``make signoff`` has
been run with that order; it should take about 190 minutes, the 14 runs
of the seven released configurations in the queue and then the
derivative's two, 35 and 16 minutes alone. The first try of that script
run, before commit 15632ea, hung: with every configuration alone the
queue was empty and the queue's job ran once without a configuration;
that commit mends it.

Why the proof depends on the load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check gives each reachability proof a fixed time on the
processor (12 s for this design's model), and mutant 29's proof needs about
9 to 11 s of it (8.69 to 11.06 s where it finished). The proof's logs give,
for the same model:

================================================================ ===============================
Run                                                              mutant 29's proof
================================================================ ===============================
``--only mutants -j 4``, alone on the machine                    proved, 10.02 s
three ``--only mutants -j 5`` side by side                       proved, 11.06, 9.86 and 10.03 s
first run in this release run, beside two first runs             proved, 9.96 s
release run in this release run, beside two runs in DRC and LVS  undecided
the same release run repeated alone                              proved, 8.69 s
first and release run, alone, by the queue script                proved, 9.19 and 8.93 s
release run of commit e8e34b4, every run at its default          undecided in the first run,
``-j 15``, three side by side and other runs beside them         proved in the release run
================================================================ ===============================

The first two rows are ``signoff run signoff/sld_decoder_sram1k.toml
--only mutants`` on the layout of ``build/sram1k`` in the working checkout
before this release run, made to test whether the load decides the
verdict; the times are those of the proofs' logs
(``mutants/proofs/spread29.log``). With every run at its default, three
runs side by side kept up to 45 tool processes on 15 cores, which is why
each run now takes ``-j 5``; the failure in this run shows that 15 busy
cores can still leave the proof short.

The released configurations stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seven configurations of release 1.4 keep their RTL, constraints,
patches and testbench: ``git diff --stat 83b2ec1 6899d51 -- rtl/
constraints/ eco/a eco/b eco/c eco/lp tb/ design.json`` prints nothing.
Over ``flow/`` and ``signoff/`` it lists only the derivative's new files
(``flow/sld_decoder_sram1k/``, its limits and configuration) and the
``signoff/pending`` row. Over the make files, scripts and ``tools/`` it
lists the derivative's new files, the clock activity checks, the lines
that name the derivative beside the others, the option of
``scripts/eco_design.py`` that only the derivative passes, the synthesis
script's macro list, which keeps the released configurations' two macros
as its default, the floorplan check's and layout picture's new plan, which
read a layout and write nothing to it, and the cores that ``make signoff``
gives each sign-off run.

The rebuilt databases are those of release 1.4, byte for byte. The SHA-256
sums of the final DEF and netlist of the base (``278509d1``,
``1f267dcd``), revision A (``74a3b37b``, ``6edcc71b``), revision B
(``c1c4f259``, ``ab65442d``), the 133 MHz grade (``c2511ceb``,
``45da4fc1``), the compact derivative (``d4e6b216``, ``c12b8b3d``),
revision C (``f579f4b2``, ``9e85ed5f``) and the low-power revision
(``eab680e1``, ``85a3c8fb``) equal those of release 1.4. The
derivative's final DEF (``69965869``) and netlist (``23645c7b``) equal
those of ``make sram1k`` at commit 7116616, the layout of its sign-off
runs (``runs/sram1k-signoff.rst``), and those of the earlier release run
below.

Figures
~~~~~~~

``make release-figures`` on the first runs:

::

    figure                              sld_decoder          sld_decoder_eco_a          sld_decoder_eco_b            sld_decoder_133        sld_decoder_compact  sld_decoder_compact_eco_c             sld_decoder_lp         sld_decoder_sram1k
    verdict                                    PASS                       PASS                       PASS                       PASS                       PASS                       PASS                       PASS                       PASS
    core clock period                       8.62 ns                    8.62 ns                    8.62 ns                    7.50 ns                    8.62 ns                    8.62 ns                    8.62 ns                    8.62 ns
    setup slack, slow                     +0.899 ns                  +0.899 ns                  +0.904 ns                  +0.424 ns                  +0.872 ns                  +0.880 ns                  +0.799 ns                  +0.654 ns
    hold slack                            +0.089 ns                  +0.090 ns                  +0.088 ns                  +0.088 ns                  +0.086 ns                  +0.086 ns                  +0.098 ns                  +0.093 ns
    port skew                              0.081 ns                   0.077 ns                   0.076 ns                   0.158 ns                   0.089 ns                   0.087 ns                   0.188 ns                   0.080 ns
    clock skew                             0.239 ns                   0.243 ns                   0.237 ns                   0.261 ns                   0.254 ns                   0.248 ns                   0.378 ns                   0.265 ns
    clock latency                          1.936 ns                   1.937 ns                   1.938 ns                   2.050 ns                   1.888 ns                   1.889 ns                   2.325 ns                   2.588 ns
    workload power                         33.37 mW                   33.39 mW                   33.41 mW                   39.35 mW                   33.73 mW                   33.75 mW                   25.58 mW                   28.61 mW
      clock                                 6.90 mW                    6.91 mW                    6.92 mW                    8.87 mW                    7.34 mW                    7.35 mW                    4.71 mW                    4.91 mW
      SRAMs                                 4.80 mW                    4.80 mW                    4.80 mW                    5.53 mW                    4.80 mW                    4.80 mW                    4.80 mW                    7.09 mW
      leakage                              0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.012 mW                   0.013 mW                   0.013 mW
    workload time                        209,714 ns                 209,714 ns                 209,714 ns                 182,466 ns                 209,714 ns                 209,714 ns                 209,714 ns                 209,714 ns
    workload energy                      6,997.4 nJ                 7,001.5 nJ                 7,005.9 nJ                 7,179.3 nJ                 7,073.6 nJ                 7,077.9 nJ                 5,364.1 nJ                 6,000.0 nJ
    static drop                             0.034 %                    0.034 %                    0.034 %                    0.076 %                    0.042 %                    0.042 %                    0.025 %                    0.025 %
      VDD, VSS                       0.031, 0.034 %             0.031, 0.034 %             0.031, 0.034 %             0.076, 0.037 %             0.042, 0.026 %             0.042, 0.026 %             0.021, 0.025 %             0.025, 0.019 %
    placed cells                             32,481                     32,562                     32,658                     33,483                     33,238                     33,238                     32,296                     31,908
    cell area                           532,535 um2                533,566 um2                534,533 um2                543,279 um2                541,580 um2                541,580 um2                537,235 um2                565,195 um2
    die area                          5,882,766 um2              5,882,766 um2              5,882,766 um2              5,882,766 um2              4,168,149 um2              4,168,149 um2              5,882,766 um2              5,882,766 um2
    utilization, routed                      46.9 %                     46.9 %                     46.9 %                     47.1 %                     66.8 %                     66.8 %                     47.0 %                     43.6 %
    wire length                        2,354,914 um               2,361,509 um               2,373,800 um               2,427,803 um               2,298,368 um               2,300,181 um               2,442,178 um               2,251,787 um
    row period                                2,308                      2,308                      2,308                      2,308                      2,308                      2,308                      2,308                      2,308
    latency                                   1,054                      1,054                      1,054                      1,054                      1,054                      1,054                      1,054                      1,054
    latency spread                                0                          0                          0                          0                          0                          0                          0                          0
    lines, branches                 100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %            100.0 %, 99.7 %
    mutants, control                     90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 90 %, 85 %                 87 %, 90 %                 87 %, 90 %
    cells added, moved                            -                      81, 0                     105, 0                          -                          -                       0, 0                          -                          -

The seven released configurations' figures equal those of release 1.4,
and the derivative's those of the earlier release run below, but for its
mutants (26 of 30 here, 25 of 30 there). The router and the DRC decks
found no violation in any configuration, LVS was clean on all eight, and
the fault check caught 6 of 6 faults in revision A, 8 of 8 in revision B,
13 of 13 in revision C, 8 of 8 in the low-power revision and 8 of 8 in the
derivative. The ``--record`` first runs left ``runs/signoff.csv`` as it
was.

Project checks
~~~~~~~~~~~~~~

Every own check passed on the eight configurations: the scan shift through
all chains, the four-state reset simulation on the RTL and final netlist,
the testbench's row period and latency on every netlist, the layout
targets, the floorplan checks with their bad copies, the clock activity
checks of revision B, the low-power revision and the derivative (26 gates)
with their bad copies, the equivalence proofs, the proofs of the
derivative's ten unchanged units (each EQUIVALENT, strict, registers
paired), the derivative's floorplan and grid checks with six bad layouts
and bad grid settings, and both lock-step comparisons (derivative against
the low-power revision, low-power revision against revision B), each
LOCKSTEP PASS at 20,000,000 cycles with seed 2. Every hand-off check
passed (``port check: all passed`` for all eight).

Release run at commit e8e34b4
-----------------------------

The first ``make signoff SIGNOFF_FLAGS=--record``, on a clean checkout of
commit e8e34b4, in a folder beside the locked limits so that the lock check ran,
rebuilt synthesis and the layouts of the base, revision A, revision B, the
133 MHz grade, the compact derivative, its revision C, the low-power
revision and the derivative on 1,024 x 64 SRAMs, wrote and checked the
hand-off views of all eight, and passed the project's own checks and
equivalence proofs on each, with the proofs of the derivative's ten
unchanged units and both lock-step comparisons at 20,000,000 cycles. The
sign-off command then ran on the eight configurations and its release run
on each, from one queue of three slots. The whole run took 170 minutes
(00:26 to 03:16): the builds and hand-off views 13 minutes, the own checks
and proofs 18 minutes, and the sixteen sign-off runs 139 minutes. Other
sign-off runs of the derivative's mutants check and a CI run on a clean
clone ran beside it for part of the time. It ended with exit code 2,
because the derivative's first run failed.

::

    sld_decoder: SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact: SIGNOFF PASS sld_decoder_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact_eco_c: SIGNOFF PASS sld_decoder_compact_eco_c: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_lp: SIGNOFF PASS sld_decoder_lp: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_sram1k: SIGNOFF FAIL sld_decoder_sram1k (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, record

The release runs, each of every check with the release bars, then gave::

    sld_decoder, release: SIGNOFF PASS sld_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sld_decoder_eco_a, release: SIGNOFF PASS sld_decoder_eco_a: 32 passed; not applicable: rebuilt, levels
    sld_decoder_eco_b, release: SIGNOFF PASS sld_decoder_eco_b: 32 passed; not applicable: rebuilt, levels
    sld_decoder_133, release: SIGNOFF PASS sld_decoder_133: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact, release: SIGNOFF PASS sld_decoder_compact: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact_eco_c, release: SIGNOFF PASS sld_decoder_compact_eco_c: 32 passed; not applicable: rebuilt, levels
    sld_decoder_lp, release: SIGNOFF PASS sld_decoder_lp: 32 passed; not applicable: rebuilt, levels
    sld_decoder_sram1k, release: SIGNOFF PASS sld_decoder_sram1k: 32 passed; not applicable: rebuilt, levels

The derivative's first run failed its mutants check alone: 25 of 30
caught against 26, because the check left mutant 29 undecided, the select
gate's enable without its three stage valid bits, a term that every valid
run of 1,024 pixels makes redundant. The check's reachability step for that
mutant runs under a budget of 12 s, and in this run it did not finish. In
the derivative's release run, about an hour later, the same step proved it
equivalent, the check drew a replacement and counted 26 of 30, and the run
passed. The two whole runs of record ``sram1k-signoff`` also proved it.
``signoff/pending`` lists the check with a reason that starts 'tool:'
since commit 5567278; the release run's checkout, commit e8e34b4, had no
such row.

The first runs of the seven released configurations wrote their figures
to ``runs/signoff.csv``, which did not change, and their release runs'
record check compared every figure with those rows. The derivative's
failed first run wrote no figures, and its release run compared its
figures with the rows of its earlier run on the same layout.

Its figures are those above, but for the derivative's mutants, 25 of 30
in its failed first run. The derivative's clock activity check came after
commit e8e34b4 and did not run there.
