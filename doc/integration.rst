Integration
===========

``sld_decoder`` is delivered as a hardened block for the vision SoC, placed
beside the frame-fetch engine so that its west stack link abuts it. The block
is 3,069.60 um by 1,916.46 um, with its long side east to west. Its signal
pins lie on the four edges on Metal2 and Metal3, its supply pins are TopMetal1
straps over the whole core, and it uses no layer above TopMetal1. Three revisions ship: the base design, revision A (the base with ECO A)
and revision B (revision A with ECO B). They share the outline, the pins, the
macros and the clock tree, and differ only in the logic of their engineering
changes. Release 1.1 adds a 133 MHz grade of revision B in the same outline,
and release 1.2 a compact derivative of revision B for a second SoC, each
described in its own section below. The figures below come from the release run of release 1.5,
``make signoff`` on a clean checkout of commit e813f59 (run record
``runs/release-1.5.rst``).

Clocks and resets
-----------------

``core_clk`` is the only clock port. The control clock is made inside the
block by a clock gate on ``core_clk``, opened by ``ctrl_clk_phase``. The
chip's clock controller must drive ``ctrl_clk_phase`` from a ``core_clk``
register, high in the core cycle that ends with a rising edge of the
fabric's control clock, as the waveform in the interface specification
(section Clocks) shows. The fabric's control clock must be divided from the
same core clock and balanced with the block's control clock, whose
registers see it 0.022 ns after the core clock's registers at the slow
corner (mean arrivals of 1.889 and 1.867 ns).

Both resets are synchronous and active low. ``core_rst_n`` must be driven
from the ``core_clk`` domain and ``ctrl_rst_n`` from the control clock's
domain. Each is registered once inside the block, and either may be
asserted alone. ``ctrl_rst_n`` is the reset of the AXI4-Lite interface
(ARESETn), so the fabric's master must be reset with it. A control reset
drops the half of a write that the block holds, and a master that carried
on would pair the other half with its next write (interface specification,
section Resets).

The port budgets count from the clock arrival at the block's own
registers, not from the ``core_clk`` pin. The chip's clock tree must
therefore reach ``core_clk`` early by the block's insertion delay, so that the
block's registers and the chip's registers that talk to it are clocked
together. The timing views carry that delay as clock tree arcs. The arrivals
below are those of the base at its port reference register, with the 5 %
derate, as the hand-off constraints give them. Revision A's lie within 1 ps
of them, revision B's within 2 ps for ``core_clk`` and 5 ps for
``ctrl_clk``.

======== ======== ========== =========== ==========
Corner   Clock    Mean (ns)  Early (ns)  Late (ns)
======== ======== ========== =========== ==========
slow     core_clk 1.867      1.773       1.960
slow     ctrl_clk 1.889      1.795       1.984
typical  core_clk 1.171      1.112       1.229
typical  ctrl_clk 1.193      1.133       1.252
fast     core_clk 0.780      0.741       0.819
fast     ctrl_clk 0.800      0.760       0.840
======== ======== ========== =========== ==========

Port budgets
------------

The block was closed against the budgets of its sign-off limits
(``signoff/sld_decoder.limits.toml``). The chip must keep the other side of
each budget. Every input and output delay is a maximum counted from the
clock arrival at the port registers, with a minimum of 0 ns. In the hand-off
constraints a maximum input delay and a minimum output delay count from the
late arrival above, the others from the early one. Setup uncertainty is 0.26
ns, hold uncertainty 0.05 ns, and every delay is derated by 5 % either way.

================================================ ===== ======== ======== ========== =========== ======
Ports                                            Mode  Clock    Period   Input (ns) Output (ns) Load
================================================ ===== ======== ======== ========== =========== ======
``stack_*``                                      func  core_clk 8.62 ns  3.5        3.5         10 fF
``depth_*``                                      func  core_clk 8.62 ns  \-         3.9         10 fF
``s_axil_*``                                     func  ctrl_clk 17.24 ns 8.6        8.6         20 fF
``ctrl_rst_n``                                   func  ctrl_clk 17.24 ns 8.6        \-          \-
``core_rst_n``, ``ctrl_clk_phase``, ``scan_*``   func  core_clk 8.62 ns  4.3        4.3         10 fF
every port                                       shift core_clk 40 ns    10.0       10.0        10 fF
================================================ ===== ======== ======== ========== =========== ======

