Verification
============

The block is verified by a self-checking top-level testbench against a
bit-exact reference model, both written from the specification and the
interface document, and by the sign-off command, which runs that testbench on
the RTL and on the synthesized and final netlists, measures coverage and
mutants, and proves the netlists equal to the RTL. A few checks of the
project's own cover what the sign-off command does not.

Reference model
---------------

``tb/sld_model_pkg.sv`` decodes a row from its reference row, its twelve
pattern rows, the row settings and the previous row's absolute phases and
valid bits, following the Decoding section of the specification. It also
holds the stack-level rules of the interface document: framing errors and
break tags, the copy of thresholds and D0 at decode start, the register map
with reset values and byte strobes, and the set-wins rule of ``STATUS``.

Testbench
---------

``tb/sld_decoder_tb.sv`` drives the stack link at ``core_clk`` and an
AXI4-Lite master on a model of the fabric's 58 MHz clock, with
``ctrl_clk_phase`` high in the core cycle that ends with a fabric rising edge.
Stacks are built from a scene: a reference phase rising across the row,
pattern rows ``A + B cos(phase + s 90 deg)`` with 64, 56 and 49 fringes, a
disparity profile, noise, and dark, saturated and occluded pixels. Every
output is checked in every cycle:

* every depth pixel and row marker against the model, and every depth output
  at zero while ``depth_valid`` is low,
* ``stack_ready`` low exactly during the core reset,
* the AXI4-Lite readies, responses and read data against a cycle-exact model
  of the slave, and every AXI4-Lite output changing only after a fabric
  rising edge,
* the latency of every row at exactly 1,054 cycles.

The window width is read from ``CONFIG``, since the testbench does not
override parameters.

==================== ===========================================================
Run                  Checks
==================== ===========================================================
``workload``         ten stacks back to back at full link rate with two frame
                     starts. Prints ``FIGURE row_cycles``, the activity for power.
``stalls``           random gaps in ``stack_valid``, held-back responses, reads
                     in mid-row
``framing``          beats without ``stack_first``, ``stack_first`` early and at
                     beat 2307, an error during the previous row's decode
``core_reset``       core reset at pixel 300 and in mid-stack, then a mid-frame
                     stack, a register written during the reset, one-cycle resets
                     swept over the edges after a last beat
``ctrl_reset``       control reset in mid-row with responses waiting, the next
                     row's reset values, accesses in the first cycle after
``registers``        every register, strobes, read and write together, write
                     address and data apart in either order, mid-row writes of
                     thresholds and D0
``window``           crossings at window index 0, 1, 2, W/2 and W - 1, several D0,
                     edge columns, no crossing, ambiguous, low modulation,
                     residual and row-above inconsistency
``status``           ``STATUS`` clear against a framing error swept over 16
                     offsets, counter wrap
``poweron_midframe`` first stack and a register read waiting through power-on
                     reset, first row in mid-frame
``precision``        thresholds and reference steps set so that the flags and
                     disparities depend on the exact phase and modulation of
                     every band
``random``           two seeds of mixed stacks, framing errors, resets and writes
==================== ===========================================================

Every run that completes a row prints ``FIGURE latency_cycles`` and
``FIGURE latency_spread_cycles``. The locked goals read them as
``bench_row_cycles``, ``bench_max_latency_cycles`` and
``bench_max_latency_spread_cycles``.

Own checks
----------

============================ ==================================================================
Target                       Check
============================ ==================================================================
``make scan-check``          traces the eight chains in the netlist and shifts a walking one
                             and random bits through each
``make reset-x``             four-state simulation from an unknown start: no control output
                             is unknown after both resets, on the RTL and a netlist
``make netlist-figures``     row period and latency of the testbench on each netlist, against
                             the locked goals
``make check-targets``       starting utilization, outline, pin sides, layers and placed
                             cells against 32,000
``make check-floorplan``     floorplan and scan targets of the placed design and the flow's
                             settings
``make clock-activity``      share of clock edges that each listed clock gate passes on the
                             workload run, against its limit (section Clock activity)
``make ctrl-reset``          directed AXI4-Lite transfers across a control reset, on the RTL
                             of every source set (``ctrl-reset-all``) and on every final
                             netlist (``ctrl-reset-netlists``), section Control reset
============================ ==================================================================

Each check was seen to fail on a broken input made by a script in
``tests/cases/`` (``make checks-bad``, ``make check-floorplan-bad``,
``make clock-activity-bad`` and ``make ctrl-reset-bad``).

Control reset
~~~~~~~~~~~~~

The testbench in ``tests/ctrl_reset`` drives the AXI4-Lite port alone, with
the stack link idle, and checks the readies and valids at every control
edge around a control reset. It runs seven cases: a write response or read
data waiting through a reset of one control cycle, with ``s_axil_bready``
and ``s_axil_rready`` raised with the reset or after its first edge, a
held write address and a held write data half through the reset, and both
responses waiting through a reset of two cycles. No response may be taken
after the first edge that samples ``ctrl_rst_n`` low, the readies must be
low after that edge and high after the one that ends the reset, and a write
and a read of ``MODULATION_THRESHOLD`` offered in the first control cycle
after the reset must be accepted there, answered with OKAY and read back
as the reset value 32. With the register of the valids cleared by the
registered reset alone (``tests/cases/ctrl_reset_bad.patch``), the cases
with the readies raised after the first edge fail on ``s_axil_bvalid`` and
``s_axil_rvalid``. The cases with the readies high at that edge pass on
such a copy too, because the waiting response is taken there. The
testbench does not reset the core, does not check ``s_axil_rdata`` while
``s_axil_rvalid`` is low, and uses one register with full strobes.

Results
-------

The figures below come from the release run, ``make signoff`` on a clean
checkout of commit 2b81fb3, for the base and both revisions.

