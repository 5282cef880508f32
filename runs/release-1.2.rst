Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
4e7524f rebuilt synthesis and the layouts of the base, revision A, revision
B, the 133 MHz grade and the compact derivative, wrote and checked the
hand-off views of all five, and ran the sign-off command on the five
configurations, three side by side. The project's own checks on each and the
equivalence proofs of the revisions, the grade and the derivative followed,
and then ``signoff run --release`` on each configuration. The whole run took
233 minutes (20:48 to 00:42) and ended with exit code 0. For its first 18
minutes a CI run on another clean clone ran beside it.

::

    sld_decoder: SIGNOFF PASS sld_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 31 passed; not applicable: rebuilt, levels, record
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 30 passed; not applicable: rebuilt, levels, faults, record
    sld_decoder_compact: SIGNOFF PASS sld_decoder_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs, each of every check with the release bars, then gave::

    sld_decoder: SIGNOFF PASS sld_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sld_decoder_eco_a: SIGNOFF PASS sld_decoder_eco_a: 32 passed; not applicable: rebuilt, levels
    sld_decoder_eco_b: SIGNOFF PASS sld_decoder_eco_b: 32 passed; not applicable: rebuilt, levels
    sld_decoder_133: SIGNOFF PASS sld_decoder_133: 31 passed; not applicable: rebuilt, levels, faults
    sld_decoder_compact: SIGNOFF PASS sld_decoder_compact: 31 passed; not applicable: rebuilt, levels, faults

Their record check compared every figure with those just recorded in
``runs/signoff.csv``, now with a row for the derivative, and passed.

A first attempt at commit d06e7e4 (the same layout inputs) was cut off by a
restart of the machine while the first three sign-off runs were in DRC. Its
flow and hand-off had finished, with the same database sums as below; none of
its verdicts was kept.

The released configurations stand
---------------------------------

The four configurations of releases 1.0 and 1.1 keep their RTL, constraints,
engineering-change patches and testbench. Against the release commit of 1.1,
``git diff --stat cadbc29 4e7524f -- rtl/ constraints/ eco/ tb/
design.json`` prints nothing. The layout inputs that changed are shared
scripts, which now take a settings folder per configuration and the clock
stage's common steps from one place:

=========================================== ==============================================================
File                                        Change
=========================================== ==============================================================
``flow/config.tcl``, stage scripts          each settings file is read through ``settings_file``, which
                                            takes a derivative's folder (``FLOW_SETTINGS``) first and
                                            ``flow/sld_decoder/`` otherwise, the folder that the released
                                            configurations read before
``flow/macro_field.tcl``                    new: the stack-store field and pin placement, moved out of
                                            ``flow/sld_decoder/floorplan.tcl``, so that the derivative
                                            places the same field in its own core
``flow/cts_gates.tcl``, ``cts_repair.tcl``  new: the clock-gate placement and the repair after the tree,
                                            taken by both ``flow/cts.tcl`` and the grade's
                                            ``flow/sld_decoder_133/cts.tcl`` (finding on release 1.1)
``flow/global_place.tcl``, ``pdn.tcl``      hooks that only the derivative's folder fills: its spare cells
                                            after the scan chains are stitched, and a check of its own
                                            grid
``flow/common.tcl``                         the timing setup check lets unclocked register pins stand only
                                            when every one is on a tie net (the spare flip-flops); the
                                            released layouts have none
``flow/sld_decoder/pdn.tcl``                the SRAM grid names the upright orientations that the released
                                            layouts use, so that turned SRAMs take a grid of their own
``flow/sld_decoder_compact/``               new: the derivative's outline, floorplan, grid, spares and
                                            settings
``mk/compact.mk``                           new: the derivative's make include
``mk/handoff.mk``, ``mk/ci.mk``             the derivative's hand-off views, CI stages and sign-off run
``scripts/``                                the derivative's floorplan and spare targets in the floorplan
                                            check, spare flip-flops in the scan check, the usage map and
                                            the layout picture, more release figures
``signoff/sld_decoder_compact.*``           new: the derivative's locked limits and its configuration
=========================================== ==============================================================

