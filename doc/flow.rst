Layout flow
===========

``sld_decoder`` is laid out flat by ten stages that take the synthesized
netlist to a routed database and a GDS. Each stage is a Tcl script of
OpenROAD commands in ``flow/``, run by the layout program that ``tools/``
names, and reads the design's own settings from ``flow/sld_decoder/``. The
floorplan, the power grid and the placement rules are described in the
floorplan document.

Stages
------

A stage runs again only when the content of its inputs changes, whatever
the dates of the files, because make compares a SHA-256 sum of the inputs
with the one kept beside the stage's database (``build/flow/N_stage.sum``).
The inputs are the previous stage's sum, the shared flow files and the
stage's own scripts.

=========== ======================== ===================================================== ======
Stage       Script                   Work                                                  Time
=========== ======================== ===================================================== ======
1_floorplan ``floorplan.tcl``        core from the netlist's area, macros, keep-outs,      0 s
                                     pins, scan flip-flops swapped in
2_pdn       ``pdn.tcl``              rails, TopMetal1 straps, Metal5 straps over the SRAMs 1 s
3_gplace    ``global_place.tcl``     ECO padding, shared ties, write-bus registers held,   2 s
                                     global placement, scan chains stitched
4_repair    ``repair.tcl``           scan enable tree, port buffers, slew, load and setup  2 s
                                     repair
5_dplace    ``detail_place.tcl``     legal placement, ``placed.def``                       1 s
6_cts       ``cts.tcl``              clock gates moved, clock tree, SRAM clocks ahead,     12 s
                                     constraints again, setup and hold repair at both
                                     corners
7_groute    ``global_route.tcl``     global route, repair on routed estimates, antennas    3 s
8_droute    ``detail_route.tcl``     detailed route, repair on extracted wires,            6 s
                                     incremental route, fill
9_finish    ``finish.tcl``           final database, DEF, netlist and constraints,         3 s
                                     timing on extracted wires
10_gds      ``stream_gds.py``        GDS with the cells' and SRAMs' own layouts            5 s
=========== ======================== ===================================================== ======

Times are wall-clock seconds on 8 threads for ``make layout`` at commit
97263c5. The static drop (``make ir``) takes 3 s more.

======================== ==========================================================================
Target                   Result
======================== ==========================================================================
``make place``           stages 1 to 5, ``build/flow/placed.def``
``make cts``             stage 6, with its cell count and timing
``make groute``          stage 7
``make route``           stage 8
``make finish``          stage 9: ``build/flow/final.odb``, ``final.def``, ``final.v``, ``final.sdc``
                         and the extracted parasitics ``final.spef``
``make gds``             ``build/flow/final.gds``
``make ir``              static drop of each rail at the typical corner
``make layout``          the whole flow, with the drop
``make layout-png``      ``doc/layout.png`` from the routed DEF
``make check-floorplan`` the placed DEF held to the floorplan document
``make check-routed``    the same check on the routed DEF, fill cells counted as free sites
``make handoff``         the views for chip integration in ``build/handoff``, checked, as the
                         integration notes describe
``make handoff-check``   the checks of those views alone
======================== ==========================================================================

Sign-off reads ``build/flow/final.def`` and ``build/flow/final.gds``.

Corners
-------

Placement, up to stage 5, is timed at the slow corner alone with ideal
clocks. From the clock tree on, every stage loads both corners that
sign-off times, so that repair holds setup at the slow one and hold at the
fast one.

====== ============================== ============================== ===========
Corner Cells                          SRAMs                          Wires
====== ============================== ============================== ===========
slow   ``slow_1p08V_125C``            ``slow_1p08V_125C``            C x 1.12
fast   ``fast_1p32V_m40C``            ``fast_1p32V_m55C``            C x 0.88
====== ============================== ============================== ===========

The SRAMs' Liberty is read from the kit's own folder, because the flow
platform's copy gives the read data a load limit in farads. Routed wires are
extracted with the kit's rules for OpenRCX, and each corner's SPEF scales
their nominal capacitance by the spread of the kit's other rule sets, as
sign-off does. The functional constraints are read at every stage. Repair
lifts their case analysis on ``scan_en``, so that the scan enable tree is
sized and the shift paths get hold repair too.

Placement
---------

================================== ========== ==============================================
Setting                            Value      Reason
================================== ========== ==============================================
target density                     0.60       room in the band channels for the read buses
tie cell fanout                    8          the cells' Liberty limit
tie group span                     60 um      short tie nets along the SRAM edge
write-bus array at a channel mouth 8 columns  6 um apart, rows two cell rows apart
scan enable tree fanout            8          the cells' Liberty limit
================================== ========== ==============================================