============================== =============== =============== ===============
Check                          Base            Revision A      Revision B
============================== =============== =============== ===============
testbench, 12 runs             pass            pass            pass
RTL simulation, all runs       4.9 s           6.2 s           7.4 s
row period (``workload``)      2,308 cycles    2,308 cycles    2,308 cycles
latency, every row             1,054, spread 0 1,054, spread 0 1,054, spread 0
line coverage                  770 of 770      774 of 774      785 of 785
branch coverage                299 of 300      301 of 302      305 of 306
mutants, all modules (bar 26)  27 of 30        27 of 30        27 of 30
mutants, control (bar 14)      17 of 20        17 of 20        17 of 20
gate-level runs                pass            pass            pass
netlist figures                2,308, 1,054    2,308, 1,054    2,308, 1,054
                               and 0           and 0           and 0
============================== =============== =============== ===============

The netlist figures are the row period, latency and spread of ``make
checks`` on the base's synthesized, placed and final netlists and of ``make
checks-eco`` on each revision's synthesized and final netlists.

The uncovered branch is the saturation of the modulation at 4,095 in the
phase front. With 10-bit steps the modulation peaks at about 2,383, so no
input reaches it.

The same six mutants survive the default draw after the RTL change of the
freeze note (CI function stage on commit 8db9693). Each was taken again: it
was applied by hand to a copy of the RTL, and the copy was simulated beside
the real RTL on the same legal traffic with every output compared in every
cycle. The traffic had stacks back to back and with pauses at every beat
boundary of a pattern row, long pauses before beat 2307 and beat 0, early
and stray ``stack_first``, AXI4-Lite traffic, control resets and core resets
of 1 to 4 cycles at many points after a last beat. In 144 such runs (about 23
million cycles, 5,238 rows, 2,154 core resets) no output differed for any of
the six, while a visible mutant of the writer, used as a control, differed
after 11 cycles. That comparison was a one-off probe and is not kept as a
test. The survivors stay listed, each with the reason that no port can see
it:

* the reset value of band 2's valid bit in the stack store sends one stray
  valid down band 2 in the first cycle after reset. Every later stage takes
  its valid and row markers from band 0, and band 2's registers are written
  again long before the next row. Only the RTL's assertion that the bands
  stay in step sees it, and the mutants check runs without assertions. The
  four-state reset simulation stops on that assertion with the mutant, with
  every control output known.
* the writer's inverted ready term and the sequencer's ``half_free`` without
  its decoding term matter only when the writer needs a half that is full or
  still being decoded. Stacks complete at least 2,308 cycles apart, a decode
  starts a few cycles after its stack completes and ends 1,054 cycles later,
  so this never happens. The stall logic of the writer is a safeguard that no
  conforming source exercises. This rests on that timing argument and on the
  simulation above, not on a proof.
* the inverted term of band 2's clock-gate enable keeps the gate always open,
  which costs only power.
* the correspondence unit's tail counter then runs on after a row, and the
  stack store's read sequence keeps reading the half just decoded. The next
  decode start clears both, and the preload rewrites every window position
  and stream register before pixel 0.

Engineering change tests
------------------------