Every input is driven by ``sg13g2_buf_4`` in these budgets. The port
registers of each clock lie within 0.099 ns of its mean arrival, where at
most 0.5 ns is allowed.

The views give each port's arcs with the block's own clock tree included.
Clock to output over all outputs:

======== ============= ============= ============= ============= ============= =============
Corner   Base, first   Base, last    A, first      A, last       B, first      B, last
======== ============= ============= ============= ============= ============= =============
slow     2.314         3.791         2.315         3.791         2.318         3.791
typical  1.454         2.296         1.455         2.296         1.457         2.296
fast     0.972         1.455         0.972         1.455         0.973         1.455
======== ============= ============= ============= ============= ============= =============

The figures are in ns. A timing view carries no on-chip derate in its clock
to output arcs, while its setup and hold arcs include it. A top must derate
the block's cell delays by 5 % either way, as the hand-off constraints do.
Without that derate the outputs of release 1.0's views (commit 2b81fb3) read
0.12 to 0.16 ns optimistic at the slow corner.

Supplies
--------

``VDD`` and ``VSS`` are the only supply pins. Both are vertical TopMetal1
straps 4.0 um wide that span the core, VDD and VSS alternating every 18.9
um, so each net has a strap every 37.8 um (80 straps of each). ``VSS`` has
four shorter pieces over a column gap of the macro field as well. The SRAMs'
array and periphery supplies are joined to ``VDD`` inside the block.

TopMetal2 is left to the chip. The chip joins the block by TopMetal2 straps
across the TopMetal1 pins, with vias only and no metal of its own on
TopMetal1. The abstract blocks Metal1 to TopMetal1 over the whole outline,
so chip wires may cross the block on TopMetal2 alone.

The limits give the whole static IR-drop budget of 3 % of each rail (36 mV
at 1.2 V) to this single level, and the block was judged with its TopMetal1
pins as ideal sources. The drop of the chip's grid from its pads down to
these pins is not included and must be budgeted by the chip on top of the
block's. At the typical corner with 10 % activity (92 mW, of which the SRAMs
draw 61 mW) the block drops 0.14 % on VDD and 0.20 % on VSS (``make ir``).
The sign-off command's drop on its workload (33.3 mW) is 0.029 % and
0.047 %.

Scan
----

The base holds 8 scan chains of 522 flip-flops each, 4,176 in all, and every
flip-flop is on a chain. Each engineering change puts its new flip-flops into
the chain nearest them, so revision A has 4,182 flip-flops with chains 2 and
5 at 523 and 527, and revision B 4,185 with chains 2, 3, 5 and 7 at 523,
523, 527 and 524. The order of every chain of a revision is in its ECO report. Chain i runs from ``scan_in[i]`` to
``scan_out[i]`` without inversion. With ``scan_en`` high, every flip-flop
shifts on ``core_clk`` at 25 MHz and every clock gate is forced open,
the control clock gate included. ``scan_en`` must be low in functional mode.
It reaches its 4,182 pins through the block's own buffer tree.

Every chain ends on a flip-flop with a synchronous reset, so ``scan_out`` is
known after the core reset in functional mode. The timing views model the
functional mode with ``scan_en`` held low, so ``scan_en`` has no arc in them.
Shift timing at the chip follows the shift budgets above.

Hand-off files
--------------

``make handoff`` writes the views of every revision into a folder of its
own, ``build/handoff/base``, ``build/handoff/a`` and ``build/handoff/b``,
from the base layout (``build/flow``) and the two ECO layouts
(``build/eco/a``, ``build/eco/b``), and checks them. A revision whose layout
is missing stops ``make handoff``. ``make handoff-base``, ``handoff-a`` and
``handoff-b`` build one revision, and ``make handoff-check`` runs the checks
alone. Each part is rebuilt only when the content of its inputs changes.
Every folder holds the files below, with ``SHA256SUMS`` beside them.