The synthesized netlist ties the BIST inputs, the bit mask and ``A_DLY``
of the 15 SRAMs (3,104 pins) to one tie net. Before global placement the
pins of each macro are sorted along its edge, and each run of up to 8 pins
of one value within 60 um gets its own tie cell, put just outside the
keep-out in front of them. This gives 450 tie cells instead of one for each
pin. The tie nets are marked dont_touch, so that repair leaves them whole.

The write-bus registers of the stack writer are held FIRM through global
placement and released to legalization after it. A register whose data
reaches the SRAMs of one band alone goes into an array at the west mouth of
that band's channel. One that feeds the registers of several bands goes 30
um into the west strip, beside the middle channel. Left free, the placer
pulled all three buses into the middle channel, and their branches to the
outer bands crossed the column gap, where global routing overflowed by
4,700 tracks (run record ``column-gap-overflow``).

Repair had strung the scan enables on a chain of large buffers. Stage 4 now builds a tree before any other repair. The enables are
split by halving along the longer side into groups of 8, each group gets a
buffer at its centre, and the same is done level by level up to the port.
This gives 600 buffers in 4 levels. Setup repair later rebuilds the top of
the tree, because the flow times ``scan_en`` against the core clock.

Clock tree
----------

One tree is built from ``core_clk``. The control clock and the writer,
phase-front and correspondence clocks are branches behind their clock
gates, which are moved to the centre of their registers before the tree is
built. The builder balances the gated branches against the free ones.

The read path from an SRAM's clock through ``A_DOUT`` and the half select
to its hold register is the tightest in the design. The tree gives every
SRAM a leaf buffer of its own, so the clock pin is moved up to that
buffer's input and the buffer is removed. Each SRAM is then clocked one
stage ahead of its registers, which adds about 0.1 ns to its read paths and
to the hold margin at its inputs, and takes it from the write paths into it,
which have about 3.9 ns to spare.

============================ ====================================================
Setting                      Value
============================ ====================================================
sinks per leaf buffer        8 at most, the cells' fanout limit
skew bound                   150 ps, so that the builder spends none on purpose
buffers                      ``sg13g2_buf_2`` to ``sg13g2_buf_16``, root ``sg13g2_buf_16``
============================ ====================================================

After the tree, ``::clock_tree_built`` is set and the constraints are read
again, so that the clocks are propagated and the port budgets count from
the tree's mean arrival. Repair then aims at 0.3 ns of setup slack and 0.1
ns of hold slack, and the cells are placed legally again. A setup aim of
0.05 ns left the half select of the hold registers on a string of the
smallest buffers, with 1.1 ns edges, as the worst path (run record
``read-path-margin``).
``scripts/clock_report.tcl`` gives the insertion delay of each clock and
corner, and each SRAM's clock against the registers that capture its read
data. At the routed design (``make layout`` at commit 67854bc):

======== ====== ========= ============ ============ ============ ========
Clock    Corner Registers Least (ns)   Mean (ns)    Most (ns)    Spread
======== ====== ========= ============ ============ ============ ========
core_clk slow   4,045     1.792        1.914        2.009        0.217
core_clk fast   4,045     0.732        0.782        0.822        0.090
ctrl_clk slow   131       1.913        1.922        1.930        0.017
ctrl_clk fast   131       0.815        0.818        0.821        0.006
======== ====== ========= ============ ============ ============ ========

The SRAM clocks arrive between 0.142 and 0.220 ns before the mean of their
capturing registers at the slow corner. SRAM (1, 3) is clocked least ahead
and holds the worst read path. The tree has 816 buffers, and its leaves
reach the registers with at most 56 ps of slew at the typical corner.

Routing
-------

Signals are routed on Metal2 to Metal5, clocks included. Global routing
keeps part of each layer's tracks free, because crowding Metal2 slows
detailed routing most.

====================== ======= ======= ======= =======
Global route reserve   Metal2  Metal3  Metal4  Metal5
====================== ======= ======= ======= =======
share of tracks kept   65 %    50 %    15 %    15 %
====================== ======= ======= ======= =======

Stage 7 repairs slew, load, setup and hold on the global routes in an
incremental session, and then antennas with ``sg13g2_antennanp`` diodes at a
10 % ratio margin. Stage 8 routes in detail and extracts the routed wires.
Estimates read hold into the SRAM data inputs up to 0.18 ns better than the
extracted layout, because the sharper edges of real wires raise the SRAMs'
own hold time. So stage 8 repairs once more on extracted wires, aiming at
0.05 ns of hold slack, and routes the changed nets again (run record
``routed-hold``). Fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) then
go into every gap. Decap cells are not used, because they break the Metal1
spacing rule M1.b beside them.

GDS
---

``flow/stream_gds.py`` reads the final DEF with KLayout's LEF/DEF reader
and the kit's layer map, and takes each cell's and SRAM's layout from the
platform's GDS in place of its LEF view. It fails if any instance is left
without a layout. The map puts every pin shape on the drawn metal
(datatype 0) as well as on the pin purpose (datatype 2), and the kit's DRC
deck reads the drawn metal. On this kit datatype 20 is a mask layer, so pin
shapes are not copied there.