Each revision's testbench is the base testbench with the patch of its
engineering change applied (``eco/a`` for revision A, ``eco/a`` and then
``eco/b`` for revision B, and ``eco/c`` after both for revision C of the
compact derivative), and the reference model follows the rules of the
specification's section on engineering changes in the same patch. Every base
run passes on each revision. The sign-off command allows at most twelve runs,
so each directed run follows a base run in the same simulation (``+then=NAME``
after the base run's ``+test``) and also runs alone as ``+test=NAME``. Each
checks every pixel against the model and also asserts the disparity and flags
of 17 to 173 pixels built by hand for a window of 20 columns. In revision C
every read of ``STATUS`` checks bit 2 against the model beside bits 0 and 1,
and the ECO C runs use rows whose filler pixels have no crossing, so that
``AMBIGUOUS_COUNT`` is asserted exactly.

==================== ================ ===========================================
Run                  After            Checks
==================== ================ ===========================================
``eco_a_nearest``    ``window``       previous index nearer jH, nearer j1,
                                      exactly halfway (takes j1) and one either
                                      side of halfway, nine ambiguous pixels
                                      after a good one, three crossings, D0 of
                                      -10 and -2
``eco_a_pixel0``     ``core_reset``   pixel 0 after power-on, after a row whose
                                      pixel 1023 selected index 19 (D0 changed
                                      between rows) and after a core reset at
                                      pixel 600. The pixels in flight at that
                                      reset would each steer the next pixel 0
                                      (crossings at 0 and 10) to index 10
``eco_a_unusable``   ``framing``      previous pixel saturated, failing the
                                      residual check, without a crossing, or
                                      failing only the row-above check; design
                                      review finding 10 scaled to W = 20
                                      (crossing at 16, then j1 = 5 and jH = 14
                                      takes 5); recovery after a good pixel
``eco_a_edges``      ``precision``    D0 = -16 with crossings at column 0,
                                      window indices 0 and 19, pixel 1019
                                      selecting index 19, pixels 1020 to 1023
``eco_b_set``        ``registers``    the nine other flag patterns leave
                                      ``STATUS`` bit 1 clear; set by residual
                                      and row-above failures with and without a
                                      crossing; writes without strobe, to bit 0
                                      or of 0 do not clear it, nor do writes
                                      with bit 1 set to ``DISPARITY_OFFSET``,
                                      ``ROW_COUNT`` and an unlisted address;
                                      bits 0 and 1 apart
``eco_b_clear``      ``stalls``       clear swept against a pixel over 16 core
                                      edges (the event wins at offset 0), and a
                                      clear after 2,000 idle cycles
``eco_b_resets``     ``ctrl_reset``   bit kept through control resets, cleared
                                      by a core reset at pixel 400, an access in
                                      the first cycle after each reset
``eco_c_flag``       ``window``       ambiguous pixels steered to jH and to j1
                                      (halfway included), with three crossings,
                                      saturated or inconsistent, all sent with
                                      flag 3 low. Flag 3 high at pixel 0, after
                                      a pixel without a crossing, saturated,
                                      failing the residual check or only the
                                      row-above check, and at pixel 0 after a
                                      core reset that cut off usable pixels in
                                      flight. The filler pixels have no
                                      crossing, so ``AMBIGUOUS_COUNT`` must
                                      equal the pixels flagged by hand
``eco_c_set``        ``registers``    the eight patterns with flag 3 low,
                                      steered ambiguous pixels among them, leave
                                      ``STATUS`` bit 2 clear. Each of the four
                                      patterns with flag 3 high sets it, at
                                      pixel 0 and after a pixel without a
                                      crossing, saturated or failing the
                                      residual check. Writes without strobe 0,
                                      of 1 to bits 0 and 1, of 0 to it, and of
                                      bit 2 to ``DISPARITY_OFFSET``,
                                      ``ROW_COUNT``, ``AMBIGUOUS_COUNT`` and two
                                      unlisted addresses (one of them 0x820) do
                                      not clear it. Bits 0, 1 and 2 set and
                                      cleared apart and together
``eco_c_clear``      ``stalls``       clear swept against a flagged pixel over
                                      16 core edges, which must give 0 before
                                      offset 0 and 1 from it on, with the bit
                                      set in the core cycle after its pixel, and
                                      a clear after 2,000 idle cycles
``eco_c_resets``     ``ctrl_reset``   bit kept through a control reset in idle
                                      and set by a pixel sent during one in
                                      mid-row, cleared by a core reset at pixel
                                      400, a read of ``STATUS`` in the first
                                      cycle after each reset and a clear in the
                                      first control cycle
==================== ================ ===========================================

Each directed run was seen to fail on the wrong RTL: the ECO A runs on the
base RTL, and the ECO B runs on revision A's RTL. Ten deliberate faults of
the ECO A model (the modulation or consistency test left out, >= for >, the
index carried across rows, and others) were each caught by a built pixel.
Faults of both changes planted in the RTL are listed below.

The testbench runs on each revision's RTL and netlists in its sign-off
configuration (bench and gate-level simulation), and ``make checks-eco``
measures the row period and latency on each revision's synthesized and final
netlists, shifts through every chain with the new flip-flops and runs the
four-state reset check.

Faults of the engineering changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plausible design mistake of the three changes is a patch in
``tests/cases/faults/`` and a fault of its revision's sign-off configuration.
The sign-off command plants the patch in a copy of the project and its build
and requires a failing testbench run. A patch edits the revision's patched
copy of the RTL under ``build/eco/``, because that copy is what the
revision's design description names and the change exists only there. ECO A
faults go into revision A's copy, ECO B faults into revision B's and ECO C
faults into revision C's. Every
fault was also run by hand on the plain testbench, which passed on the clean
copies, and the table gives every run that failed. A simulation that holds a
base run and a directed run is named after the part in which it first failed.

=========================== ============================================ ========================================
Fault                       Mistake                                      Runs that fail
=========================== ============================================ ========================================
``eco_a_tie_high``          >= for >, so a previous index exactly        ``window``, ``eco_a_edges``
                            halfway takes jH
``eco_a_index_lowest``      k takes j1 instead of the selected j         ``eco_a_unusable``, ``eco_a_pixel0``,
                                                                         ``window``, ``eco_a_edges``
``eco_a_sum_lowest``        2k is compared with 2 j1 instead of j1 + jH  ``eco_a_unusable``, ``eco_a_pixel0``,
                                                                         ``window``, ``status``, ``eco_a_edges``
``eco_a_unusable_updates``  a pixel with a crossing steers the next one  ``eco_a_unusable``, ``window``
                            whatever its modulation and consistency
``eco_a_unusable_kept``     an unusable pixel keeps the index and valid  ``eco_a_unusable``, ``eco_a_pixel0``,
                            bit of the last usable one                   ``window``, ``status``, ``eco_a_edges``
``eco_a_pixel0``            the row start is left out of the select      ``eco_a_pixel0``
``eco_b_unqualified_set``   set by any inconsistent pixel, the           ``eco_b_resets``, ``eco_b_set``
                            modulation flag left out
``eco_b_consistent_set``    set by a modulated consistent pixel          ``eco_b_clear``, ``eco_a_pixel0``,
                                                                         ``eco_b_resets``, ``eco_b_set``,
                                                                         ``eco_a_nearest``, ``eco_a_edges``
``eco_b_clear_wins``        the clear is tested ahead of the event       ``eco_b_clear``
``eco_b_not_sticky``        the bit falls in every cycle without an      ``workload``, ``stalls``, ``framing``,
                            event                                        ``ctrl_reset``, ``registers``,
                                                                         ``status``, ``poweron_midframe``,
                                                                         ``random`` (both seeds)
``eco_b_clear_bit0``        cleared by a write of 1 to bit 0             ``eco_b_clear``, ``framing``,
                                                                         ``eco_b_resets``, ``eco_b_set``
``eco_b_clear_strobe``      the clear takes byte strobe 1                ``eco_b_set``
``eco_b_clear_any_address`` a write of bit 1 to any address clears it    ``eco_b_set``
``eco_b_no_reset``          the core reset leaves the bit                ``core_reset``, ``ctrl_reset``,
                                                                         ``eco_b_set``, ``eco_a_nearest``,
                                                                         ``eco_a_edges``
``eco_c_unqualified_flag``  flag 3 not qualified by ``k_valid``          ``stalls``
``eco_c_flag_inverted``     flag 3 qualified by ``k_valid`` high         ``stalls``
``eco_c_flag_pixel0``       ``k_valid`` taken without the row start      ``core_reset``, ``eco_c_flag``
``eco_c_set_wrong_flag``    bit 2 set by flag 1                          ``workload``
``eco_c_clear_wins``        the clear is tested ahead of the event       ``stalls``
``eco_c_clear_both_cycles`` the clear taken in both strobe cycles        ``stalls``
``eco_c_not_sticky``        the bit falls without an event               ``stalls``
``eco_c_clear_bit1``        cleared by a write of 1 to bit 1             ``stalls``
``eco_c_clear_strobe``      the clear ignores ``s_axil_wstrb[0]``        ``registers``
``eco_c_clear_any_address`` a write of bit 2 to any address clears it    ``registers``
``eco_c_no_reset``          the core reset leaves the bit                ``ctrl_reset``
``eco_c_ctrl_reset``        the control reset clears the bit             ``ctrl_reset``
``eco_c_not_read``          bit 2 left out of the read select            ``stalls``
=========================== ============================================ ========================================

For ECO C the table gives the run in which the sign-off command's fault
check saw each fault fail first. ``eco_c_flag_pixel0`` first passed every
run, because after a complete row the value that reaches pixel 0 is never
usable, and ``eco_c_flag`` now also decodes pixel 0 after a core reset at
pixel 600 with usable pixels in flight.

Two faults first passed every run. With the address term left out of the
clear, no run wrote bit 1 at another address while the bit was set, so
``eco_b_set`` now writes ``DISPARITY_OFFSET``, ``ROW_COUNT`` and an unlisted
address with bit 1 set. Without the row start in the select, pixel 0 follows
the value that reaches the window just ahead of it. A probe of the rows of
``eco_a_pixel0`` showed that value flagged inconsistent after power-on and
after every complete row, so it never steered. After a core reset it is one
of the pixels that were in flight, which the old run left as filler, and
``eco_a_pixel0`` now puts those pixels at a crossing that steers a following
pixel 0 to its highest crossing.

With the two changed runs, coverage and mutants of both revisions were run
again and gave the figures of the release run: lines 774 of 774 and 785 of
785, branches 301 of 302 and 305 of 306, mutants 27 of 30 and 17 of 20 in
each revision. All runs together took 6.2 s in revision A and 8.1 s in
revision B. The changed runs passed on both revisions' synthesized and final
netlists in the gate-level simulation of the release run of release 1.1
(run record ``runs/release-1.1.rst``), and the fault check caught all six
and all eight faults there.

133 MHz grade
-------------

The grade's sign-off configuration runs revision B's patched testbench on the
grade's sources, with ``+period_ns=7.50`` from its design description, on its
RTL and on its synthesized and final netlists, and measures coverage and
mutants there. ``make checks-grade`` runs the project's own checks on the
grade: the scan shift through its eight chains, the four-state reset check
on its sources and final netlist, and the row period and latency of the
testbench at 7.50 ns on its synthesized, placed and final netlists. The
grade has no RTL change of its own, so no directed run or fault is added
for it.

Compact derivative
------------------

The derivative's sign-off configuration runs revision B's patched testbench
on revision B's sources, on revision B's synthesized netlist and on the
derivative's final netlist, and measures coverage and mutants there. ``make
checks-compact`` runs the project's own checks on its layout: the scan shift
through its eight chains, the four-state reset check on revision B's sources
and the derivative's final netlist, the row period and latency of the
testbench on its placed and final netlists, and the floorplan check of the
routed layout with ``FLOORPLAN_PLAN=compact``.

That check holds the derivative to its own targets: at least 65 % starting
utilization with the spare cells counted, the die-area limit and the aspect,
the turned reference SRAMs facing each other across their channel, the
keep-outs, the pin edges and order, the layers, and the spares. For the
spares it checks their count against 1 % of the placed cells, whole groups
of the group's cell types, every input on a tie net of the spares, every
output open, each spare flip-flop on no clock net and no chain, a group in
each logic region, a third of the cells within 100 um of the crossing
select, the status registers and the consistency check, and dont_touch on
the gates and ties but not on the flip-flops, read from the database. The
scan check leaves a spare flip-flop out of the chains only when its
structure shows it to be one.

============================== ==============================================================
Bad input                      Item that fails
============================== ==============================================================
spare input on a signal net    spare inputs off a tie net
spare flip-flop on the clock   spare flip-flops clocked otherwise, and both scan lines
reference SRAM upright         reference SRAMs turned, with the lines an upright macro breaks
column gaps unblocked          column gaps under a hard blockage
spares moved off the targets   a third of the spares within 100 um of the targets
die and core 10 % larger       starting utilization
a spare gate without           dont_touch on the spare gates and ties
dont_touch
no database given              the same item
unknown plan name              the plan line, and nothing else is run
spare flip-flop on the clock,  ``make scan-check``: one scan flip-flop in no chain
in the placed netlist
turned SRAM left out of its    the grid stage stops on that SRAM's missing vias
grid
============================== ==============================================================

``make compact-check-floorplan-bad``, ``make compact-checks-bad`` and ``make
compact-grid-bad`` make these copies and expect each failure, and CI runs
all three. The derivative has no RTL change of its own, so no directed run
or fault is added for it.

Revision C
----------

``make checks-eco-c`` runs the scan shift through the eight chains of
revision C's final netlist, the four-state reset check on its sources and
final netlist, the row period and latency of the testbench on its
synthesized and final netlists, and the floorplan check of its routed
layout (``make eco-c-check-routed``).

The floorplan check runs with ``FLOORPLAN_PLAN=compact`` and takes ECO C's
spare report (``build/eco/c/eco.spares.rpt``) in ``SPARE_REPORT``. It holds
revision C to every target of the derivative that a metal-only change
keeps: the starting utilization of the derivative's floorplan, the outline,
the macro orientations and keep-outs, the pin edges, layers and order, the
signal and supply layers, every scan flip-flop on a chain, the chains within
one flip-flop of each other and every scan enable fed from ``scan_en``. The
derivative's spare targets (count, whole groups, spread and nearness) give
way to the count of spares left against the report. The spares that the
report names must each be of the type it gives, with no input left on a
spare tie net and an output in use. Every other spare must keep the spare
structure, and the spares left must be exactly the spares of the layout less
those that the report names. Each new flip-flop must be on the chain that
the report names, and dont_touch must be on the gates and ties left but not
on the spares taken or the spare flip-flops. A report that is missing, or
that has a line the check does not read, stops the check with a failure.

In ``make eco-c-check-routed`` at commit 5d1e6b4, on the layout that ``make
eco-c`` built there, all 40 lines passed. The lines for the spares and the
chains read::

    ok   spare report eco.spares.rpt read whole: 12 spares taken, 2 new flip-flops
    ok   8 chains from scan_in to scan_out, lengths 523 523 523 523 523 524 524 524
    ok   chains balanced within one flip-flop
    ok   0 of 4187 scan flip-flops outside a chain, 28 verified spare flip-flops left out
    ok   318 spare cells left, 330 less the 12 that the spare report takes, 318 of them with the spare structure, with 120 tie cells, 0 other cells of their structure
    ok   new flip-flops on the chains that the report names: spare_status_55 chain 6, spare_status_77 chain 5

=================================== ==========================================================
Bad input                           Item that fails
=================================== ==========================================================
strobe flip-flop moved from chain 6 new flip-flops on the chains that the report names, and
to the head of chain 7              chains balanced within one flip-flop (523 against 525)
report without ``spare_status_85``  spares left against the report (319 against 318 intact),
                                    spare inputs off a tie net, outputs connected, dont_touch
report naming ``spare_status_84``,  spares left against the report (317 against 318 intact),
a spare left                        spares taken in use, dont_touch
report line without its distance    the report line, and nothing else is run
no report at the path given         the same line
report given for the base plan      the same line
=================================== ==========================================================

``make eco-c-check-floorplan-bad`` (``tests/cases/floorplan_bad_eco_c.sh``)
makes these copies of the routed DEF and of the report and expects each
failure, and ``make checks-eco-c`` runs it after the check. Revision C's
layout is not built in CI, so neither runs there.

Low-power revision
------------------

The low-power revision's sign-off configuration runs revision B's patched
testbench on the revision's sources and netlists, and proves its synthesized
and final netlists equal to its own sources. The revision changes nothing at
the ports, so no directed run is added for it. Its twelve clock gates are
checked against revision B in two more ways: a proof of its synthesized
netlist against revision B's sources, and faults of the gates planted in its
RTL.

Equivalence with revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every part compares the revision's synthesized netlist against a golden made
from revision B's sources, with ``scan_en`` held low and each library clock
gate read as the enable of its flip-flops. An exact gate keeps each of its
registers at revision B's value, so those registers pair with revision B's.
A stage gate leaves the last pixel's values in its registers, which then
pair with nothing. The exact part therefore takes a golden with the three
stage gates added (``tests/cases/equivalence``), and each stage gate is
tried with the other two in the golden and registers free. The netlist is
the one that ``make lp-synth`` wrote from the sources of commit 6289817. The
runs used the recipes of commit 6aecb05, to which commit 34985ae only added
the names in the table. Each part ran with four threads and a wall budget of
1,200 s (``LP_EQUIVALENCE_BUDGET``) unless the table gives another. Only
exit code 0 is a pass, so ``make equivalence-lp-rtl``, which runs the exact
part, the whole revision and each stage gate in mode ``reset``, fails while
any stage gate is unproved.

Each part is ``make TARGET LP_STAGE_MODE=MODE``. In mode ``paired`` the
registers are paired by name. In ``reset`` they are free, and both designs
start from both resets held for four core edges. ``reset_chosen`` also lets
a register that no reset sets start from a value chosen after the reset, and
``settled`` starts from any state with the first 16 ticks unseen.

============== =============================== ================== ========================================
Part           Target                          Mode               Verdict
============== =============================== ================== ========================================
exact gates    ``equivalence-lp-exact``        paired             proved (exit 0), 5 s
whole revision ``equivalence-lp-whole``        ``paired``         no answer (exit 2), 525 points differ,
                                                                  20 s
whole revision ``equivalence-lp-whole``        ``reset``          a difference (exit 1) at ``A_ADDR[3]``
                                                                  of the row buffer, 793 s
pixel select   ``equivalence-lp-stage-select`` ``reset``          no answer (exit 2), budget used up at
                                                                  1,113 s
pixel select   ``equivalence-lp-stage-select`` ``reset_chosen``   no answer (exit 2), budget used up at
                                                                  1,053 s
depth output   ``equivalence-lp-stage-depth``  ``reset``          no answer (exit 2), budget used up at
                                                                  1,108 s
depth output   ``equivalence-lp-stage-depth``  ``reset``, 3,600 s no answer (exit 2), budget used up at
                                                                  2,313 s
depth output   ``equivalence-lp-stage-depth``  ``reset_chosen``   no answer (exit 2), budget used up at
                                                                  1,118 s
depth output   ``equivalence-lp-stage-depth``  ``settled``        no answer (exit 2), no relation found,
                                                                  344 s
unwrapper      ``equivalence-lp-stage-unwrap`` ``reset``          a difference (exit 1) at ``A_ADDR[2]``
                                                                  of the row buffer, 828 s
============== =============================== ================== ========================================

The exact part proves the nine exact gates: both hold gates, the three write
buses, the reference slice and write stage, the sequencer settings and the
status counters. Every register behind them has revision B's value in every
cycle. The report's verdict lines are kept with the log excerpts in
``tools/``.

The 525 points that differ in the paired run of the whole revision are all
registers behind the stage gates: 193 in the pixel select (``band_steps``,
``even_pixel``, ``odd_index`` and the first and last bits), 282 in the
unwrapper and 50 in the depth output. No valid bit and no register of
another unit is among them. The same counts are listed by each stage gate's
own part.

The stage gates are not proved. For the pixel select and the depth output
the tool found no relation between the two designs' registers, from the
reset, with unset registers chosen after the reset, with a longer budget or
after unseen ticks. The unwrapper cannot be proved in any mode that the tool
has, and the whole revision fails on it in mode ``reset``, because the tool
compares the row buffer SRAM at its pins alone. The SRAM's address comes
from ``buffer_address``, which is behind the gate. That register holds while
the gate is closed, whereas revision B's loads at every edge, so the address
pins differ. The gate closes only while ``buffer_enable``, the SRAM's
enable, is low, so by the RTL the pins differ only in cycles in which the
SRAM ignores them. That reading is not confirmed. The unwrapper's part was
run once more with a trace of the difference (12,675 frames after the
reset, at ``A_ADDR[2]``), but the signals that the trace names do not agree
with the tool's own comparison: it shows ``depth_valid`` differing in every
frame, a port at which the tool reports no difference, so the trace could
not be read by signal name. The difference stays undiagnosed and is listed
as open. The stage gates therefore rest on the locked testbench, which checks every port
in every cycle against the reference model on the revision's RTL and
netlists in sign-off, on the faults below, and on the lock-step comparison
with revision B's RTL (section Lock-step comparison by simulation), which
stands in for the missing proof within the limits that that section lists.

As a one-off probe, the exact part was also run on a netlist synthesized
from the revision's sources with ``lp_bus_wrong_band`` applied. It gave no
answer (exit 2) and named the clock gates of the write buses among its
suspects. The probe is not kept as a target.

Faults of the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each plausible mistake in the enable of a new gate is a patch in
``tests/cases/faults/`` that edits the revision's patched copy under
``build/lp/``, and a fault of the revision's sign-off configuration. In
``signoff run signoff/sld_decoder_lp.toml --only faults`` at commit 400b808
the testbench caught all eight (8 of 8 items, 112 s), and again in the
revision's first sign-off run of release 1.4's release run (8 of 8 items,
105 s). The table gives the run in which each first failed, and the first
mismatch.

=========================== ==================================== ===== ================== ===================================
Fault                       Mistake                              Kind  Run                First mismatch
=========================== ==================================== ===== ================== ===================================
``lp_hold_one_half``        each hold gate opens on half 0's     exact ``workload``       flags of row 1, pixel 0
                            capture bit alone
``lp_bus_wrong_band``       the gate of band b's write bus       exact ``workload``       flags of row 0, pixel 0
                            decodes band b + 1
``lp_ref_write_early``      the reference write stage is gated   exact ``workload``       disparity of row 0, pixel 1021
                            by the slice's load enable
``lp_settings_no_start``    the settings gate without the        exact ``workload``       flags and frame bit of row 0,
                            decode start                                                  pixel 0
``lp_counter_no_reset``     the counter gate without the core    exact ``stalls``         ``ROW_COUNT`` 9 after a core reset,
                            reset                                                         with 4 rows sent since
``lp_select_no_band_valid`` the pixel select gate without the    stage ``workload``       a depth pixel with no complete
                            band valid bits                                               stack behind it
``lp_unwrap_no_in_valid``   the unwrapper gate without           stage ``workload``       ``stack_ready`` stays low, so the
                            ``in_valid``                                                  link stops
``lp_depth_no_valid``       the depth gate without               stage ``workload``       a depth pixel with no complete
                            ``depth_valid``                                               stack behind it
=========================== ==================================== ===== ================== ===================================

The following mistakes change nothing that a port can show, so none is
planted:

- A hold gate without ``~keep``, or without its two capture bits. Both are
  loaded at the same edge from the same read enables and row parity, and the
  core reset sets ``keep`` and clears ``capture``, so ``~keep[p]`` equals
  ``capture[p][0] | capture[p][1]`` in every cycle after a reset.
- The unwrapper gate without ``buffer_enable``. That bit is high only in the
  cycle after a read request, which needs ``in_valid``, or a write request,
  which needs ``absolute_valid``, so ``slice_valid`` or ``checked_valid`` is
  high with it.

A test enable tied low is not a fault of the testbench, which holds
``scan_en`` low in every run. Only the scan shift of ``make checks-lp`` would
see it, and that runs on the final netlist of a layout, so it was not added.

Clock activity
~~~~~~~~~~~~~~

A gate that opens more often than its enable asks costs power and changes
nothing at a port, so neither the testbench nor the equivalence proof of the
revision's netlists against its own sources sees it. Two mutants of that
kind survive the sign-off command's default draw on the revision's RTL: the
writer's gate enable held at 1, and band 2's front gate enable with the
band's output valid bit inverted, which also survives in revision B's draw.

``make lp-clock-activity`` runs the locked testbench's workload run on the
revision's RTL with a monitor beside it (``scripts/clock_activity.py``,
which writes the monitor from a list of gates and reads its counts). The
monitor counts, for each of the revision's 18 gates, the rising edges at its
clock input and at its gated output over the whole run, and the check fails
where a gate passes a larger share of its input edges than its limit in
``tests/cases/clock_activity/lp.txt``, and where a gate is missing from the
run's log or passed no edge. Each limit is the share that the RTL of release
1.4 passes, rounded up to the next half point, so the check holds the
gates to the duties under which the sign-off power figure was measured.
``make eco-b-clock-activity`` does the same for revision B's six gates
(``tests/cases/clock_activity/revision_b.txt``). ``make checks-lp`` and
``make checks-eco`` run them, and CI runs them in the low-power and
revisions' lanes.