===================================== ==========================================================
File                                  Contents
===================================== ==========================================================
``sld_decoder.gds``                   the layout, with the cells' and SRAMs' own layouts merged
``sld_decoder.lef``                   abstract: outline, 219 signal pins with their antenna
                                      figures, ``VDD`` and ``VSS`` on TopMetal1, Metal1 to
                                      TopMetal1 blocked over the outline
``sld_decoder.pins``                  pin order: edge, order from the west or south end, pin,
                                      layer and position along the edge (um)
``sld_decoder.v``                     final netlist with the scan chains, without fill cells
``sld_decoder_<corner>.lib``          timing view of the functional mode at the slow (1.08 V,
                                      125 C), typical (1.20 V, 25 C) or fast corner (1.32 V,
                                      -40 C, SRAMs at -55 C)
``sld_decoder_<corner>.spef``         extracted wires, capacitance scaled by 1.12 (slow), 1.00
                                      (typical) or 0.88 (fast)
``sld_decoder_func_<corner>.sdc``     functional constraints with the port budgets as figures
``sld_decoder_shift_<corner>.sdc``    scan shift constraints with the port budgets as figures
===================================== ==========================================================

Each timing view is written in a session that loads only its own corner,
from the functional constraints without their ``set_driving_cell`` lines.
With several corners loaded a fast view can take the slow corner's clock to
output, and a driving cell on the clock port would be counted into every
arc.

The project's own constraints take their port budgets from the sign-off
command's helper, which names a reference register at the mean clock arrival.
The hand-off constraints give the same budgets as plain figures against the
clock, so that they read in any timing tool. A script writes them from the
routed layout with each corner's extraction, one file for each mode and
corner, with the reference register and its arrivals in a comment. Budgets on
``ctrl_clk`` carry ``-source_latency_included``, because the control clock is
generated at a clock gate inside the block and the figures already hold the
insertion up to that gate. The control clock is found through its gate by
query, so these files read against the block's netlist, not its timing view.

================================================== ==========================================
Check                                              Result, each revision
================================================== ==========================================
files against ``SHA256SUMS``                       16 of 16
abstract read back, outline                        3,069.60 x 1,916.46 um, equal to the die
signal pins of the abstract against the netlist    219 of 219
``VDD`` and ``VSS`` pin shapes                     80 and 84, TopMetal1 alone
pins of the pin order file against the abstract    219 of 219
each timing view, ports                            219 of 219, each corner
clock to output, fast under typical under slow     yes, earliest and latest
worst port slack, hand-off files against layout    within 3 ps, tolerance 20 ps
================================================== ==========================================

The port check takes the worst setup and hold slack of each port group
(stack inputs, ``stack_ready``, depth outputs, AXI4-Lite inputs and outputs,
south inputs, scan outputs) at each corner and mode three ways: from the
routed layout with its extraction and the project's constraints, as sign-off
times it; from the same layout with the hand-off constraints; and from the
timing view in a top of its own with the hand-off constraints, in which the
control clock is defined at the clock port with the gate's edges. The scan
shift mode has no timing view, so only the layout with the hand-off
constraints is compared there. With a register as reference, sign-off also
credits the clock path that a launching register shares with the reference
register, which a plain figure cannot carry. The hand-off files are
therefore compared with the layout's slack less that credit, and read the
outputs more pessimistically than sign-off by it, at most 0.164 ns on
``s_axil_*`` at the slow corner. The check fails on a slow SDC written with
the mean arrival in every budget (``make handoff-check-bad``), which on
release 1.0's base views (commit 2b81fb3) was 85 to 98 ps off in each of
the 14 groups.