Results
-------

All figures come from ``make layout`` at commit 67854bc, with the netlist of
20 window columns. Setup is at the slow corner and hold at the fast one.
Up to stage 7 the wires are estimated, from stage 8 on they are extracted.

=========================== ============ ========== ========= ==========
Point                       Placed cells Setup WNS  Setup TNS Hold WNS
=========================== ============ ========== ========= ==========
detailed placement          30,589       +0.95 ns   0         ideal
after the tree and repair   31,921       +0.85 ns   0         +0.10 ns
global route, before repair 31,921       +0.73 ns   0         -0.05 ns
global route, repaired      32,486       +0.77 ns   0         +0.10 ns
detailed route, extracted   32,486       +0.81 ns   0         +0.03 ns
final, extracted            32,552       +0.78 ns   0         +0.09 ns
=========================== ============ ========== ========= ==========

Placed cells are standard cells without fill. The final 32,552 are 18,119
logic cells, 4,583 inverters, 5,214 buffers, 4,182 registers and clock
gates, and 454 ties. Of the buffers, 816 belong to the clock tree, 600 to the
scan enable tree and 838 were put in by hold repair.

=============================== =================================
Check                           Result
=============================== =================================
global route overflow           none; tightest spot 88 % of what
                                detailed routing can fill
detailed route violations       0
antenna violations              0, after 168 metal jumpers that the
                                router put on 163 nets
signal wire                     2.38 m, 260,777 vias
static drop, typical corner     VDD 0.33 %, VSS 0.29 %
=============================== =================================

The floorplan check passes on the routed DEF too (``make check-routed``).
The ECO room within 30 um of the crossing select is 56,450 um2 and that of
the status register 16,929 um2, against 3,293 um2 wanted for 200 average
cells, with the fill cells counted as free sites.

The static drop is computed at 1.2 V with 10 % activity on every net and the
extracted loads, 92 mW in all, of which the SRAMs draw 61 mW. Each rail is fed
over its TopMetal1 pins. The worst cell is a clock buffer, on both rails,
against a limit of 3 % (36 mV).

``signoff run signoff/sld_decoder.toml --only
slack,electrical,clocks,placement,macros,grid,routing,antenna`` on the same
layout passed all eight checks in 3.5 minutes, with these figures:

=============================== ====================================
Figure                          Value
=============================== ====================================
setup slack                     +0.893 ns, SRAM (1, 3) read data to a hold register
hold slack                      +0.055 ns, ``s_axil_arvalid`` to ``s_axil_rvalid``,
                                shift mode, fast corner
output setup slack              +1.847 ns, chain end to ``scan_out[5]``
port skew                       0.094 ns (limit 0.5 ns)
clock skew                      0.201 ns
clock slew at registers         56 ps (limit 150 ps)
worst fanout                    8 (limit 8)
router violations               0
=============================== ====================================

The checks of drc, lvs, power, ir and the rest were not run on this layout.

Engineering changes
-------------------

After netlist freeze the base database is not built again in any other way.
Each engineering change is a stage of its own on the routed database of the
revision before it: ECO A on the base's ``build/flow/final.odb``, ECO B on
revision A's ``build/eco/a/final.odb``. ``make eco-a`` and ``make eco-b``
(``make eco`` for both) run it with the same content sums as the base
stages, and write the same final views into ``build/eco/a`` and
``build/eco/b``.

The RTL of a change is a patch in ``eco/``, applied by ``make eco-sources``
to a copy of the frozen sources. The copy is synthesized with the base
settings, and ``scripts/eco_cone.tcl`` takes from that netlist the fan-in
cone of every register that the change alters or adds, back to register
outputs, ports, macro outputs and constants. The registers that a change
alters or adds are named in its settings file
(``flow/sld_decoder/eco_a.tcl``, ``eco_b.tcl``). The script stops when the
patched netlist's registers differ from those of the revision before it by
anything but the new ones, or when a new register feeds logic outside the
listed cones, and the equivalence proof of the final netlist shows that the
list is complete.

``flow/eco.tcl`` then edits the routed database:

#. The fill is removed, and an incremental global route is opened.
#. The cone's gates are added, their inputs joined to the Q net of the
   register of the same name or to the port's buffer, the altered
   registers' data pins rewired, and the gates that the old cones leave
   without a load removed.