``tests/cases/clock_activity_bad.sh`` writes the two surviving mutants as
copies of each revision's sources, and ``make lp-clock-activity-bad`` (and
``clock-activity-bad`` within ``make eco-b-clock-activity``) must see the
check fail on each. On the copies the testbench passes, and the check fails
on the writer's gate (100 % against 95 %) and on band 2's front gate (100 %
against 42.5 %). The sign-off command's mutants check runs the testbench
alone, so its counts do not change: the two mutants are caught by this
check and not by the testbench.

=============== ================ ============= ======= =======
Gate            Instance         Edges passed  Share   Limit
=============== ================ ============= ======= =======
control clock   ctrl             12,164        50.00 % 50.0 %
writer          writer           23,101        94.95 % 95.0 %
front, each     front_0 to 2     10,338        42.49 % 42.5 %
correspondence  correspondence   10,754        44.20 % 44.5 %
write bus, each bus_0 to 2       6,842         29.62 % 30.0 %
reference       ref_slice,       2,562         11.09 % 11.5 %
                ref_write
settings        settings         10,282        42.26 % 42.5 %
counters        counters         887           3.65 %  4.0 %
hold, each      hold_0, hold_1   1,712         7.04 %  7.5 %
pixel select    select           10,278        42.25 % 42.5 %
unwrapper       unwrap           10,308        42.37 % 42.5 %
depth output    depth            10,278        42.25 % 42.5 %
=============== ================ ============= ======= =======

