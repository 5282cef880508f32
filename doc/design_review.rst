Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second review of the plan added three
cases. Each fault is fixed in the specification. The last column names the
testbench run or flow run that covers it (testbench runs are named by their
``+test`` argument).

First review
------------

== ============================== ======== ================================================ ================================================ ==============================
#  Fault                          Severity Failing case                                     Fix                                              Covered by
== ============================== ======== ================================================ ================================================ ==============================
1  both halves of the stack store high     stacks back to back at full rate write row n+1   each half has its own six macros. The decoder    ``workload`` (``FIGURE
   shared single-port macros               into the macros that row n is read from, so      reads each twice every six pixels into per-row   row_cycles``), and the
                                           about 128 accesses a row collide and either      hold registers behind a half select.             assertion in the stack store
                                           ``stack_ready`` falls or the latency grows.                                                       that no macro is read and
                                                                                                                                             written in one cycle
2  operand select read a window   medium   W = 32, D0 = -16, crossing at j1 = 0. Three      the window register is longer by the stages      ``window``
   that had slid on                        stages after the compare the window has moved,   between compare and select, and the select taps
                                           so the select returns the wrong columns.         that many columns behind.
3  polarity of ``ctrl_clk_phase`` medium   with the other polarity ``ctrl_clk`` rises on    the phase is high in the core cycle that ends    assertion in every run that
   not fixed                               the fabric's falling edges and the AXI4-Lite     with a control rising edge (interface document,  AXI4-Lite outputs change only
                                           inputs have no time inside the block.            Clocks).                                         after fabric rising edges
4  ECO A compared a disparity     medium   W = 32, D0 = -16, previous index 18, crossings   the ECO keeps the previous window index and      ``eco_a_nearest``,
   with window indices                     at 4 and 19: comparing 2 x 2 with 4 + 19 keeps   compares twice it with j1 + jH. At pixel 0 it    ``eco_a_edges``,
                                           index 4, 15 columns from the right one.          keeps j1.                                        ``eco_a_pixel0`` (revision A)
5  synchronous reset did not      medium   at power-on ``stack_valid`` is low, so the       the registered reset of each domain is ORed      four-state reset simulation,
   reach flip-flops behind a               writer's gate stays closed through reset and     into every functional clock gate's enable.       ``core_reset``
   closed clock gate                       its state leaves reset unknown.
6  row-above check read a stale   medium   core reset at pixel 300 of row 10, then a        rows after a reset, a framing error or a frame   ``core_reset``,
   previous-row buffer                     mid-frame row 12 is checked against rows 9 and   start are decoded without the check.             ``poweron_midframe``
                                           10.
7  threshold or D0 write took     medium   D0 written from -16 to -8 at pixel 500 shifts    the sequencer copies the thresholds and D0 at    ``registers``,
   effect in mid-row                       the rest of the row by 8 columns with no flag.   decode start.                                    ``ctrl_reset``
== ============================== ======== ================================================ ================================================ ==============================

Second review
-------------

== ============================== ======== ================================================ ================================================ ==============================
#  Fault                          Severity Failing case                                     Fix                                              Covered by
== ============================== ======== ================================================ ================================================ ==============================
8  status events and clears lost  medium   a clear from the control domain lasts two core   sticky bits and counters are on ``core_clk``. A  ``status``
   between the two clocks                  cycles. An event in the first is wiped by the    clear acts in exactly one core cycle, the first
                                           second, and a one-cycle core event can fall      after the accepting control edge, and an event
                                           between control edges.                           in that cycle wins.
9  a framing error cleared the    medium   row r decodes while row r+1 fails framing. The   the writer tags the next complete stack as       ``framing``
   previous-row valid bit of the           error clears the bit under row r, and row r      following a break. The error itself does not
   row still being decoded                 then sets it again, so row r+2 is checked        touch the row being decoded.
                                           against row r.
10 ECO A followed a previous      medium   pixel 99 is saturated and crosses at 28. Pixel   the previous index carries a valid bit, set      ``eco_a_unusable``
   pixel with no valid disparity           100 has j1 = 5 and jH = 25, and 2 x 28 > 30      only by a modulated, consistent pixel with a     (revision A), the case scaled
                                           selects 25, 20 columns off.                      crossing.                                        to W = 20
== ============================== ======== ================================================ ================================================ ==============================

133 MHz grade
-------------