#. Each new flip-flop is a scan flip-flop of the base's kind, clocked from
   the nearest leaf with fewer than 8 sinks of the branch that clocks its
   reference register (the correspondence unit's gated clock for ECO A, an
   ungated ``core_clk`` leaf for the sticky bit of ECO B, the control clock's
   leaf of ``STATUS``'s clear for its clear register). Its scan enable comes
   from the nearest ``scan_en`` repeater net with fewer than 8 loads, and it
   joins the scan chain of the nearest flip-flop, between that flip-flop and
   its successor. Constant pins share the nearest tie within 40 um that has
   fewer than 8 loads.
#. The new cells are placed at the centre of their connections and
   legalized with every other instance locked. The stage stops if a start
   cell moved.
#. The touched nets lose their wires, and the incremental global route and
   a detailed route join them. Repair may change only the patch's cells and
   nets, and another incremental route follows it.
#. The stage stops on a router violation or on more than 200 added cells,
   and then fills, connects the supplies and writes the views.

Macros, pins, outline and every cell of the clock tree stay where they
are. ``eco.changes.rpt`` gives the cells added, removed and resized, the
nets routed again, each new flip-flop's clock leaf, enable net and chain
neighbours, and ``eco.scan.rpt`` the order of every chain. The sign-off
command's frozen check gives the official figures.

======================= =================== ===================
Figure                  ECO A               ECO B
======================= =================== ===================
copied cone             69 gates            97 gates
new flip-flops          6                   3
cells added             81                  105
cells removed           0                   9
cells moved             0                   0
nets routed again       140                 230
patch setup, before     +6.592 ns           +4.987 ns
patch setup, after      +3.299 ns           +1.928 ns
patch hold, before      +0.256 ns           +0.276 ns
patch hold, after       +0.188 ns           +0.151 ns
stage time, 4 threads   13 s                12 s
======================= =================== ===================

The figures come from the release run, ``make signoff`` on a clean checkout
of commit 2b81fb3, and the frozen check of its sign-off configurations. The patch's slack is the worst to or through
the new and altered cells at either corner, from the stage's own
extraction. ECO B's cone is larger than ECO A's because the read select of
``s_axil_rdata[1]`` is copied whole from the patched netlist and the old one
removed.

133 MHz grade
-------------

``make grade`` builds the 133 MHz grade in ``build/g133``. Revision B's
patched sources are copied to ``build/g133/src`` with the grade's design
description, which gives ``core_clk`` 7.50 ns, and are synthesized with the
grade's constraints (``constraints/sld_decoder_133.sdc``). The layout then
runs the base flow's stages in ``build/g133/flow``, with the same floorplan,
pins, grid, placement, scan and routing settings, so the outline, the pin
positions and the pin order come out as those of revision B by construction.
Each stage's inputs are the base stage's with the grade's netlist,
constraints and folder, and a stage runs again when their content changes,
as in the base flow. The base and ECO databases are not touched.

Only the clock tree stage differs (``flow/sld_decoder_133/cts.tcl``). The
SRAM clock pins are taken off their nets before the register tree is built,
and each group of SRAMs on one source clock then gets a branch of its own,
off the output of that clock's root buffer, built by a second run of the
tree builder for the branch nets alone. The thirteen SRAMs on ``core_clk``
share one branch, and the two reference-row SRAMs take one off the root of
the correspondence unit's gated clock. Constraints, repair and the other
settings of the stage are those of the base. The clock-gate placement and
the repair part are kept once, in ``flow/cts_gates.tcl`` and
``flow/cts_repair.tcl``, and both clock stage scripts source them.

=========================== ============ ========== ========= ==========
Point                       Placed cells Setup WNS  Setup TNS Hold WNS
=========================== ============ ========== ========= ==========
detailed placement          31,876       -0.12 ns   -47.30    ideal
after the tree and repair   33,056       +0.37 ns   0         +0.10 ns
global route, before repair 33,056       +0.42 ns   0         +0.04 ns
global route, repaired      33,398       +0.42 ns   0         +0.10 ns
detailed route, extracted   33,398       +0.38 ns   0         +0.05 ns
final, extracted            33,483       +0.38 ns   0         +0.10 ns
=========================== ============ ========== ========= ==========

At placement the clocks are ideal, so the SRAM read fails there as it did
without the branches. The final 33,483 cells are 19,457 logic cells, 4,622
inverters, 4,754 buffers, 4,191 registers and clock gates and 459 ties,
1,002 more than the base, mostly from repair at the shorter period. The
router left 0 violations and 0 antenna violations. ``make grade-paths``
gives the worst path of each class at placement, global route and on the
extracted layout (run records ``g133-first-placed`` and
``g133-sram-branch``). The figures come from ``make grade`` at commit
5a473e5, whose layout the release run of release 1.1 (commit cadbc29)
rebuilt byte for byte.

Compact derivative
------------------

``make compact`` builds the compact derivative in ``build/compact/flow``
from revision B's synthesized netlist (``build/eco/b/synth``) and revision
B's constraints. It runs the base flow's stages, and each stage reads the
design's settings through ``settings_file``, which takes a file from the
folder that ``FLOW_SETTINGS`` names, here ``flow/sld_decoder_compact``,
before the design's own. That folder holds only what differs from the base:

=================== ===============================================================
File                Contents
=================== ===============================================================
``setup.tcl``       the base settings, then the derivative's die and core
``floorplan.tcl``   stack field on the full core height, turned reference SRAMs,
                    previous-row SRAM on the south edge, pin centres and pitches
``pdn.tcl``         the base grid, then a grid for the turned SRAMs
``spares.tcl``      spare groups, read by the placement stage after the scan
                    chains are stitched
=================== ===============================================================

The stack field, the halos and the edge pins are placed by the procedures of
``flow/macro_field.tcl``, which the base floorplan uses too. Each stage's
inputs are the base stage's, with the derivative's netlist and folder and the
files of its settings folder that the stage reads, and a stage runs again
when their content changes. The released configurations' databases are not
touched.

The spares make one change to the shared checks. A spare flip-flop has its
clock pin tied low, so the timing setup check of the repair stage lists it
as an unclocked register. The check takes those lines out of its report only
when every listed pin is on a net driven by a tie cell, and stops the stage
on any other line as before.

=========================== ============ ========== ========= ==========
Point                       Placed cells Setup WNS  Setup TNS Hold WNS
=========================== ============ ========== ========= ==========
detailed placement          31,124       +0.69 ns   0         ideal
after the tree and repair   32,617       +0.96 ns   0         +0.10 ns
global route, before repair 32,617       +0.92 ns   0         -0.05 ns
global route, repaired      33,036       +0.92 ns   0         +0.10 ns
detailed route, extracted   33,076       +0.89 ns   0         +0.08 ns
final, extracted            33,076       +0.89 ns   0         +0.10 ns
=========================== ============ ========== ========= ==========

The final 33,076 cells are 18,427 logic cells, 4,657 inverters, 5,202
buffers, 4,221 registers and clock gates (30 of them spare flip-flops) and
569 ties, with the 330 spare cells and their 120 ties counted. The router
left 0 violations and 0 antenna violations, and the static drop is 0.26 %
on VDD and 0.11 % on VSS (``make compact-ir``). The stages took 31 s on 8
threads. ``make compact-paths`` gives the worst path of each class at
placement, global route and on the extracted layout, ``make
compact-congestion-png`` the usage of each gcell after the clock tree
(``doc/compact_congestion.png``) and ``make compact-layout-png`` the
layout picture (``doc/compact_layout.png``). The figures come from ``make
compact`` at commit 8a6acbc (run record ``compact-first-placed``).

Revision C, metal only
----------------------

Revision C is the compact derivative with ECO C, made on the derivative's
routed database without a change to any base layer. ``make eco-c`` runs
five stages in ``build/eco/c``, each again only when the content of its
inputs changes:

=============== ============================== ==============================================
Stage           Script                         Work
=============== ============================== ==============================================
``eco_logic``   ``flow/eco_spares.tcl``        spares taken and rewired, as the patch in
                                               ``flow/sld_decoder_compact/eco_c_patch.tcl``
                                               says, on ``build/compact/flow/final.odb``
``eco_route``   ``flow/eco_route.tcl``         the touched nets routed on Metal2 to Metal4,
                                               with every other net held
``eco_splice``  ``scripts/eco_splice.py``      the routed wiring put into the changed layout
``eco_finish``  ``flow/eco_spares_finish.tcl`` final database, netlist, extraction, timing,
                                               paths and scan chains
``gds``         ``flow/stream_gds.py``         GDS
=============== ============================== ==============================================

Patch on spare types
~~~~~~~~~~~~~~~~~~~~

The patch is written by hand in the spare groups' cell types, since no cell
can be added. Every net that it joins is found by a query from a register
of the RTL (its D or Q net, the gate that drives it or reads it), so the
script does not depend on the synthesized gate names.

================ ============================================== ===================================
Function         Logic                                          Spares
================ ============================================== ===================================
flag             D of ``match.index_ambiguous`` = NOT NAND(      ``nand2_1``, ``inv_1``
                 count, NOT ``k_valid``), where the count test
                 is the register's old data and NOT ``k_valid``
                 the gate that reads ``encode_first`` and
                 ``previous_usable``
clear strobe     NOR(STATUS write term, NOT data bit 2), the     ``a22oi_1``, ``nor2_1``,
                 write term (low active) being bit 1's and NOT   ``sdfrbpq_1``
                 data bit 2 a copy of bit 1's held-or-port
                 select with bit 2's inputs
sticky bit       NOR(core reset, A21OI(bit, NAND(strobe, NOT     ``inv_1``, ``nand2_1``,
                 phase), event)), as bit 1 is built, with the    ``a21oi_1``, ``nor2_1``,
                 event ``depth.ambiguous_event`` and the phase   ``sdfrbpq_1``
                 from the control clock gate's enable net
read select      NOR(NOT NAND3(the two terms of read value bit   ``nand2_1``, ``nand3_1``,
                 2, NAND(STATUS select, bit)), read enable)      ``inv_1``, ``nor2_1``
                 into the ``s_axil_rdata[2]`` hold gate in
                 place of its old value term
================ ============================================== ===================================

The flag's two terms are both decoded from the encode-stage registers and
set the index-stage register ``match.index_ambiguous``, whose output feeds
only the flag's pipeline to ``depth_flags[3]`` and the ambiguous event (and
its scan successor). Synthesis puts the control reset into the select of
held data or the port of bit 1's clear strobe, so bit 2's data term is a
spare AND-OR-invert with bit 1's select nets and bit 2's held and port data.
The read value of bit 2 is the AND pair of the AND-OR-invert that also
takes the read enable, so a NAND3 of that pair and the STATUS term, an
inverter and a NOR with the enable stand in for it. The phase is
``ctrl_clk_phase`` itself, behind its input buffer and two inverters, which
the control clock gate takes as its enable, and a spare inverter gives it
the polarity of bit 1's. The patch script checks the cell type and pins of
each gate that it taps and stops on a form it does not know. It takes both
forms that synthesis has given each gate (the ``k_valid`` gate a
``nor2b_1`` or its complement a ``nand2b_1``, bit 1's strobe a ``nor2b_1``
or a ``nor2_1``, the read value a ``nand2`` or the AND pair of an
``a21oi_1``), and the equivalence proofs judge the whole.