============== ===== ====== ====== ====== ======
Ports          Check Layout Credit Plain  View
============== ===== ====== ====== ====== ======
stack inputs   setup 2.194  0.000  2.194  2.195
stack inputs   hold  0.358  0.000  0.358  0.357
stack_ready    setup 2.995  0.046  2.949  2.948
stack_ready    hold  1.276  0.046  1.230  1.231
depth outputs  setup 2.851  0.077  2.773  2.772
depth outputs  hold  0.617  0.046  0.572  0.573
AXI inputs     setup 4.442  0.000  4.442  4.441
AXI inputs     hold  0.340  0.000  0.340  0.339
AXI outputs    setup 7.496  0.163  7.333  7.331
AXI outputs    hold  0.458  0.164  0.294  0.295
south inputs   setup 1.480  0.000  1.480  1.480
south inputs   hold  0.362  0.000  0.361  0.360
scan outputs   setup 1.788  0.046  1.742  1.741
scan outputs   hold  1.179  0.046  1.133  1.134
============== ===== ====== ====== ====== ======

The table gives the base at the slow corner in the functional mode, in ns.
The largest distance from the layout's slack less its credit, over all
groups, is 2, 1 and 1 ps at the slow, typical and fast corners for the base,
1, 1 and 1 ps for revision A and 3, 3 and 3 ps for revision B. Each
``check_ports.log`` in the hand-off folders holds every table.

OpenSTA 3.1.0, run by hand on the slow hand-off SDC of release 1.0 (commit
2b81fb3), gave the same slack on
the ``core_clk`` ports and in the shift mode, and 0.135 ns more on the
``ctrl_clk`` ports, since it credits the shared clock path up to the
control clock's gate even with ``-source_latency_included``. The views were
not compared with flat timing of the block inside a chip, and no chip-level
DRC or LVS was run with the abstract.

133 MHz grade
-------------

The 133 MHz grade is revision B laid out again for a ``core_clk`` of 7.50 ns
and a control clock of 15.00 ns. It has the same outline, pins, pin order,
supply pins, layers and scan hookup as revision B, so it takes revision B's
place in the SoC unchanged, and its function is revision B's cycle for
cycle, with the same latency of 1,054 cycles. Its cells, clock tree and
wires are its own, so its views differ from revision B's and must be used
with it. ``make handoff-g133`` writes them to ``build/handoff/g133`` from
the grade's layout (``build/g133/flow``), with the same files and checks as
the other revisions. The figures below come from the release run of release
1.5, ``make signoff`` on a clean checkout of commit e813f59 (run record
``runs/release-1.5.rst``).

The grade's clock insertion is longer than revision B's, except for the
control clock at the fast corner, so the chip's clock tree must be balanced
to these arrivals at the grade's port reference registers, taken from its
hand-off constraints with the 5 % derate:

======== ======== ========== =========== ==========
Corner   Clock    Mean (ns)  Early (ns)  Late (ns)
======== ======== ========== =========== ==========
slow     core_clk 1.948      1.850       2.045
slow     ctrl_clk 1.949      1.852       2.047
typical  core_clk 1.212      1.151       1.272
typical  ctrl_clk 1.216      1.155       1.276
fast     core_clk 0.794      0.754       0.834
fast     ctrl_clk 0.792      0.752       0.831
======== ======== ========== =========== ==========

================================================ ===== ======== ======== ========== =========== ======
Ports                                            Mode  Clock    Period   Input (ns) Output (ns) Load
================================================ ===== ======== ======== ========== =========== ======
``stack_*``                                      func  core_clk 7.50 ns  3.05       3.05        10 fF
``depth_*``                                      func  core_clk 7.50 ns  \-         3.40        10 fF
``s_axil_*``                                     func  ctrl_clk 15.00 ns 7.5        7.5         20 fF
``ctrl_rst_n``                                   func  ctrl_clk 15.00 ns 7.5        \-          \-
``core_rst_n``, ``ctrl_clk_phase``, ``scan_*``   func  core_clk 7.50 ns  3.75       3.75        10 fF
every port                                       shift core_clk 40 ns    10.0       10.0        10 fF
================================================ ===== ======== ======== ========== =========== ======