The shares are of 24,329 core edges, and for the write buses and the
reference stages of the writer's 23,101 gated edges, in ``make
lp-clock-activity`` at commit 065b5b1; revision B's six gates give the same
counts. The limits were set from these counts, so the check does not show
that the duties are the least that the function allows; that rests on the
enables in the specification and on the planted faults.

Derivative on 1,024 x 64 SRAMs
------------------------------

The derivative is checked as the low-power revision is: the locked testbench
with revision B's patches on its RTL and on its synthesized, placed and
final netlists, coverage, mutants and the planted faults below in sign-off,
the scan shift, the four-state reset simulation and the testbench's figures
on every netlist (``make checks-sram1k``), and the equivalence tool on its
synthesized, placed and final netlists against its own RTL. The same 12
testbench runs passed on the derivative's RTL before any layout work.

The equivalence tool cannot compare the derivative with the low-power
revision as a whole, because the stack store's memory map and schedule
differ, so three checks stand in. The lock-step comparison below runs both
RTL designs side by side on random traffic. The ten units that the
derivative takes unchanged are proved equal to the low-power revision's one
at a time (``make equivalence-sram1k-units``): each unit is synthesized from
the derivative's tree with every register kept and proved equal to the same
unit of the low-power revision's RTL in the strict mode, registers paired,
after a check that the two source files are the same. All ten passed, in
11 s on three threads. ``make equivalence-sram1k-units-bad`` runs the proof
of the writer on a copy whose band gates are crossed
(``tests/cases/equivalence/sram1k_unit_bad.patch``), and the tool finds it
not equivalent, as it must. The units that change (stack store, sequencer,
top level and the new SRAM wrapper) rest on the testbench, the eight faults
and the lock-step comparison.