Each spare is the nearest free one of its type to the middle of the cells
that it joins, so a function can take cells of two groups. A spare is
passed over when another net's Metal1 or Metal2 wiring lies over one of
its pins, because that wiring is held and the router could not reach the
pin. The constant 1 of a flip-flop's ``RESET_B`` is the nearest net whose
value traces back to a tie-high cell, the ``RESET_B`` net of a neighbour.

Spares, leaves and chain places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== =================================== ===========================================
Function        Spares (distance)                   Joins
=============== =================================== ===========================================
flag            ``spare_crossing_36``, ``_34``      the crossing select, 69 and 66 um from the
                                                    flag register and its gates
clear strobe    ``spare_status_73``, ``_81``,       ``ctrl_clk`` leaf ``clknet_leaf_9__00961_``
                ``_88`` (56, 38 and 62 um)          (7 sinks, 8 after), chain 6 after
                                                    ``registers.residual_threshold[4]``
sticky bit      ``spare_status_77``, ``_67``,       ungated ``core_clk`` leaf
                ``_69``, ``_72``, ``_70`` (16 to    ``clknet_leaf_155_core_clk`` (7 sinks, 8
                24 um)                              after), chain 5 after
                                                    ``sequencer.row_disparity_offset[4]``
read select     ``spare_status_58``, ``_63``,       155 to 192 um from the read select
                ``_79``, ``_48``