The clock plan of the 133 MHz grade (specification, section 133 MHz grade)
was reviewed before its layout was kept, by one reviewer who had no part in
it and got only the requirements and the change. No case made the SRAM
clock advance fail. Row 11 holds only if some port path touches an SRAM.

== ============================== ======== ================================================ ================================================ ==============================
#  Fault                          Severity Failing case                                     Fix                                              Covered by
== ============================== ======== ================================================ ================================================ ==============================
11 an SRAM on a port path would   medium   a port path from or to an SRAM pin at 1.22 to    none needed: every port has a register behind    sign-off ``clocks`` (port
   break the port skew limit      if such  1.33 ns, 0.64 to 0.75 ns off the mean of 1.97    or in front of it, so no port path touches an    skew 0.158 ns), ``make
                                  a path   ns, beyond 500 ps, and 0.7 ns lost from its      SRAM. Stated in the section.                     grade-paths`` (ports class)
                                  exists   budget.
12 advance quoted without the     low      the SRAM at 1.33 ns launches at 1.40 ns late,    the section gives the derated credit of 0.53     sign-off ``slack``
   derate                                  and its register at 2.03 ns captures at 1.93 ns  to 0.62 ns, against the 0.39 ns needed.
                                           early, a credit of 0.53 ns, not 0.70.
13 SRAM input setup called        low      ``A_WEN`` and ``A_MEN`` need up to 0.97 ns of    the section names the pins with negative setup   sign-off ``slack``, ``make
   negative on every pin                   setup at the slow corner and ``A_REN`` 0.65 ns.  and the enables' own.                            grade-paths`` (SRAM inputs)
14 budgets said to be rounded to  low      3.5 x 7.50 / 8.62 is 3.045 ns, and the others    "rounded up to the next 50 ps", which leaves     sign-off ``sdc``
   5 ps                                    3.395, 7.480 and 3.740 ns, while the limits      the block the smaller share.
                                           give 3.05, 3.40, 7.5 and 3.75 ns.
15 insertion delay not that of    low      an SoC balanced for revision B sees the grade's  the integration notes give the grade's own       hand-off port check
   revision B                              registers about 70 ps later at every port, more  arrivals at each corner, and its hand-off files  (``make handoff-g133``)
                                           than the 50 ps of hold uncertainty.              count from them.
== ============================== ======== ================================================ ================================================ ==============================

The reviewer also worked these cases without a failure: the pixel rate
(800 Mpixel/s at six pixels a beat is 7.50 ns), the budget shares and the
time inside each, the SRAM's clock-to-output from its Liberty, the hold
register's setup and the half select, the read path with the new branch
(about +0.35 ns expected), hold into the SRAMs at both corners, read-data
hold (clock-to-output of at least 2.32 ns at the fast corner), the
reference SRAMs' read at 7.50 ns, the SRAMs' minimum pulse width, and the
cycle behaviour, which no clock change can alter. The static drop rises
with the clock by about 15 %, and was left to the layout's own check.

Compact derivative
------------------

The floorplan document's section on the compact derivative got the same
review, by one reviewer who had only the requirements and that section.
Every fault below is fixed in that section or in the flow.

== ============================== ======== ================================================ ================================================ ==============================
#  Fault                          Severity Failing case                                     Fix                                              Covered by
== ============================== ======== ================================================ ================================================ ==============================
16 static drop not worked out     medium   the same netlist in a core of 4.010 mm2 against  the section scales the base's drop by 1.42 to    sign-off ``ir``, ``make
   again for the denser core               5.695 mm2 draws 1.42 times the current per unit  about 0.5 % and gives the routed layout's 0.26   compact-ir``
                                           area and strap, and the plan gives no figure.    and 0.12 %. The limits give this level the
                                                                                            whole 3 %.
17 turned SRAMs' supply pins      medium   a 38.8 um pin band is crossed wholly by a 4 um   the grid stage counts the via stacks to Metal4   ``make compact-grid-bad``,
   reached only by where the               strap at a 37.8 um pitch only if it is 41.8 um   on each turned SRAM for each net and stops when  sign-off ``grid``, ``ir``
   straps fall                             long, so for 3 um of every 37.8 um of offset one one has none (208 and 204 in this
                                           net gets partial crossings only.                 layout).
18 clockless spare flip-flops     medium   30 ``sg13g2_sdfrbpq_1`` with the clock tied low  the flow's timing setup check lets unclocked     sign-off ``constrained``,
   against the timing and scan             are unclocked registers on no chain, which the   register pins stand only on tie nets, and the    ``make checks-compact``,
   checks                                  setup check, the chain targets and CI's          scan and floorplan checks count verified spares  ``make
                                           unconstrained endpoints flag.                    apart from the chains.                           compact-check-floorplan``