The clock activity check (section Clock activity) holds the derivative's 26
gates to ``tests/cases/clock_activity/sram1k.txt``, whose limits are its
RTL's own shares on the workload run rounded up to the next half point:
the low-power revision's 16 gates that it keeps at their shares, the four
row gates of the hold registers at 7.00 to 7.04 % (limit 7.5 %), and the
six held-word gates at 12 edges each, one a stack (limit 0.5 %). ``make
sram1k-clock-activity-bad`` writes the same two copies as for the
low-power revision from the derivative's tree, and each fails it (writer
100 % against 95.0 %, band 2's front 100 % against 42.5 %).

Lock-step comparison by simulation
----------------------------------

The equivalence tool cannot compare the derivative on 1,024 x 64 SRAMs with
the low-power revision, because the stack store's memory map differs, and it
leaves the low-power revision's three stage gates undecided (section
Equivalence with revision B). A comparison by simulation stands in for both.
The candidate's RTL and the RTL that it must equal run side by side in one
simulation on the same inputs, and every output port of the two tops is
compared in every core cycle. Unknown bits count, so a port that is unknown
in one top and known in the other is a difference. A passing run shows that
no difference appeared on the traffic that was run. It is not a proof.

========================== ============================== ==================
Target                     Candidate                      Reference
========================== ============================== ==================
``make lockstep-sram1k``   derivative on 1,024 x 64 SRAMs low-power revision
``make lockstep-lp``       low-power revision             revision B
========================== ============================== ==================