=============== =================================== ===========================================

A flip-flop's leaf is the nearest one with fewer than 8 sinks of the branch
that clocks its reference register (bit 1's strobe register behind the
control clock gate, bit 1's register on the ungated ``core_clk``), because
the spare stays where it stands and a long branch breaks the clock slew
limit. The new flip-flop follows the nearest flip-flop of one of the
shortest scan chains whose output wiring stays below Via4, on its own leaf
or, when that leaf holds none, on another leaf of the same clock, so the
chains stay balanced within one flip-flop. The control leaves with room
hold flip-flops of chain 7 only, so the strobe's chain place is a
flip-flop of chain 6 on a neighbouring control leaf. Its scan enable is the
nearest scan enable net with fewer than 8 loads (``net5277`` for both), and
its ``RESET_B`` joins a neighbour's constant 1 (``net477`` and ``net466``).
The distances are from the middle of the cells that each spare joins, as
``build/eco/c/eco.spares.rpt`` gives them. Chains 5, 6 and 7 hold 524
flip-flops after the change and the other five 523. Fourteen of the 330
spares are taken, 2 of the 30 spare flip-flops among them, and 58 spares of
the types that the patch asked for were passed over with a pin under other
wiring.

Routing below the held layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router moves other nets' wires when it can, so the routing stage reads
the changed layout as DEF, turns every untouched net into a special net
whose wiring is special wiring, and routes only the touched nets, on Metal2
to Metal4. A net that loses a pin (the flag register's old data net, the two
chain links, the spares' tie nets) is routed again whole, and so is a net
that gains one, unless its wiring reaches Via4 or above. Such a net is held
like the others but for the wire segment on Metal2 to Metal4, at least 2 um
long, nearest to its new pins. A net of its own joins the new pins to a
block pin drawn on that segment, so the new wiring ends on the old wire
without a new cut over an old one, and the splice adds it to the net's
wiring. Three nets are so branched: the event ``depth.ambiguous_event``,
the phase and the core reset of the sticky bit. The router's reports
between a branch and its own net's held wiring (the segment's end vias on
the block pin) are one net in the layout and are set aside, and any other
violation stops the stage. A net that loses a pin and reaches Via4 stops
the logic stage, since it could not be routed again below the held layers.
The splice writes each whole net's new wiring, adds each branch to its
net's wiring, and stops if a net it expects is missing.

Expected changes are Metal1 to Metal4 and Via1 to Via3 on 44 nets, 41 routed
whole and three branched, and none
on Via4, Metal5, TopVia1 and TopMetal1, which the configuration's frozen
table holds. The old read value net of ``s_axil_rdata[2]`` loses its only
load and its wiring. No repair follows the change, since repair would add or
resize cells: the finish stage stops on a negative setup or hold slack at
either corner, and the antenna check of sign-off judges the new wiring, to
which no diode can be added. The derivative has no metal fill, so there is
none to keep. The dont_touch of the 14 spares and of the tie nets that they
leave is lifted while they are rewired, and the finish stage sets it again
on every unused spare gate and tie.

Low-power revision
------------------

``make lp`` builds the low-power revision in ``build/lp``. Revision B's
patched sources are copied to ``build/lp/src`` with the revision's own
patch (``eco/lp``), and synthesized with revision B's constraints, which
need no new line: the new gates' clocks are ``core_clk`` propagated through
the gates, and their enables are ordinary paths of ``core_clk``. The layout
runs the base flow's stages in ``build/lp/flow`` with the settings folder
``flow/sld_decoder_lp``, which holds only what differs from the base. The
floorplan, pins, grid, scan and routing settings are the base's, so the
outline, the pin positions and the pin order come out as those of revision
B by construction, and the scan chains are stitched by location into eight
chains balanced within one flip-flop, as in the base. The released
configurations' databases are not touched.

Clock tree
~~~~~~~~~~

The tree is built as in the base. Each clock gate is moved to the centre of
its registers before the tree is built, so that the buffers below a gate
run only when the gate is open, and the free-running part of the tree
reaches the 13 gates on ``core_clk``, the 12 stack-store SRAMs and the 19
flip-flops that stay ungated (the sequencer's control, the capture selects,
the sticky status bits and the reset register). The five write-bus and
reference gates of the stack writer sit behind the writer's own gate. The
SRAM clock advance of the base applies unchanged, so each SRAM is still
clocked one stage ahead of its hold registers, and a hold register's clock
now passes its parity's gate as well, which adds to the advance.

Placing the gates at the tree's root instead, with the whole distribution
below them, was weighed and not taken. The free-running part then still
has to reach the twelve stack-store SRAMs across the macro field and the
ungated flip-flops, and each enable would have to cross the die to its gate
within the cycle. The tree under the writer's gate, open in 95 % of the
cycles, would save little.

Sizing
~~~~~~

Standard cells above the smallest drive strength, outside the clock tree
and the flip-flops, draw 0.74 mW of the first layout's workload power
(2,083 cells, most of them ``sg13g2_buf_2`` and ``sg13g2_inv_2`` put in by
repair). Sizing all of them down would save at most about a third of their
internal power, about 0.2 mW, and would spend the setup margin that the
routed layout keeps. Power recovery by resizing is therefore not run.

Placement of the busiest nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-bus registers stay in their arrays at the mouths of the band
channels, as in the base (Placement). In the first layout the reference
slice registers, which now sit on a gate of their own, were placed by the
reference buffer at the far side of the field, so the write data drove a
net across the die on every beat. ``flow/sld_decoder_lp/anchors.tcl``
therefore runs the base anchors and then holds each reference slice
register whose input comes from a register held in the west strip 6 um west
of that register, FIRM through global placement. That takes 66 of the 73
(the data bits, and those address and half bits whose source is held); the
rest are left to the placer, and legalization moves any that land on
another cell. The long wire to the reference buffer then moves only on the
10.5 % of cycles that carry reference data.

Results
~~~~~~~

=========================== ============ ========== ========= ==========
Point                       Placed cells Setup WNS  Setup TNS Hold WNS
=========================== ============ ========== ========= ==========
detailed placement          29,447       +0.86 ns   0         ideal
after the tree and repair   31,488       +0.77 ns   0         +0.10 ns
global route, before repair 31,488       +0.88 ns   0         -0.07 ns
global route, repaired      32,224       +0.88 ns   0         +0.10 ns
detailed route, extracted   32,224       +0.77 ns   0         +0.08 ns
final, extracted            32,296       +0.77 ns   0         +0.09 ns
=========================== ============ ========== ========= ==========

The final 32,296 cells are 17,600 logic cells, 4,467 inverters, 5,572
buffers, 4,203 registers and clock gates and 454 ties, 362 fewer than
revision B, since the write-bus and reference registers lost their load
multiplexers to the gates. The clock tree has 907 buffers against revision
B's 1,036. Its insertion delay at the slow corner is 2.26 ns on average
over the registers against 1.89 ns, because most registers now sit one gate
and a branch below the free-running tree, and the spread is 0.37 ns against
0.27 ns. Global routing overflowed by 3 to 4 tracks of the reserve on as
many gcell edges, as the base does, and the router left 0 violations and 0
antenna violations. The figures come from ``make lp`` at commit 6289817,
whose layout release 1.4's release run rebuilt byte for byte, and its
stages took 34 s on 8 threads (``doc/lp_layout.png``, ``make lp-layout-png``).

Derivative on 1,024 x 64 SRAMs
------------------------------

``make sram1k`` builds the derivative on 1,024 x 64 SRAMs in
``build/sram1k``. The low-power revision's patched sources are copied to
``build/sram1k/src`` with the units of ``eco/sram1k`` in place of theirs, and
synthesized with revision B's constraints and the nine macros' Liberty. The
layout runs the base flow's stages in ``build/sram1k/flow`` with the
settings folder ``flow/sld_decoder_sram1k``, which holds its own setup
(the 1,024 x 64's LEF and Liberty at all three corners), floorplan, grid,
anchors and clock settings. The pins are placed by the base's rules and come
out at the low-power revision's positions and order, which the frozen check
of its sign-off confirms. The floorplan document's section on the
derivative gives the macro field and its sizes.

Grid
~~~~

The 1,024 x 64 has its supply pins as Metal4 strips along its south edge,
like the other macros. ``flow/sld_decoder_sram1k/pdn.tcl`` lays the base's
Metal5 and TopMetal1 straps and then counts, for every SRAM, the Metal4
supply strips that a via from a Metal5 strap reaches, and stops the stage
when a strip of any SRAM is left without one. On the derivative's layout
every strip of the nine SRAMs is reached (132 ``VDD`` and 68 ``VSS`` strips
in all). ``tests/cases/grid_bad_sram1k.sh`` runs the stage with settings
that leave strips unreached, and the stage must stop.

Placement
~~~~~~~~~

``flow/sld_decoder_sram1k/anchors.tcl`` puts each write-bus register that
feeds one band's SRAMs alone in an array at the west end of that band's
channel, and those that feed several bands in the west strip, FIRM through
global placement, so the buses of bands 1 and 2 cross the channels west of
them once, as registered wires. The reference slice registers are held
beside their write data as in the low-power revision. The hold registers
are left to the placer, which puts each band's in its own channel against
the ``A_DOUT`` pins of both halves. A region for each phase front over its
channel was tried and dropped, since the placer keeps every other cell out
of a region (run record ``sram1k-first-placed``).

Clock tree
~~~~~~~~~~

The tree is the low-power revision's, with its gates at the centres of their
registers, except for the six stack-store SRAMs. ``flow/sld_decoder_sram1k/
cts.tcl`` takes them off the register tree while it is built and then gives
them a branch of their own. The branch's buffer takes its clock from the
register tree's net that still keeps the SRAMs at least ``sram_advance``
(0.7 ns) ahead of their hold registers at the slow corner, the one nearest
the SRAMs, and stands beside that net's driver, so the tree's own wires keep
their length. The tree's levels lie about 0.2 ns apart, and on the layout
the branch takes ``clknet_leaf_0_core_clk`` and clocks the SRAMs 0.80 to
0.82 ns ahead at the slow corner (0.34 to 0.37 ns at the fast one). A branch
off the root buffer, as in the 133 MHz grade, would clock them 1.73 to
1.75 ns ahead, all of it taken from the SRAMs' inputs, and the low-power
revision's one tree level gave 0.15 to 0.28 ns, which left the read at
+0.002 ns (run record ``sram1k-clock-branch``). The reference and
previous-row SRAMs keep the one level.

Results
~~~~~~~

=========================== ============ ========== ========= ==========
Point                       Placed cells Setup WNS  Setup TNS Hold WNS
=========================== ============ ========== ========= ==========
detailed placement          30,040       +0.01 ns   0         ideal
after the tree and repair   not noted    +0.58 ns   0         +0.10 ns
global route, repaired      not noted    +0.61 ns   0         not noted
final, extracted            31,908       +0.64 ns   0         +0.11 ns
sign-off                    31,908       +0.654 ns  0         +0.093 ns
=========================== ============ ========== ========= ==========

The figures come from ``make sram1k`` at commit 7116616 and the sign-off
run on that layout (run records ``sram1k-clock-branch`` and
``sram1k-signoff``). The routed layout met every path, so the closure on
the routed database had nothing to repair: stage 8's repair of the
extracted layout found no setup or hold violation and only padded 111
endpoints that meet hold narrowly (79 hold buffers, 33 cells resized), and
no ECO stage is run.