The budgets are those of the grade's sign-off limits
(``signoff/sld_decoder_133.limits.toml``), counted as for the other
revisions. The SRAMs are clocked from branches of their own, ahead of the
registers, but no port path touches an SRAM, so the port skew is that of the
register tree. Clock to output over all outputs is 2.342 to 3.972 ns at the
slow corner, 1.462 to 2.395 ns at the typical one and 0.958 to 1.496 ns at
the fast one. The hand-off files' port slack lies within 3, 2 and 2 ps of the
layout's at the slow, typical and fast corners, against the tolerance of
20 ps. The scan chains hold 4,185 flip-flops, seven of 523 and chain 7 of
524, in an order of their own.

Compact derivative
------------------

The compact derivative is revision B laid out again for a second SoC with a
smaller slot. The block is 2,582.40 um by 1,614.06 um, with its long side
east to west, and its function, constraints, port budgets, layers and scan
hookup are those of revision B. Its ports and the order of the pins along
each edge are revision B's, but the positions are its own: the stack link is
centred on the middle of the west edge, the depth stream lies on the east
edge 628 to 773 um from the south corner, the AXI4-Lite pins lie on the north
edge over the logic column at a pitch of 2.88 um, from 1,771 to 2,073 um,
and the south pins lie in a 38.4 um group at a pitch of 1.92 um, from 925 to
963 um. ``build/handoff/compact/sld_decoder.pins`` gives every position.
``make handoff-compact`` writes its views to ``build/handoff/compact`` from
its layout (``build/compact/flow``), with the same files and checks as the
other revisions. The figures below come from the release run of release
1.5, ``make signoff`` on a clean checkout of commit e813f59 (run record
``runs/release-1.5.rst``).

Its clock tree is its own, so the chip's clock tree must be balanced to
these arrivals at its port reference registers, taken from its hand-off
constraints with the 5 % derate:

======== ======== ========== =========== ==========
Corner   Clock    Mean (ns)  Early (ns)  Late (ns)
======== ======== ========== =========== ==========
slow     core_clk 1.909      1.814       2.005
slow     ctrl_clk 1.874      1.789       1.977
typical  core_clk 1.186      1.126       1.245
typical  ctrl_clk 1.170      1.116       1.234
fast     core_clk 0.768      0.730       0.807
fast     ctrl_clk 0.764      0.729       0.805
======== ======== ========== =========== ==========

Clock to output over all outputs is 2.184 to 3.781 ns at the slow corner,
1.367 to 2.289 ns at the typical one and 0.902 to 1.434 ns at the fast one.
The hand-off files' port slack lies within 11, 10 and 7 ps of the layout's at
the slow, typical and fast corners, against the tolerance of 20 ps. The scan
chains hold the 4,185 flip-flops of revision B, seven of 523 and chain 7 of
524, in an order of their own. The 30 spare flip-flops are on no chain.


Revision C of the compact derivative
------------------------------------

Revision C is the compact derivative with ECO C (specification, section ECO
C, ambiguous status), made in metal only from the derivative's spare cells.
Its outline, pins, pin order, ports, constraints and port budgets are the
derivative's, and every cell stands where the derivative has it, so the
chip can take revision C's GDS in the derivative's place without a change to
its own layout. ``make handoff-c`` writes its views to ``build/handoff/c``
from its layout (``build/eco/c``), with the same files and checks as the
other revisions.

Against the compact derivative, these masks change:

=================== ============================================================
Masks               Change
=================== ============================================================
Metal1, Via1        new connections onto the pins of 14 spare cells and of the
                    cells that the rewired nets join
Metal2, Via2,       the wiring of 41 nets routed again and of three branches
Metal3, Via3,
Metal4
every other layer   none: the base layers (wells, diffusion, poly, contacts),
                    Via4, Metal5, TopVia1 and TopMetal1 are the derivative's
=================== ============================================================

Its clock tree keeps the derivative's cells, but two leaves carry a new
flip-flop and the control clock's leaf ``clknet_leaf_9__00961_`` is routed
again, so the chip balances to revision C's own arrivals at its port
reference registers, from its hand-off constraints with the 5 % derate
(release run of release 1.5 at commit e813f59, ``runs/release-1.5.rst``):