Each target first writes both patched trees. ``scripts/lockstep_rename.py``
copies the reference's sources into the run's folder with the prefix
``reference_`` on every module that they declare, at the declaration and at
every instantiation. The kit's cells and macros are not declared there and
keep their names. The script stops on a module that it was told to find and
did not, on a use of a declared module's name that it would leave unchanged,
and on a declared module that nothing instantiates.

``tests/lockstep/lockstep_tb.sv`` instantiates ``sld_decoder`` and
``reference_sld_decoder`` on one set of input nets. The 16 output ports,
``scan_out`` included, are compared with ``!==`` in the middle of each core
cycle, which is what the receiver's next edge samples. At the first cycle
with a difference the testbench prints each port that differs with both
values and the last reset and stack events, then a line
``LOCKSTEP FAIL cycle=N seed=S port=P candidate=V reference=V``, and stops
with ``$fatal``. A failed assertion in either design's RTL makes the
simulator exit with an error, which also fails the run. A run without a
difference ends with ``LOCKSTEP PASS cycles=N seed=S``, and the target
passes only on that line and a zero exit. A run that sends no depth row or
completes no read or no write fails as too short to compare, as does a run
of four reset intervals or more in which a domain was never reset.

======================== =========== ==== ==========================================
Target                   Cycles      Seed Use
======================== =========== ==== ==========================================
``lockstep-PAIR``        2,000,000   1    short run
``lockstep-PAIR-long``   20,000,000  2    release run, in which one wait for a reset
                                          in 200 lasts 1,500,000 cycles, so that the
                                          counters carry into their upper halves
``lockstep-PAIR-bad``    2,000,000   1    the planted fault of
                                          ``tests/cases/lockstep/`` in a copy of the
                                          candidate's tree, which must end in a
                                          difference at a port
======================== =========== ==== ==========================================

``LOCKSTEP_CYCLES``, ``LOCKSTEP_SEED``, ``LOCKSTEP_LONG_CYCLES``,
``LOCKSTEP_LONG_SEED`` and ``LOCKSTEP_CALM_CYCLES`` set the lengths and seeds.
``LOCKSTEP_PLUSARGS=+trace`` prints each reset. A failing run prints the make
command that repeats it, and each run keeps its log in
``build/lockstep/TARGET/seed_S/``.

Stimulus
~~~~~~~~

The clocks are those of the locked testbench: ``core_clk`` at 8.62 ns, a
fabric clock that rises at every other core edge, and ``ctrl_clk_phase`` high
in the core cycle that ends with a fabric rising edge. Every input changes a
quarter period after a core edge, and the AXI4-Lite inputs and
``ctrl_rst_n`` change only after a fabric rising edge. ``scan_en`` and
``scan_in`` are held low. One random generator, seeded by ``+seed``, draws
all of the following.

* Stack contents. Four stacks in five are scenes of eight segments, each with
  its own disparity, slope, bias and amplitude, some of them dark and some
  with band 1 off its fringe order, with noise, a drift from row to row and a
  new scene one stack in eight. One scene in five has a fold in its
  reference row, which gives pixels more than one crossing. One stack in ten
  has random phases, and one in ten random values in every field, the
  reference included. Bits that the block ignores, and the link's data in
  idle cycles, are random.