19 spare grid misses the west     low      centred grid points at x = 231 to 2,351 um leave the grid's first column stands in the middle of  ``make
   strip                                   the west strip (x < 130 um) without a group.     the west strip, and the floorplan check counts   compact-check-floorplan``
                                                                                            groups in each logic region.
20 source netlist not named       low      revision B exists as an ECO on the routed base,  the section names revision B's synthesized       sign-off ``equiv``, ``rtl``,
                                           so its area could come from a synthesis of its   netlist, the one that revision B's database is   ``make equivalence-compact``
                                           patched RTL or from its database.                proved against.
21 figures off the macro table    low      placed channels 136.26, 135.84 and 135.84 um,    the section gives the placed values and why the  ``make
                                           gaps 10.26 and 9.84 um, column gaps 40.16 um,    north pins sit over the logic column.            compact-check-floorplan``
                                           0.32 points above 65 % before the spares, and
                                           the north edge also open over the west strip and
                                           the correspondence channel.
== ============================== ======== ================================================ ================================================ ==============================

The reviewer also worked these cases without a failure: the macro area, the
core of 417 rows and 5,300 sites, the starting utilization with and without
spares, the die area and aspect and the 418-row alternative, the macro
positions (none overlapping, all inside the core), the pin edges of R90 and
R270, the spans of the north and south pin rows against the logic column
and the column gap, and the spare count, ties and share beside the three
targets. Two doubts were left unshown for want of data: pin access on the
turned SRAMs, which the router's 0 violations and LVS answer, and traffic
that crossed release 1.0's north and south strips, which the congestion
map of the first placed runs answers.

Revision C
----------

The specification's section on ECO C and the flow document's section on
revision C's metal-only change got the same review, from a reviewer who had
only the requirements and those sections. Every fault below is fixed in
those sections or in the ECO stages, or kept with its reason.

== ============================== ======== ================================================ ================================================ ==============================
#  Fault                          Severity Failing case                                     Fix                                              Covered by
== ============================== ======== ================================================ ================================================ ==============================
22 data bit 2 of the clear strobe medium   a net taken from a threshold register's D or     the plan names the net: the write data mux of    sign-off ``equiv``, ``rtl``;
   not pinned down                         feedback would give write AND stored bit 2, so a bit 2 (held data or port) after the control      faults ``eco_c_clear_bit1``,
                                           STATUS write of 0x4 after a control reset never  reset, the net that the thresholds' bit 2 take,  ``eco_c_clear_strobe``
                                           clears, and a write of 0x1 clears bit 2 once a   found as the NOR that reads that mux.
                                           threshold has bit 2 set.
23 tapped gates' function taken   medium   if the gate reading ``encode_first`` and         the patch script checks the cell type and pins   sign-off ``equiv``, ``rtl``;
   on trust                                ``previous_usable`` gave NOT ``k_valid``, pixel  of each tapped gate (``nor2b_1`` with            run ``eco_c_flag``
                                           0 with two crossings would be sent unflagged; a  ``previous_usable`` on ``B_N``, bit 1's strobe a
                                           write term without ``wstrb[0]`` or a read value  ``nor2b_1``, read value a ``nand2``) and stops
                                           ending in an OR2 would break the strobe and read otherwise.
                                           rules.
24 pipeline stage of the flag     medium   a count and a ``k_valid`` of different pixels    the plan states that both are decoded from the   sign-off ``rtl``; run
   terms not stated                        would flag pixel 1 with pixel 0's ``k_valid``.   encode-stage registers and set the index-stage   ``eco_c_flag``
                                                                                            register, as the RTL patch does.
25 control clock leaf not shown   medium   a leaf behind a write-enabled gate would hold    the plan says that the leaf is chosen among the  ``make checks-eco-c`` scan
   to be ``ctrl_clk``                      the strobe high and clear bit 2 at every         leaves of the branch that clocks bit 1's strobe  shift, sign-off ``clocks``
                                           phase-low edge.                                  register, the control clock gate's output.