======== ======== ========== =========== ==========
Corner   Clock    Mean (ns)  Early (ns)  Late (ns)
======== ======== ========== =========== ==========
slow     core_clk 1.910      1.814       2.005
slow     ctrl_clk 1.890      1.805       1.995
typical  core_clk 1.186      1.127       1.245
typical  ctrl_clk 1.179      1.125       1.244
fast     core_clk 0.768      0.730       0.807
fast     ctrl_clk 0.769      0.734       0.811
======== ======== ========== =========== ==========

The control clock's mean arrives 16 ps later at the slow corner than in the
derivative (1.874 ns). The hand-off files' port slack lies within 11 ps of
the layout's at the slow corner, against the tolerance of 20 ps.

The sign-off command's frozen check compares the final layout with the
derivative's: no cell is added, removed, moved or resized, and the wires and
vias on Via4, Metal5, TopVia1 and TopMetal1 are unchanged. The new
flip-flops join scan chains 5 and 6, so chains 5, 6 and 7 hold 524
flip-flops and the other five 523, and the 28 unused spare flip-flops stay
on no chain.

Low-power revision
------------------

The low-power revision is revision B with twelve more clock gates
(specification, section Low-power revision), laid out again in revision B's
outline, and it takes revision B's place in the first SoC at its next
tape-out. Its ports, pin positions, pin order, supply pins, layers,
constraints, port budgets and scan ports are those of revision B, and at its
ports it behaves as revision B cycle for cycle, with the same latency of
1,054 cycles. Its cells, clock tree and wires are its own, so the chip must
use its views and not revision B's. ``make handoff-lp`` writes them to
``build/handoff/lp`` from its layout (``build/lp/flow``), with the same
files and checks as the other revisions.

The figures below come from its layout of release 1.5 (final DEF SHA-256
``23f179a3``), built with its hand-off views by ``make signoff`` on a clean
checkout of commit e813f59 (run record ``runs/release-1.5.rst``), and are
compared with revision B's layout of the same run. Its hand-off check
passed every line with the port slack within 4, 3 and 3 ps of the layout at
the slow, typical and fast corners, as below.

Clock arrivals
~~~~~~~~~~~~~~