``git diff --stat cadbc29 4e7524f`` over ``flow/``, ``Makefile``, ``mk/``,
``tools/``, ``scripts/`` and ``signoff/`` gives 37 files, 2,108 lines in and
315 out, in the files above, in ``Makefile`` (the shared clock-stage files
as inputs of the clock stage, and the derivative's make include) and in
``tools/`` (the derivative's equivalence proofs and its rows in the table of
steps).

The rebuilt databases are those of the releases, byte for byte. The SHA-256
sums of the final DEF and netlist of the base (``278509d1``, ``1f267dcd``),
revision A (``74a3b37b``, ``6edcc71b``), revision B (``c1c4f259``,
``ab65442d``) and the 133 MHz grade (``c2511ceb``, ``45da4fc1``) equal those of
the release 1.1 build, so the shared clock-stage steps build the base's and
the grade's trees as their own copies did. The derivative's final DEF
(``d4e6b216``) and netlist (``c12b8b3d``) equal those of the layout of commit
a08c220 that the second development sign-off run judged (record
``compact-signoff``).

Figures
-------

``make release-figures`` on the first runs:

::

    figure                        sld_decoder    sld_decoder_eco_a    sld_decoder_eco_b      sld_decoder_133  sld_decoder_compact
    verdict                              PASS                 PASS                 PASS                 PASS                 PASS
    core clock period                 8.62 ns              8.62 ns              8.62 ns              7.50 ns              8.62 ns
    setup slack, slow               +0.899 ns            +0.899 ns            +0.904 ns            +0.424 ns            +0.872 ns
    hold slack                      +0.089 ns            +0.090 ns            +0.088 ns            +0.088 ns            +0.086 ns
    port skew                        0.081 ns             0.077 ns             0.076 ns             0.158 ns             0.089 ns
    clock skew                       0.239 ns             0.243 ns             0.237 ns             0.261 ns             0.254 ns
    clock latency                    1.936 ns             1.937 ns             1.938 ns             2.050 ns             1.888 ns
    workload power                   33.37 mW             33.39 mW             33.41 mW             39.35 mW             33.73 mW
      clock                           6.90 mW              6.91 mW              6.92 mW              8.87 mW              7.34 mW
      SRAMs                           4.80 mW              4.80 mW              4.80 mW              5.53 mW              4.80 mW
      leakage                        0.012 mW             0.012 mW             0.012 mW             0.012 mW             0.012 mW
    workload time                  209,714 ns           209,714 ns           209,714 ns           182,466 ns           209,714 ns
    workload energy                6,997.4 nJ           7,001.5 nJ           7,005.9 nJ           7,179.3 nJ           7,073.6 nJ
    static drop                       0.034 %              0.034 %              0.034 %              0.076 %              0.042 %
      VDD, VSS                 0.031, 0.034 %       0.031, 0.034 %       0.031, 0.034 %       0.076, 0.037 %       0.042, 0.026 %
    placed cells                       32,481               32,562               32,658               33,483               33,238
    cell area                     532,535 um2          533,566 um2          534,533 um2          543,279 um2          541,580 um2
    die area                    5,882,766 um2        5,882,766 um2        5,882,766 um2        5,882,766 um2        4,168,149 um2
    utilization, routed                46.9 %               46.9 %               46.9 %               47.1 %               66.8 %
    wire length                  2,354,914 um         2,361,509 um         2,373,800 um         2,427,803 um         2,298,368 um
    row period                          2,308                2,308                2,308                2,308                2,308
    latency                             1,054                1,054                1,054                1,054                1,054
    latency spread                          0                    0                    0                    0                    0
    lines, branches           100.0 %, 99.7 %      100.0 %, 99.7 %      100.0 %, 99.7 %      100.0 %, 99.7 %      100.0 %, 99.7 %
    mutants, control               90 %, 85 %           90 %, 85 %           90 %, 85 %           90 %, 85 %           90 %, 85 %
    cells added, moved                      -                81, 0               105, 0                    -                    -

The four released configurations' figures equal those of release 1.1
(``runs/release-1.1.rst``). The derivative's equal those of its second
development run (record ``compact-signoff``), whose layout it shares. The
router and the DRC decks found no violation in any configuration, LVS was
clean on all five, and the fault check caught 6 of 6 faults in revision A and
8 of 8 in revision B.

The compact derivative beside revision B
----------------------------------------

================================= ======================= =======================
Figure                            Compact                 Revision B
================================= ======================= =======================
die                               2,582.40 x 1,614.06 um  3,069.60 x 1,916.46 um
die area                          4,168,149 um2 (-29.1 %) 5,882,766 um2
starting utilization              65.3 %, 65.45 % with    46.0 %
                                  the spares
utilization after routing         66.8 %                  46.9 %
routing usage, tightest spot      83 %, middle band       88 %, east region at
                                  channel at (1,282, 835) (2,419, 907) um
                                  um
gcell edges over the reserve      2 edges by 2 tracks,    2 edges by 2 tracks,
                                  each with free tracks   each with free tracks
wire length                       2,298,368 um (-3.2 %)   2,373,800 um
workload power                    33.73 mW (+1.0 %)       33.41 mW
  of it in the clock tree         7.34 mW                 6.92 mW
static drop, VDD and VSS          0.042 %, 0.026 %        0.031 %, 0.034 %
port skew                         0.089 ns                0.076 ns
clock skew, clock latency         0.254 ns, 1.888 ns      0.237 ns, 1.938 ns
setup slack, slow                 +0.872 ns               +0.904 ns
hold slack                        +0.086 ns               +0.088 ns
placed cells                      33,238, of them 450     32,658
                                  spares and ties
cell area                         541,580 um2             534,533 um2
================================= ======================= =======================

Every figure but the routing usage is the sign-off command's, from the first
runs above. The routing usage is the global router's tightest spot and its
count of gcell edges over the adjusted capacity after the clock tree, from
the logs of the release build
(``build/compact/flow/7_groute.log``, and ``build/flow/7_groute.log`` for the
base database on which revision B's ECOs were routed). Revision B's wires
were changed only by the two ECOs, so its global route is that of the base.
The release build gives the base's tightest spot at 88 %, in the east region
beside the reference SRAMs; the 86 % in the middle channel that the
floorplan document and the issue quote was read on the layout of commit
97263c5. The derivative's middle band channel, 3 % narrower, is its tightest
spot at 83 %. That figure is the global router's, an area of several gcells
over all layers. The usage map of the same stage measures something else,
each 28.8 um tile by layer and direction, and its tightest tile is at 100 %:
the one free Metal2 track under the east reference SRAM's halo (record
``compact-first-placed``).

The derivative's worst setup path is an SRAM read, from
``store.g_half[1].g_macro[1]`` (``A_DOUT[59]``) into ``store.hold[179]``,
against revision B's ``store.capture[1]`` to ``store.hold[30]``; its worst
hold path is the stack input ``stack_data[23]`` into ``writer.in_data[23]``
in both modes at the fast corner. Its largest port skew is
``status.inconsistency``, 0.089 ns early against the mean of 1.888 ns. The
drop peaks at a clock buffer on VDD (0.502 mV) and at a repair buffer on
VSS (0.311 mV), both in the west strip, with the grid fed over every
TopMetal1 pin shape as in the other configurations.

Spare cells, from the floorplan check of the release build (``make
checks-compact``):

================================ ======== ======================================
Region                           Groups   Note
================================ ======== ======================================
west strip                       1        and two more across its east edge
band channels 0, 1 and 2         3 each
logic column                     6
correspondence channel           1
unwrapper area                   11       beside the consistency check
================================ ======== ======================================

The check counts whole groups inside each region. Two groups of the spare
grid's west column were legalized onto the line between the west strip and
the mouths of band channels 0 and 2, between 127 and 151 um east, so that
they count in neither; 28 of the 30 groups lie inside one region. 154 of the
330 spare cells lie within 100 um of the target cells, with whole groups
beside the crossing select (9), the status registers (5) and the
consistency check (8).

====================== ======= ================================================
Cell                   Count   Connection
====================== ======= ================================================
``sg13g2_inv_1``       60      inputs tied low, outputs open, dont_touch
``sg13g2_nand2_1``     30      inputs tied low, outputs open, dont_touch
``sg13g2_nor2_1``      30      inputs tied low, outputs open, dont_touch
``sg13g2_o21ai_1``     30      inputs tied low, outputs open, dont_touch
``sg13g2_a21oi_1``     30      inputs tied low, outputs open, dont_touch
``sg13g2_a22oi_1``     30      inputs tied low, outputs open, dont_touch
``sg13g2_nand3_1``     30      inputs tied low, outputs open, dont_touch
``sg13g2_or2_1``       30      inputs tied low, outputs open, dont_touch
``sg13g2_buf_2``       30      inputs tied low, outputs open, dont_touch
``sg13g2_sdfrbpq_1``   30      clock and inputs tied low, output open, not
                               dont_touch, on no clock net or scan chain
``sg13g2_tielo``       120     the spares' tie cells, 8 inputs at most each,
                               dont_touch
====================== ======= ================================================


Project checks
--------------

Every own check passed on the five configurations: the scan shift through
all eight chains (4,176, 4,182, 4,185, 4,185 and 4,185 flip-flops; the
derivative's chains 523 long and chain 7 524, with its 30 spare flip-flops
found on no chain), the four-state reset check on the RTL and the final
netlist, the row period (2,308) and latency (1,054, spread 0) of the
testbench on the synthesized, placed and final netlists (for the derivative,
which shares revision B's synthesized netlist, on its placed and final
netlists), and the layout targets, with a starting utilization of 46.0 %,
46.2 % for the grade and 65.45 % for the derivative with its spare cells.
The derivative's floorplan check passed every line on the routed layout:
die area 4,168,149 um2 against at most 4,190,000, aspect 1.600, the
reference SRAMs turned R90 and R270 with pins facing across 220.10 um, both
rails crossed by two or more straps over every SRAM, pins on their edges and
in revision B's order, and the spare cells as above, dont_touch on the 450
gates and ties and not on the flip-flops. The bad copy with a clocked spare
flip-flop failed the scan check as it should. The equivalence proofs of
both revisions, the grade and the derivative's final netlist (against
revision B's patched RTL, with the spare cells in) passed in strict mode with
registers paired by name. The hand-off checks passed for the five
configurations, with the port slack of the hand-off files within 5, 6, 5, 3
and 10 ps of the layout at the slow corner against a tolerance of 20 ps.

Not run: flat timing of the block inside a chip, chip-level DRC or LVS with
the abstracts, a metal density check, which the sign-off command notes it
leaves out, and a trial metal-only change on the derivative's spare cells.
The release DRC runs leave out the kit's extra rules above 10,000 cells, as
the sign-off command does, and the first runs passed with them.