26 phase taken from the gate's    medium   an enable one core cycle off would move the      the plan states that the net is                  sign-off ``equiv``, ``slack``
   enable net                              clear to the second strobe cycle, after a set    ``ctrl_clk_phase`` itself behind its input       (gating checks); run
                                           that should win.                                 buffer and two inverters, which the control      ``eco_c_clear``
                                                                                            clock gate takes as enable; a spare inverter
                                                                                            gives bit 1's polarity, and the net is routed
                                                                                            again whole on Metal2 to Metal4.
27 no timing criterion for a      medium   chain links with no logic, a clock branch from   chain places are taken on the new flip-flop's    ``make eco-c``, sign-off
   change that cannot be repaired          an old sink and a leaf from 3 to 4 sinks all eat own leaf, and the finish stage stops on a        ``slack``
                                           hold margin at the fast corner.                  negative setup or hold slack at either corner.
28 scan enable hookup not stated  medium   a flip-flop whose ``SCE`` stayed tied low would  the plan names the enable nets (the nearest scan ``make checks-eco-c`` scan
                                           capture ``D`` during shift and break chain 7.    enable net with fewer than 8 loads) and counts   shift
                                                                                            them among the nets routed again.
29 nets that lose a pin may reach medium   a chain link or the old read value net with      the chain place is taken only where the link's   sign-off ``frozen`` (layers)
   Via4                                    Metal5 wiring would be routed again below Metal5 wiring stays below Via4, and the stage stops on
                                           and change Via4 and Metal5.                      any net that loses a pin and reaches a held
                                                                                            layer.
30 wiring left out at an anchor   medium   another net routed within spacing of the hidden  a branch now ends on a wire segment of its net   sign-off ``routing``, ``drc``
   pin is unseen                           stub, or a new cut beside the stub's cut, would  through a block pin drawn on it, with none of
                                           be a violation found only at sign-off. The first the net's wiring left out, so no new cut lands
                                           routed layout had three such cut shorts.         on an old one.
31 antennas on branches cannot be medium   a branch of Metal2 to Metal4 reached from its    no repair runs after the change, and the antenna sign-off ``antenna``
   repaired                                driver only through Metal5 is an island at the   check judges every branch.
                                           Metal4 etch, and neither a diode nor a jumper
                                           can be added.
32 dont_touch and repair not      low      the database refuses to rewire dont_touch spares dont_touch is lifted on the 12 spares and on tie sign-off ``frozen`` (base
   addressed                               and ties, and any repair would add or resize     nets while they are rewired, and set again on    layers), ``goals``
                                           cells.                                           every unused spare gate and tie; no repair step
                                                                                            runs.
33 scan balance worse             low      both flip-flops in chain 7 give 526 against 523, each new flip-flop takes a leaf that holds a     ``make checks-eco-c`` scan
                                           two more shift cycles a pattern.                 flip-flop of one of the shortest chains and      shift
                                                                                            follows it, so chains 5 and 6 take them and the
                                                                                            longest holds 524.
34 metal fill undefined           low      reused fill on Metal1 to Metal4 would overlap    no change: no revision has metal fill (an open   sign-off ``drc``, ``frozen``
                                           new wires, and fill made again would change the  item), so there is none to keep or make.
                                           held layers.
35 fanout of the flag register    low      if ``match.index_ambiguous`` fed the select or   the plan states that it feeds only the flag's    sign-off ``rtl``; run
   not stated                              the interpolation, narrowing it would change     pipeline to ``depth_flags[3]`` and the ambiguous ``eco_c_flag``
                                           more than ``depth_flags[3]``.                    event, and its scan successor.
== ============================== ======== ================================================ ================================================ ==============================

The reviewer also worked these cases without a failure: the Boolean
function of each spare network (the flag, the strobe, the sticky bit with
reset over event over clear and the clear only with the phase low, and the
read select), a write accepted at a control edge and the clear one core edge
later, an event at that edge and at the next, back-to-back clears, a write
of 0x7 clearing bits 0 to 2 together, a read in the cycle of the write, each
reset alone and the first access after it, the one-cycle path from the core
bit to the read data, the spare count by type, and the outline's aspect.

Low-power revision
------------------

The low-power revision's plan (the specification's and the flow document's
sections of that name) was reviewed from the requirements and those
sections alone. The reviewer found seven faults.