* Stack link. A beat stays on the link until it is taken. Three stacks in
  five come without a gap, and in the others each cycle before a beat is
  left idle with a chance of 2 % or of 10 to 49 %. Between stacks the link
  waits no cycle, up to 39 cycles or 200 to 3,199 cycles. ``stack_frame`` is
  set on 15 % of the stacks. Of the stacks, 8 % are cut short by the first
  beat of the next one, and before 4 % of the stack starts comes a run of one
  to six beats without ``stack_first``.
* AXI4-Lite. At each fabric rising edge an idle write channel starts a write
  and an idle read channel a read, each with a chance of 6 %, so reads and
  writes often overlap. Of the writes, 55 % go to the thresholds, D0 and
  ``STATUS``, 35 % to an address of the register map or to one of the
  unlisted addresses 0x008, 0x00C, 0x024, 0x02C, 0x040, 0x011 and 0xFFC, and
  10 % to a random address. Reads take the same addresses without the bias.
  Write data are near the working values, a ``STATUS`` write sets a random
  choice of its three low bits, and one write in ten has random data. One
  write in five has random strobes. Address and data come together or up to
  three cycles apart in either order, and 30 % of the responses are held
  back for up to five cycles.
* Resets. A reset comes every 7,500 to 22,499 cycles: the core reset alone
  (45 %), the control reset alone (45 %) or both (10 %). It is aimed at once,
  at a random beat of a stack being written, at 1 to 1,100 cycles after a
  stack's last beat, or at a random pixel of a depth row being sent. A core
  reset lasts 1 to 24 core cycles, one cycle in 30 % of cases, and a control
  reset 1 to 6 control cycles. When a core reset ends, the link offers beat 0
  of a new stack, or in 30 % of the resets that met a stack the rest of that
  stack, which the block discards as orphan beats. When a control reset
  ends, a request is on offer, either one held through the reset or a new
  one, and a request that the reset left half taken or unanswered is given
  up.

The run's summary counts the resets that met a stack being written, a decode
and a depth row, and the resets after which the first beat or request was
taken at the first edge at which its port was ready again.

Results
~~~~~~~

The runs below used two simulator threads, on the trees that ``make
eco-sources``, ``lp-sources`` and ``sram1k-sources`` write from the
committed sources and patches. The short runs of both pairs also passed with
seeds 3 to 10.

============================= =========== ==== ====== ===== ===== ======= ======= =======
Run                           Cycles      Seed Time   Rows  Core  Control First   Verdict
                                                      sent  reset reset   access
============================= =========== ==== ====== ===== ===== ======= ======= =======
``lockstep-lp``               2,000,000   1    47 s   611   66    68      all     pass
``lockstep-sram1k``           2,000,000   1    20 s   611   66    68      all     pass
``lockstep-lp-long``          20,000,000  2    341 s  6,246 538   530     all     pass
``lockstep-sram1k-long``      20,000,000  2    172 s  6,246 538   530     all     pass
============================= =========== ==== ====== ===== ===== ======= ======= =======

Both pairs see the same stimulus for the same seed. In a short run 58 core
and 63 control resets met a stack being written and 39 of each met a decode,
and in a release run 481 and 475 met a stack being written and 323 and 325 a
decode. Of the 647,284 pixels of a short run, 153,399 carry no flag. The
largest counter value read back was 16,641 in a short run and 271,749 in a
release run. The time is the simulation's alone, with other jobs on the
machine, and the short runs of the low-power pair took 32 to 48 s over the
nine seeds.

``make lockstep-lp-bad`` plants ``lp_hold_one_half`` and ``make
lockstep-sram1k-bad`` plants ``sram1k_held_lost``, each from its copy in
``tests/cases/lockstep/``, and the comparison found each at cycle 5,493. Every other planted fault of the two candidates was also applied to a
copy of its tree and run at the short length with seed 1, and the comparison
found each one: the eight faults of the low-power revision's clock gates
(section Faults of the clock gates) between cycles 2,414 and 39,215, and the
eight below between cycles 2,414 and 7,859.

Faults of the derivative's stack store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each patch edits the derivative's patched copy under ``build/sram1k/``. Every
one was applied to a copy of that tree and run through the 12 runs of the
derivative's testbench, which all passed on the clean copy, and every run
failed on every fault.

=============================== ============================================ ==============
Fault                           Mistake                                      Comparison's
                                                                             first
                                                                             difference
=============================== ============================================ ==============
``sram1k_row_pair_address``     the macro's row-pair address bit comes from  cycle 2,414
                                the pair's first enable, so each pattern
                                row is written at the other pair's address
``sram1k_wrong_half``           after a row's first read the read enables    cycle 2,414
                                name the half that is not being decoded
``sram1k_reads_late``           the reads start one phase early, so every    cycle 2,414
                                read after the first comes a cycle late
``sram1k_first_reads_order``    the first group reads row 3 in place of      cycle 2,414
                                row 2
``sram1k_held_lost``            the held words load only while half 0 is     cycle 5,493
                                written
``sram1k_held_late``            the held words load on the second word of    cycle 7,859
                                their rows
``sram1k_held_load_late``       the held-word gates open a cycle after the   cycle 7,859
                                write of a row's first word
``sram1k_hold_gate_half0``      each row's hold gate opens on half 0's       cycle 5,493
                                capture bit alone
=============================== ============================================ ==============

Not covered
~~~~~~~~~~~

* Scan shift. ``scan_en`` is held low, and ``scan_out`` is tied low in the
  RTL of all three designs.
* Netlists and timing. Only the RTL is compared, with the kit's behavioural
  models of the SRAMs and of the clock gate cell and without specify blocks,
  so the macros' access times and timing checks are not exercised.
* Unknown values beyond the reset values. Each run starts from an unknown
  state once, at time zero, and a register without a reset is unknown only
  until it first loads. Later resets do not make registers unknown again, and
  no input is ever unknown.
* States that the random stimulus does not reach. ``stack_ready`` never fell
  outside a core reset in any run, so a link held back by a busy half is not
  compared. The window width is the RTL's default of 20 columns, the period
  is the 116 MHz one, and ``ctrl_clk_phase`` has only the supported polarity.
  No counter wraps at 32 bits.
* Differences that stay inside. Only the ports are compared, so an internal
  difference that no port showed during the run is not found.