Most registers now sit below a clock gate and a branch of their own under
the free-running tree, so the clock reaches them later than in revision B.
At the slow corner the mean insertion delay over the registers is 2.01 ns
against 1.87 ns, and the spread of ``core_clk`` is 0.27 ns against 0.23 ns
(final clock report of ``make lp``, against revision B's ECO clock report).
The chip's clock tree must be balanced to the revision's own arrivals at its
port reference registers, taken from its hand-off constraints with the 5 %
derate (``make handoff-lp``, and ``make handoff-b`` for revision B):

======== ======== ========== =========== ========== ===================
Corner   Clock    Mean (ns)  Early (ns)  Late (ns)  Revision B mean (ns)
======== ======== ========== =========== ========== ===================
slow     core_clk 2.006      1.906       2.106      1.869
slow     ctrl_clk 1.937      1.842       2.036      1.894
typical  core_clk 1.256      1.193       1.319      1.172
typical  ctrl_clk 1.214      1.153       1.275      1.195
fast     core_clk 0.828      0.786       0.869      0.781
fast     ctrl_clk 0.803      0.763       0.844      0.802
======== ======== ========== =========== ========== ===================

Clock to output over all outputs is 2.339 to 3.627 ns at the slow corner
(revision B 2.318 to 3.791 ns), 1.467 to 2.211 ns at the typical one (1.457
to 2.296 ns) and 0.974 to 1.410 ns at the fast one (0.973 to 1.455 ns).

Port slack
~~~~~~~~~~

The hand-off check of ``make handoff-lp`` passed every line. The hand-off
files' port slack lies within 4, 3 and 3 ps of the layout's at the slow,
typical and fast corners, against the tolerance of 20 ps. Worst slack of
the routed layout with the project's constraints, at the slow corner in the
functional mode, in ns:

============== ===== ========== =========
Ports          Check Revision B Low-power
============== ===== ========== =========
stack inputs   setup 2.191      1.928
stack inputs   hold  0.358      0.479
stack_ready    setup 2.995      3.435
stack_ready    hold  1.276      0.931
depth outputs  setup 2.858      2.832
depth outputs  hold  0.619      0.408
AXI inputs     setup 4.327      4.367
AXI inputs     hold  0.345      0.378
AXI outputs    setup 7.511      6.653
AXI outputs    hold  0.457      0.454
south inputs   setup 0.855      1.141
south inputs   hold  0.361      0.597
scan outputs   setup 1.790      2.110
scan outputs   hold  1.184      1.017
============== ===== ========== =========

Every group keeps positive slack in both modes at all three corners. The
smallest is the hold slack of the AXI4-Lite outputs in the shift mode at the
fast corner, 0.090 ns against revision B's 0.144 ns, both with the budget's
minimum output delay of 0 ns.

Scan
~~~~

The scan chains hold revision B's 4,185 flip-flops, seven chains of 523 and
chain 7 of 524, stitched by location in an order of their own (``make
lp``). Every new clock gate has ``scan_en`` on its test enable, so with
``scan_en`` high every flip-flop shifts on ``core_clk``, as in revision B.

Power and supplies
~~~~~~~~~~~~~~~~~~

On the testbench's workload run of 209,714 ns the revision draws 25.68 mW
at the typical corner in release 1.5's run, against the specification's
limit of 30.0 mW. Of it, the clock tree draws 4.72 mW, the SRAMs 4.80 mW
and leakage 0.013 mW. The run record ``lp-power`` breaks the layout of
release 1.4 down by class and unit. In
release 1.5's run revision B draws 33.38 mW on the same workload, of which
the clock tree draws 7.10 mW and the SRAMs 4.81 mW.

The supply pins and the grid are revision B's. ``make lp-ir`` gives a
static drop of 0.14 % on ``VDD`` and 0.28 % on ``VSS`` at the typical
corner with 10 % activity on every net (93.9 mW), against the base's 0.14 %
and 0.20 % at 92 mW (section Supplies) and the limit of 3 % of each rail
for this level. The chip's own drop down to the pins is budgeted on top, as
for the other revisions.

Derivative on 1,024 x 64 SRAMs
------------------------------

The derivative on 1,024 x 64 SRAMs is the low-power revision with its stack
store on six ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (specification, section
Derivative on 1,024 x 64 SRAMs), laid out again in the same outline, and it
takes the low-power revision's place in the first SoC. Its ports, pin
positions, pin order, constraints, port budgets and scan ports are the
low-power revision's, its TopMetal1 supply straps lie at the same
positions, and at its ports it behaves as the low-power revision cycle for
cycle, with the same latency of 1,054 cycles. Its cells, macros, clock tree
and wires are its own, so the chip must use its views. ``make
handoff-sram1k`` writes them to ``build/handoff/sram1k`` from its layout
(``build/sram1k/flow``), with the same files and checks as the other
revisions, and the check passed every line with the port slack within 7, 7
and 6 ps of the layout at the slow, typical and fast corners. The figures
below come from its layout (final DEF SHA-256 ``94409207``) and views of the
release run of release 1.5, ``make signoff`` on a clean checkout of commit
e813f59 (run record ``runs/release-1.5.rst``).

Macros and their test
~~~~~~~~~~~~~~~~~~~~~

The block holds nine macros instead of fifteen: six 1,024 x 64 in the stack
store, the two 256 x 64 of the reference buffer and the 512 x 64 of the
previous-row buffer, 1,920,140 um2 against 2,137,692 um2. As in every
revision, the wrappers tie each macro's BIST inputs off, its bit mask to all
ones and ``A_DLY`` to 1, and no macro pin is a port of the block, so the
block offers no memory test access of its own, and a chip that tests the
macros through a wrapper of its own sees six fewer of them. The
1,024 x 64's GDS and LEF come from the kit, as the others' do, and the
block's GDS holds them by reference to the kit's cells.

Clock arrivals
~~~~~~~~~~~~~~

The stack SRAMs hang on a branch of their own, and the register tree, which
no longer carries them, is deeper, so the registers are clocked later than
in the low-power revision. The chip's tree must be balanced to the
derivative's own arrivals at its port reference registers, from its
hand-off constraints with the 5 % derate:

======== ======== ========== =========== ========== ====================
Corner   Clock    Mean (ns)  Early (ns)  Late (ns)  Low-power mean (ns)
======== ======== ========== =========== ========== ====================
slow     core_clk 2.210      2.100       2.321      2.006
slow     ctrl_clk 2.175      2.066       2.284      1.937
typical  core_clk 1.377      1.309       1.446      1.256
typical  ctrl_clk 1.366      1.297       1.434      1.214
fast     core_clk 0.900      0.855       0.945      0.828
fast     ctrl_clk 0.903      0.858       0.949      0.803
======== ======== ========== =========== ========== ====================

Clock to output over all outputs is 2.567 to 3.976 ns at the slow corner
(low-power revision 2.339 to 3.627 ns), 1.609 to 2.413 ns at the typical
one (1.467 to 2.211 ns) and 1.066 to 1.522 ns at the fast one (0.974 to
1.410 ns). In the sign-off of run record ``sram1k-signoff`` the port skew
at the port registers was 0.080 ns (low-power revision 0.188 ns).

Port slack
~~~~~~~~~~

Worst slack of the routed layout with the project's constraints, at the
slow corner in the functional mode, in ns:

============== ===== ========= =========
Ports          Check Low-power Derivative
============== ===== ========= =========
stack inputs   setup 1.928     1.684
stack inputs   hold  0.479     0.492
stack_ready    setup 3.435     2.727
stack_ready    hold  0.931     1.427
depth outputs  setup 2.832     3.062
depth outputs  hold  0.408     0.440
AXI inputs     setup 4.367     4.913
AXI inputs     hold  0.378     0.365
AXI outputs    setup 6.653     7.554
AXI outputs    hold  0.454     0.437
south inputs   setup 1.141     1.475
south inputs   hold  0.597     0.428
scan outputs   setup 2.110     2.718
scan outputs   hold  1.017     0.744
============== ===== ========= =========

Every group keeps positive slack in both modes at all three corners.

Scan
~~~~

The scan chains hold the derivative's 4,703 flip-flops in eight chains of
587 and 588, stitched by location (``make sram1k``). Every clock gate,
the ten new ones of the stack store included, has ``scan_en`` on its test
enable.

Power and supplies
~~~~~~~~~~~~~~~~~~

On the testbench's workload run of 209,714 ns the derivative draws 28.61 mW
at the typical corner, against the low-power revision's 25.58 mW and the
specification's limit of 30.0 mW (run record ``sram1k-signoff``). Of it,
the SRAMs draw 7.09 mW (4.80 mW) and the clock tree 4.91 mW (4.71 mW). The
sign-off analysis weighs an SRAM's access energy by its enable pins'
probabilities taken one at a time, which is below the macros' energy per
access times the accesses. Counted by the accesses and the typical
Liberty's energies, the six 1,024 x 64 draw about 5.2 mW more on the
workload than the twelve 512 x 64, and a chip's power budget should take
that figure.

The supply pins are TopMetal1 straps at the low-power revision's
positions, 4.0 um wide at a pitch of 37.8 um. Two ``VDD`` straps, at x =
989.16 and 1,803.12 um, have two more segments over the band macros, and a
``VSS`` segment of the low-power revision at x = 1,084.92 um is gone, so the
abstract counts 84 ``VDD`` and 80 ``VSS`` shapes against 80 and 84. The
sign-off command's static drop on its workload was 0.025 % on the worse
rail in the run of record ``sram1k-signoff``, and ``make sram1k-ir`` gives
0.14 % on ``VDD`` and 0.14 % on ``VSS`` at the typical corner with 10 %
activity on every net, against the low-power revision's 0.14 % and 0.28 %
and the limit of 3 % of each rail for this level.