== ============================== ======== ================================================ ================================================ ==============================
#  Fault                          Severity Failing case                                     Fix                                              Covered by
== ============================== ======== ================================================ ================================================ ==============================
36 a stage gate could miss a row  high     a row ends at pixel 1,023, four pixels into a    the plan now states the rule: every register     the locked testbench on the
   state load                              six-pixel word. If a register behind the pixel   behind a stage gate loads at every edge or on a  RTL and on the synthesized,
                                           select or the unwrapper were cleared by a start  term that its enable holds (a valid bit, the     placed and final netlists
                                           strobe in a cycle without a valid bit, the next  core reset, or ``in_first``, which comes with    (sign-off ``bench`` and
                                           row would be decoded from the wrong pixel.       ``in_valid`` alone). No such register is         ``gatesim``, the figures of
                                                                                            cleared by any other strobe, and no gated        ``make checks-lp``), rows
                                                                                            counter is cleared by a control write.           back to back
37 hold on gated branches         medium   a reference slice register sits 6 um from its    hold is repaired by the flow at the fast corner  sign-off ``slack`` at both
                                           write-data register, but behind two gates, so    with the built tree, as on every branch, and the corners (gating checks among
                                           its clock arrives later than the data's launch   SRAM read and write paths are timed with the     them), ``clocks``
                                           clock.                                           gated capture clocks.
38 equivalence of the stage gates medium   registers behind a stage gate keep values that   the proof with the equivalence tool covers what  the equivalence proof of the
   not shown                               revision B would replace; a register downstream  its modes allow, and the verification document   RTL (verification document),
                                           that loads without a valid bit, such as ECO A's  lists what it leaves. ECO A's previous index is  and the locked testbench,
                                           previous index, could carry one into a pixel.    not read at a row's first pixel, and every       which checks every port
                                                                                            pixel, flag and count leaves through a register  against the reference model
                                                                                            qualified by a valid bit.
39 savings estimate loose         medium   "4.4 uW per edge" is 4.4 uW per flip-flop        the units and duties are stated as such, and the sign-off ``power`` on the
                                           clocked on every edge; 42 % is the run's share,  measured figures replace the estimate: each hold built layout, and the gate
                                           44.4 % at full rate; the hold gate's duty was    gate is open in 7.0 % of the workload's cycles   duties from its activity
                                           not shown.                                       (the first layout's activity).
40 the row buffer SRAM behind the low      a gated SRAM clock saves nothing at a pin that   the SRAM is back on the free-running clock. Its  sign-off ``power``, ``slack``;
   unwrapper's gate                        draws no power without an access, and it ties    inputs come from gated registers, and the gate   the locked testbench
                                           the read to the gate's timing.                   stays open while ``buffer_enable`` is high.
41 the enables' sources misstated low      the unwrapper's and the depth output's           the plan names the sources: the unit's own       sign-off ``slack`` (clock
                                           ``in_valid`` comes from the unit in front, and   registers, the unit in front and the core        gating setup and hold)
                                           the clock-gating setup of those paths is tighter reset.
                                           than a leaf register's.
42 the anchor rule incomplete     low      only the slice registers with a held register    the flow document states that 66 of the 73 are   sign-off ``placement``
                                           in front of them can be anchored, and 6 um west  anchored and the rest placed freely, and
                                           might fall on other cells.                       legalization moves any that overlap.
== ============================== ======== ================================================ ================================================ ==============================

The reviewer also worked these cases without a failure: each exact gate's
enable against its registers' load terms, every gate open from the first
edge of a core reset and no enable unknown after it, the test enable of all
twelve gates and of both gates in front of the writer's buses in shift, the
event counters read on the control clock, and the control registers left
ungated.

Derivative on 1,024 x 64 SRAMs
------------------------------

The specification's section on the derivative on 1,024 x 64 SRAMs got the
same review, from the requirements and that section with the sections it
builds on. The reviewer worked the kit's Liberty figures for the read budget
at both corners. Every fault below is fixed in that section.

== ============================== ======== ================================================ ================================================ ==============================
#  Fault                          Severity Failing case                                     Fix                                              Covered by
== ============================== ======== ================================================ ================================================ ==============================
43 power estimate counted SRAM    high     the access counts and the Liberty's energies     the estimate now takes the sign-off analysis's   sign-off ``power`` on the
   power by one method only                give 305.6 nJ a row for the low-power revision's own figure for a 512 x 64 at the 1,024 x 64's    built layout, and the
                                           stack store, 14.6 mW on the workload, against    duty (the previous-row buffer, 0.607 mW) times   estimate's record in the first
                                           its reported 4.03 mW, so scaling the reported    the energy ratio, 4.95 mW for the six, 26.9 mW   placed run
                                           figure by the energy ratio alone can miss the    in all, and gives the access energy (5.2 mW
                                           limit: by the sign-off analysis's own method the more) for the chip's budget.
                                           doubled duty of each macro weighs in as well.
44 read budget counted the SRAMs' medium   the low-power revision's +0.80 ns already holds  the budget asks for a credit of 0.5 ns, an       the first placed run's read-
   early clock twice                       its SRAMs' 0.10 to 0.25 ns of early clock, which advance of about 0.7 ns, and accepts the first   path slack, sign-off ``slack``
                                           an SRAM branch replaces, and each ``A_DOUT`` now placed run only with +0.1 ns or more on the
                                           drives four half selects: the read misses by     read.
                                           about 0.13 ns, and a credit of 0.4 ns leaves
                                           -0.05 to +0.10 ns, not +0.2 ns.
45 select gate open too late for  medium   rows 0, 1 and 2 are selected from e2, e3 and e4. the plan states the enable (core reset,          the locked testbench (first
   rows 0 to 2                             A gate enable carried over from the low-power    ``select_valid``, the three stage valid bits,    pixels of every row, rows back
                                           revision opens at e4 at the earliest, so pixels  the bands' valid bits), open from e2, as the RTL to back, ``core_reset``), the
                                           0 to 2 would take the previous row's last pixels has it.                                          lock-step comparison by
                                           from the delay registers.                                                                         simulation
46 static drop not derived again  medium   each 1,024 x 64 draws about 2.7 times a 512 x 64 the drop is measured anew on the derivative's    sign-off ``irdrop``, ``make
                                           of the stack store, 36 % more per unit of area,  grid with its own activity.                      sram1k-ir``
                                           so the grid over the six macros carries more
                                           current than the released drop figures.
47 utilization in the fixed       medium   the macro area falls by 217,552 um2, so the      the floorplan document derives the derivative's  ``make sram1k-check-
   outline                                 starting utilization in the frozen outline is    own utilization in the frozen outline, and the   floorplan``
                                           about 43 % and a check against 46 % fails.       floorplan check holds it to that figure.
48 read-budget figures not like   low      the 512 x 64's range was quoted at one slew and  the budget compares the two at the same table    the specification's read
   for like                                the 1,024 x 64's over all, and the fast corner's point (0.86 ns) and gives 2.63 ns.               budget
                                           least clock-to-output is 2.638 ns, not 2.64 ns.
49 held-word loads miscounted     low      each held word loads once a stack, not three     the plan gives the six beats.                    the held-word assertion in
                                           times: six loads in all, at beats 256, 427, 940,                                                  every testbench run
                                           1,111, 1,624 and 1,795.
50 select flip-flops miscounted   low      the delays of rows 0 to 2 take (3 + 2 + 1) x 10  the plan gives 180 and the 33 of the index and   the synthesis report (4,703
                                           bits in each band, 180 flip-flops, not 150.      flags.                                           flip-flops)
51 leakage saving claimed         low      six 1,024 x 64 leak 6 x 792 nW, exactly the      the plan states that leakage does not change.    sign-off ``power``
                                           twelve 512 x 64's 12 x 396 nW.
52 reset rule of the new gates    low      the held-word gates and the row gates of the     the plan states that these 1,080 flip-flops have the four-state reset
                                           hold registers hold no reset term, against the   no reset and need none, since every word is      simulation on the RTL and the
                                           rule that a gate with reset flip-flops behind it written before it is selected.                   final netlist
                                           includes the core reset.
53 SRAM input hold and insertion  low      the SRAM's inputs need up to 0.98 ns of hold at  the plan budgets the slow-corner hold, which the sign-off ``slack`` at both
   delay                                   the slow corner, and the register tree loses its flow repairs, and the integration notes give the corners, the hand-off checks
                                           six SRAM sinks, so its insertion delay changes   new arrivals.
                                           for the chip.
== ============================== ======== ================================================ ================================================ ==============================

The reviewer also worked these cases without a failure: a read meeting the
last write of a stack and stacks back to back (the next stack's first write
to the stack store 257 edges after the swap, the half being decoded read
until e1023), the first pixel at e5 as in revision B and every later group's
loads one edge ahead of their first use, a core reset alone and a control
reset alone in mid-row and in mid-stack with words held, the decode start's
slack of 1,254 cycles against the held words' overwrite 249 edges after
their last use, the address map (684 words, 340 free, no overlap), the
SRAM's input side against the advance, and hold at the fast corner.
