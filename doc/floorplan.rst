Floorplan
=========

``sld_decoder`` is laid out flat, as a 1.6 to 1 rectangle with its long side
east to west. The data enters on the west edge, is written into twelve
stack-store SRAMs in a macro field of three bands, is decoded in the channels
of those bands and in the east region, and leaves as depth pixels on the east
edge. The control interface is on the north edge and the clock, resets and
scan ports are on the south edge.

.. figure:: layout.png

   The routed design: the SRAMs by band, half and role, the standard cells
   in grey, the TopMetal1 and Metal5 straps faintly, the pins on their edges
   and the data flow from the stack link in the west to the depth stream in
   the east. Made by ``make layout layout-png`` at commit 0e6c79d. The
   figures in the tables below come from the layout of commit 8db9693,
   before the AXI4-Lite valids change laid the base out again.

Die and core
------------

Utilization is the area of the standard cells and the macros over the core
area. The outline was chosen at RTL freeze for 46 % from the synthesized
netlist of that freeze, in which every flip-flop is counted at the area of its
scan twin, because the scan swap follows in the same step. The die keeps a
margin of 40 sites (19.2 um) east and west and 5 rows (18.9 um) north and
south. Its height h solved

::

    (1.6 h - 2 * 19.2) (h - 2 * 18.9) = (cell area + macro area) / 0.46

and the core height was then rounded to whole rows of 3.78 um, the core width
to whole sites of 0.48 um. Since RTL freeze the die and core are fixed figures
in the floorplan settings, so a later netlist changes only the utilization,
which the floorplan report and ``make check-targets`` give.

================================= ==================================
Quantity                          Value
================================= ==================================
standard cells, with scan         479,486 um2
scan flip-flops                   4,176
macros, 13 of 512x64, 2 of 256x64 2,137,692 um2
core                              3,031.20 x 1,878.66 um (5.695 mm2)
die                               3,069.60 x 1,916.46 um
aspect                            1.602
starting utilization              46.0 %
utilization after placement       46.4 %
utilization after routing         46.9 %
================================= ==================================

The core origin lies on the cells' own grid, so the tracks start at the die
corner with a pitch of 0.48 um across and 0.42 um up on Metal1 to Metal5. The
TopMetal layers keep the pitches of the technology file. Signals are routed on
Metal2 to Metal5, and Metal1 serves only the cells' pins and rails.

Macro field
-----------

The field starts 250 um east of the core edge, which leaves the west strip to
the link registers, the stack writer and the write-bus registers. SRAM (h, i)
holds pattern rows 2i and 2i + 1 of half h, so band f takes i = 2f and 2f + 1,
with band 0 to the north. In each band the two macros of half 0 form the upper
row in R0, with their pins facing south, and the two of half 1 sit under their
twins in MX, with their pins facing north. The hold registers, the half select
and the phase front of the band fill the channel between them.

============================== ============ ==========================================
Dimension                      Value        Reason
============================== ============ ==========================================
west strip                     250 um       writer and write buses
macro keep-out (halo)          10 um        pin access, rows cut around each macro
column gap                     40 um        the only way north and south across the field
field width                    1,628.96 um  2 x 784.48 + 2 x 10 + 40
band channel                   140 um       four 64-bit read buses meet here
band                           522.68 um    2 x 191.34 + 140
gap between bands              30 um        backs of the macros, no pins
field height                   1,628.04 um  3 x 522.68 + 2 x 30
north strip                    138 um       55 % of the height left over
south strip                    113 um       45 % of the height left over
east region                    1,153 um     core width less the strip and the field
============================== ============ ==========================================

Macros are placed by their master and by their path in the netlist, not by
fixed instance names. Their x positions lie on the 0.48 um site grid and their
y positions on the 0.42 um track grid, so every channel is 140 um within one
track.

======================================= ====== ================== ========== ======
Macro                                   Orient x (um)             y (um)     Band
======================================= ====== ================== ========== ======
``store.g_half[0].g_macro[0]``, ``[1]`` R0     279.36, 1,103.52   1,568.28   0
``store.g_half[1].g_macro[0]``, ``[1]`` MX     279.36, 1,103.52   1,236.90   0
``store.g_half[0].g_macro[2]``, ``[3]`` R0     279.36, 1,103.52   1,015.56   1
``store.g_half[1].g_macro[2]``, ``[3]`` MX     279.36, 1,103.52   684.18     1
``store.g_half[0].g_macro[4]``, ``[5]`` R0     279.36, 1,103.52   462.84     2
``store.g_half[1].g_macro[4]``, ``[5]`` MX     279.36, 1,103.52   131.88     2
``match.reference[0].buffer``           R0     2,256.00           1,045.80   east
``match.reference[1].buffer``           MX     2,256.00           727.02     east
``unwrap.previous_row``                 MX     2,048.16           395.64     east
======================================= ====== ================== ========== ======

Positions are the lower left corners of the macros' outlines.

East region
-----------

The two reference SRAMs stand 10 um from the east core edge and face each
other across a 200 um channel, centred on the channel of the middle band. The
correspondence unit fills that channel, the reference write bus reaches it
straight from the middle band, and the channel opens east onto the depth
pins. The previous-row SRAM lies 140 um under the lower reference SRAM, with
its pins facing north to the unwrapper, which sits between the band exits and
the west mouth of the correspondence channel. It stands 150 um east of the
field, so that the channel of the south band stays open to the east.

Keep-outs
---------

Every macro has a hard placement blockage 10 um wide around it, and the rows
are cut there. Each gap between two bands is one hard blockage over the whole
field width, and each column gap one over the height of its macro row, both
taken from the macros as placed. The clock, reset and scan enable trees from
the south pins cross the field through the column gaps on Metal2 and Metal4,
because Metal5 over the macros is left to the grid and the macros block the
layers below. Every other wire between the bands has to stay out of the
column gaps, which is why the write buses are held at the channel mouths
(see Placement and scan). No soft blockage is needed at the channel mouths.
The global route after the clock tree ends without overflow, with 11 % of
the tracks that it may use in use. In the layout of commit 97263c5 its
tightest spot, in the middle channel, was at 86 % of what detailed routing
can fill. In the frozen layout, as rebuilt in the release run of 1.2, the
router gives its tightest spot at 88 %, at (2,419, 907) um in the east
region beside the reference SRAMs (record ``release-1.2``).

The crossing select and the status registers need room for two later ECOs of
about 200 cells each. The crossing-select registers (``match.index_*`` and
``match.operand_*``) and the status bit (``status.framing_error``) are placed
with 6 free sites on each side, and the floorplan check counts the free sites
within 30 um of these cells.

Pins
----

Each edge holds one interface, in reading order from its west or south end.
Pins sit on the tracks of their layer, at a fixed pitch around a centre.

====== ===================================================== ======= ===== ============================
Edge   Order                                                 Layer   Pitch Centre
====== ===================================================== ======= ===== ============================
west   ``stack_data[0]`` to ``[63]``, ``stack_valid``,       Metal3  8.4   middle band channel
       ``stack_first``, ``stack_frame``, ``stack_ready``
east   ``depth_valid``, ``depth_first``, ``depth_last``,     Metal3  6.3   correspondence channel
       ``depth_frame``, ``depth_flags[0]`` to ``[3]``,
       ``depth_disparity[0]`` to ``[15]``
north  write address, write data, write response, read       Metal2  4.8   die centre
       address and read data channels, each valid and ready
       first, then the bus from bit 0
south  ``scan_in[0]`` to ``[7]``, ``core_rst_n``,            Metal2  9.6   die centre
       ``ctrl_rst_n``, ``ctrl_clk_phase``, ``core_clk``,
       ``scan_en``, ``scan_out[0]`` to ``[7]``
====== ===================================================== ======= ===== ============================

Power grid
----------

The cells' Metal1 rails (0.44 um) reach vertical TopMetal1 straps through via
stacks. The TopMetal1 straps are the block's supply pins, 4.0 um wide, with
VDD and VSS alternating every 18.9 um, so each net has a strap every 37.8 um
(10 rows). Over every SRAM, horizontal Metal5 straps 2.0 um wide, one of each
net every 20 um, cross the macro's upright Metal4 pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` and join the TopMetal1 straps above them. Both
SRAM supplies go to VDD. Metal5 outside the macros is left to signals,
because straps there would run parallel to the rails and add no path to them.
Nothing is drawn on TopMetal2.

The budget is 3 % of 1.2 V, 36 mV on each rail. The sizes follow from the
currents at the typical corner.

================================ ============ ===========================================
Load                             Power        Source
================================ ============ ===========================================
SRAM accesses at full link rate  19.4 mW      Liberty energy per access, accesses per stack
one SRAM written every cycle     9.3 mW       80.0 pJ at 116 MHz, 7.7 mA
standard cells                   22.7 mW      placed netlist, 10 % activity
================================ ============ ===========================================

* Rails. Cells placed at the target density of 0.6 draw about 0.08 uA per um
  of rail. Between two stacks 37.8 um apart a Metal1 rail of 0.31 ohm/um
  drops i r L^2 / 8, about 5 uV, and each stack of about 10 ohm carries
  3 uA.
* TopMetal1. A strap of 4.0 um may carry 60 mA at the technology's limit of
  15 mA/um, more than the whole block's 35 mA. The width buys via cuts at
  each crossing rather than resistance.
* SRAMs. A macro written every cycle spreads 7.7 mA over its nine or ten
  Metal5 straps of each net, 0.9 mA each against a limit of 4 mA, and a strap
  fed every 37.8 um drops about 10 uV.

The drop is therefore set by single cells of high current, not by the grid's
span. A static analysis of the placed design at 10 % activity gave a worst
drop of 0.95 % on VDD and 0.62 % on VSS, both at the clock gate of the
correspondence unit, which drives all of that unit's registers until the
clock tree is built. With the straps at 75.6 um per net the same spot
dropped 1.2 % and 2.0 %, which is why the pitch was halved. On the routed
design, with extracted loads at the typical corner and 10 % activity, the
worst drop is 0.33 % on VDD and 0.29 % on VSS, both at clock buffers
(``make ir`` at commit 67854bc).

Placement and scan
------------------

Global placement is timing driven at a target density of 0.6. Two groups of
cells are put in place before it and held FIRM through it.

* Ties. The tied SRAM inputs (BIST inputs, bit mask and ``A_DLY``, 3,104
  pins) share tie cells, one for each run of up to 8 neighbouring pins of
  one value and one macro within 60 um, put just outside the keep-out in
  front of the pins. That gives 450 tie cells.
* Write buses. A write-bus register of the stack writer that feeds the
  SRAMs of one band alone is put in an array at the west mouth of that
  band's channel, and one that feeds the registers of several bands 30 um
  into the west strip. The branches of the buses to the outer bands then
  run north and south in the west strip instead of the column gaps.

The flip-flops are swapped for their scan twins before the power grid is
built, and after global placement they are stitched into 8 chains by location.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and ends on a flip-flop
with a synchronous reset, so that ``scan_out`` is known after reset in
functional mode. A flip-flop counts as reset when its data input is constant
while ``core_rst_n`` is low and the reset register is set, but not otherwise,
and when its data and the enables of the clock gates in front of it come only
from ports and other reset flip-flops. The 8 reset flip-flops nearest the scan
outputs become the chain ends, west to east for ``scan_out[0]`` to
``scan_out[7]``. The south strip holds no reset logic, so the ends are valid
bits of the pipelines about 0.9 mm north of the pins (the valid bits of the
band 0 phase front in the layout of commit 67854bc). A serpentine in strips 40
um high orders the other scan flip-flops and is cut into 8 runs of equal
length, so each chain stays in one part of the die and holds 522 flip-flops
with its end. ``scan_en`` reaches every scan flip-flop and every clock gate's
test enable through a tree of buffers that drive 8 pins each, built by
location before repair (600 buffers in 4 levels). Repair runs at the slow
corner with the functional constraints, the scan enable left free so that the
shift paths are timed too, and ends with detailed placement. The clock tree,
routing and the later repairs are described in the layout flow document.

The floorplan check (``make check-floorplan``) holds the placed DEF to this
document: utilization, aspect, macro orientation, grid and pin-facing, band
order and channels, keep-outs, pin edges and bus order, the 8 chains and
their balance, the scan enable, the ECO room, the routing layers and the
supply layers and pins. ``make check-floorplan-bad`` shows it failing on
copies with one SRAM turned, with a depth pin on the west edge, and with an
SRAM pushed off the grid onto its twin.

Compact derivative
------------------

.. figure:: compact_layout.png

   The routed compact derivative, drawn as the figure above. Made by ``make
   compact-layout-png`` at commit a08c220. ``doc/compact_congestion.png``
   shows the global route's usage of each gcell after the clock tree, made
   by ``make compact-congestion-png`` at the same commit.

The compact derivative is revision B laid out again for a second SoC whose
slot is much smaller. Its netlist is revision B's synthesized netlist
(``build/eco/b/synth/sld_decoder.v``, revision B's patched sources
synthesized with the base script and constraints), the one that revision
B's final database is proved against, and not that database itself. Its
constraints, clocks, port budgets and layers are those of revision B, and the order of the pins along each edge
is revision B's. The outline, the macro arrangement, the pin positions, the
grid over the turned macros and the spare cells are its own, in the settings
folder ``flow/sld_decoder_compact``. Every other stage is the base flow's.

Outline
~~~~~~~

The derivative must reach a starting utilization of at least 65 % at 1.6 to
1 within a die of at most 4,190,000 um2. With revision B's synthesized cells
at their scan twins' area, the spare cells and the macros, 65 % allows a core
of at most

::

    (481,533 + 5,225 + 2,137,692) um2 / 0.65 = 4,037,600 um2

The die keeps the base's margins of 19.2 um east and west and 18.9 um north
and south, which cost about 158,000 um2 at this size, so the largest core that
fits the die limit is close to the largest that the utilization allows. A core
of 417 rows and 5,300 sites was chosen, which leaves 0.32 points above the
utilization floor without the spares and 0.45 with them, and 22,000 um2
under the area limit. 418 rows would also
fit, at 65.1 % and within 2,000 um2 of the limit.

================================= ================== ==================
Quantity                          Compact            Revision B
================================= ================== ==================
standard cells, with scan         481,533 um2        481,533 um2
spare cells and their ties        5,225 um2          \-
core                              2,544.00 x         3,031.20 x
                                  1,576.26 um        1,878.66 um
die                               2,582.40 x         3,069.60 x
                                  1,614.06 um        1,916.46 um
die area                          4,168,149 um2      5,882,766 um2
aspect                            1.600              1.602
starting utilization              65.32 %            46.0 %
with the spare cells              65.45 %            \-
================================= ================== ==================

The starting utilization without spares is the floorplan report's figure
(``build/compact/flow/1_floorplan.size.rpt``), and the spares' area follows
from the LEF sizes of the group below.

Macro field
~~~~~~~~~~~

The six rows of stack-store SRAMs take 1,148.04 um of the 1,576.26 um core
height, which leaves 428.22 um. The field keeps the band order, halves and
orientations of the base, and the rows fill the core height, so the top row
lies on the core's north edge and the bottom row on its south edge, with no
strip above or below. The back-to-back gaps between bands shrink from 30 um
to 10 um, one halo wide, so that the halos of the two rows overlap, because
no pin faces them. The three channels then get 136.07 um each, against 140
um in release 1.0, whose tightest global-route spot in the middle channel
stood at 86 % in the layout of commit 97263c5. The same traffic in a 3 % narrower channel would stand at
about 89 %. Snapped to the track grid, the placed channels are 136.26,
135.84 and 135.84 um from north to south, the gaps 10.26 and 9.84 um and the
column gaps 40.16 um. The column
gap stays at 40 um, since it remains the way north and south across the field
for the clock, reset and scan enable trees.

============================== ============ ==========================================
Dimension                      Value        Reason
============================== ============ ==========================================
field width                    1,628.96 um  as in release 1.0
east region                    804.48 um    one SRAM width and two halos
west strip                     110.56 um    core width less the field and east region
band channel                   136.07 um    (428.22 - 2 x 10) / 3
gap between bands              10 um        two halos, no pins
north and south strips         none         the rows lie on the core edges
============================== ============ ==========================================

The west strip keeps the stack link registers, the writer and the write-bus
registers that feed several bands, 30 um from the field as in the base. In
release 1.0 it held about 13,400 um2 of cells besides the bus branches, so
110 um leave room for the branches to the outer bands on Metal2 and Metal4.

East region
~~~~~~~~~~~

In release 1.0 the east region was 1,153 um wide, and a logic column of about
360 um between the field and the reference SRAMs carried all traffic north and
south beside the band channels' east mouths: the three band outputs to the
unwrapper, the read sequencing and the row thresholds. Here the east region
is one SRAM wide. Upright, the reference and previous-row SRAMs span it
whole, and the only ways north and south past them are the 20 um between the
field's halo and theirs and the 10 um halo on the core's east edge. The first
placed run of the derivative, with the reference SRAMs upright across a 200
um channel (run record ``compact-first-placed``), showed the result: the
correspondence unit was split over the channel and the regions north and
south of it, and global routing overflowed by 4,723 tracks in those two
gaps and in the column gap.

The reference SRAMs are therefore turned and stand on the core's north-east
corner, the west one in R90 with its pins facing east and the east one in
R270 with its pins facing west, across an upright correspondence channel of
200 um between their halos. Turned, each is 118.78 um wide, so a logic column
of 326.92 um stays open from the north edge to the previous-row SRAM, beside
the mouths of all three band channels. The correspondence unit fills the
channel between the reference SRAMs and the north of the logic column. The
previous-row SRAM lies upright in MX on the core's south edge with its pins
facing north, and the unwrapper sits in the 580 um between it and the turned
SRAMs, where the south band's channel and the logic column open onto it.

======================================= ====== ================== ========== ======
Macro                                   Orient x (um)             y (um)     Band
======================================= ====== ================== ========== ======
``store.g_half[0].g_macro[0]``, ``[1]`` R0     139.68, 964.32     1,403.64   0
``store.g_half[1].g_macro[0]``, ``[1]`` MX     139.68, 964.32     1,076.46   0
``store.g_half[0].g_macro[2]``, ``[3]`` R0     139.68, 964.32     874.86     1
``store.g_half[1].g_macro[2]``, ``[3]`` MX     139.68, 964.32     547.68     1
``store.g_half[0].g_macro[4]``, ``[5]`` R0     139.68, 964.32     346.50     2
``store.g_half[1].g_macro[4]``, ``[5]`` MX     139.68, 964.32     18.90      2
``match.reference[0].buffer``           R90    2,095.68           810.60     east
``match.reference[1].buffer``           R270   2,434.56           810.60     east
``unwrap.previous_row``                 MX     1,768.80           18.90      east
======================================= ====== ================== ========== ======

Positions are the lower left corners of the macros' outlines, from the
floorplan DEF. Keep-outs follow the base's rules: a 10 um hard blockage
around every macro with the rows cut there, one over each back-to-back gap
and one over each column gap.

Pins
~~~~

The edges and the order along each edge are revision B's. The positions
follow the new arrangement.

====== ============================== ======= ===== =============================================
Edge   Interface                      Layer   Pitch Centre
====== ============================== ======= ===== =============================================
west   stack link                     Metal3  8.4   middle band channel
east   depth stream                   Metal3  6.3   100 um under the turned SRAMs' halo
north  AXI4-Lite, 106 pins            Metal2  2.88  logic column, 302 um wide
south  clock, resets, scan, 21 pins   Metal2  1.92  column gap, 38.4 um wide
====== ============================== ======= ===== =============================================

The north pins sit over the logic column, the widest opening of the north
edge, beside the control registers and the mouth of band 0's channel. The
west strip and the correspondence channel also open onto the north edge, but
are narrower than the 302 um of the pins. The south pins sit under the column
gap, because the bottom macro row closes the rest of the south edge. Both
pitches are whole multiples of the Metal2 track pitch.

Power grid
~~~~~~~~~~

The core grid and the Metal5 straps over the upright SRAMs are the base's.
A turned SRAM turns its Metal4 supply pins too. In R0 they are upright
strips 2.81 um wide and 38.8 um long along the pin edge, so in R90 and R270
they run east to west in a band 38.8 um wide along the pin edge, parallel to
Metal5. Metal5 straps laid as on the upright SRAMs would run along them, so
the turned SRAMs get a grid of their own in which the TopMetal1 straps,
which cross these pins, reach them by via stacks. Each net's straps stand
37.8 um apart and are 4 um wide, so a band of 38.8 um is crossed wholly by
one of them only for most positions of the macro against the straps. Where
a strap covers only the end of a pin no via fits, which the grid stage
reports as 64 crossings without a via on the two turned SRAMs. The grid
stage therefore counts the via stacks that reach Metal4 inside each turned
SRAM and stops when a net has none, so that a move of the macros cannot
leave a supply open unseen. In the layout of this release each turned SRAM
has 208 on VDD and 204 on VSS, and both nets are in one piece. Metal5 over
the turned SRAMs carries no strap and is left to signals.

The same netlist at the same clock sits in a core 0.70 times the base's, so
the current per unit of area and of strap rises by about 1.42, while the
grid's pitches stay those of the base. The base's routed layout dropped
0.33 % on VDD and 0.29 % on VSS in the flow's analysis at 10 % activity, so
about 0.5 % was expected. The derivative's routed layout drops 0.26 % and
0.12 %, because its worst spots are single clock buffers, not the straps'
span. The limits give this single level the whole budget of 3 % on each
rail, and the chip's own grid is not included.

Spare cells
~~~~~~~~~~~

For later metal-only changes the derivative carries 330 spare cells in 30
groups of 11, about 1 % of the placed cells. A group holds the cell types
that ECO A and ECO B added (``runs/eco-a.rst`` and ``runs/eco-b.rst`` list
them), weighted to what they used most.

======================= ======== ======================
Cell                    In group Used by ECO A and B
======================= ======== ======================
``sg13g2_inv_1``        2        27
``sg13g2_nand2_1``      1        15
``sg13g2_nor2_1``       1        17
``sg13g2_o21ai_1``      1        17
``sg13g2_a21oi_1``      1        10
``sg13g2_a22oi_1``      1        19
``sg13g2_nand3_1``      1        8
``sg13g2_or2_1``        1        8
``sg13g2_buf_2``        1        14
``sg13g2_sdfrbpq_1``    1        9
======================= ======== ======================

Four groups each lie beside the crossing select (``match.index_*`` and
``match.operand_*``), the status registers (``status.*``) and the unwrapper's
consistency check (``unwrap.absolute_residual_ok``, ``unwrap.checked_phase``
and ``unwrap.out_inconsistent``), which is 132 cells, more than the third that
the derivative asks for. Each of these groups stands on the target cell
nearest the targets' centre, stacked 12 um apart. The other 18 groups stand
on a grid of 6 columns by 3 rows, each on the standard cell nearest its
point. The columns run evenly from the middle of the west strip to 60 um
inside the core's east edge, and the rows lie at the middles of the three
thirds of the core height, which fall in the three band channels. That puts
groups in the west strip, in each band channel, in the logic column, in the
correspondence channel and over the unwrapper. Groups are created after
global placement, once the scan chains are stitched, and legalized with the
rest. The floorplan check counts them by region.

Every input of a group is tied low through tie cells of its own, 4 for the 27
inputs, on dont_touch nets within the fanout limit of 8, and every output is
left open. The gates and ties are dont_touch. The flip-flop is not, because
the tree builder stops on a dont_touch flip-flop, and its clock pin is tied
low, so it is on no clock net and on no scan chain. The spares count in the
utilization, and the equivalence proofs, LVS and the rest of sign-off run
with them in.

Derivative on 1,024 x 64 SRAMs
------------------------------

.. figure:: sram1k_layout.png

   The routed derivative on 1,024 x 64 SRAMs, drawn as the figures above.
   Made by ``make sram1k sram1k-layout-png`` (run record
   ``sram1k-signoff``), which also gave the figures below.

The derivative is the low-power revision with its stack store on six
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros (784.48 x 336.46 um), one per
band and half, beside the low-power revision's two reference SRAMs and its
previous-row SRAM. Its netlist is the low-power revision's sources with the
units of ``eco/sram1k`` in their place (``make sram1k-synth``). Its outline,
ports, pin positions and pin order are the low-power revision's, and the
sign-off configuration holds them to that revision's final layout. The
macro field, the grid over the new SRAMs, the placement of the write buses
and the clock tree are its own, in the settings folder
``flow/sld_decoder_sram1k``.

Outline
~~~~~~~

The die and core are those fixed at RTL freeze. The nine macros take
1,920,140 um2, 217,552 um2 less than the fifteen of the low-power revision,
so the synthesized cells at their scan twins' area, 511,739 um2, start at
42.71 % of the frozen core and reach 43.1 % after placement. The floorplan
check holds the core to its frozen box and the starting utilization to
42.7 % within half a point.

Macro field
~~~~~~~~~~~

A band of two 1,024 x 64 across a channel of 140 um is 812.92 um high, so
three bands stacked north to south would need 2,439 um of the core's
1,878.66 um. The three bands therefore stand side by side in one row, band
0 to the west. In each band the SRAM of half 0 lies above in R0 with its
pins facing south and the SRAM of half 1 under it in MX with its pins
facing north, so the ``A_DOUT`` bits of both halves meet at the same x
across the channel, where the half select and the hold registers sit. The
three channels line up into one corridor from the west strip to the east
column. The corridor is centred at y = 945.70 um, the centre of the stack
link's pins and of the depth stream's, so the stack writer feeds band 0's
channel straight from the link and the band outputs travel east along the
corridor.

Three SRAMs with their halos and two column gaps take 2,453.44 um of the
core width of 3,031.20 um, which leaves 577.76 um for the west strip and the
east column. In the low-power revision's placed layout the west strip of
250 um held about 15,500 um2 of cells besides the write-bus branches, and
in the derivative the regions north and south of band 0 adjoin the strip,
so 150 um suffice and the rest goes to the east column, which joins the
corridor, the unwrapper, the correspondence unit and the depth pins.

The channel is sized from its cells. Each band channel of the low-power
revision held 55,000 to 76,000 um2 of standard cells along 1,628.96 um. The
derivative's channel is 784.48 um long and holds those cells and the band's
held words and select delays besides. A channel of 200 um leaves 180 um
between the halos, about 141,000 um2 a band, and the placed channels hold
50,100, 79,500 and 73,000 um2 from band 0 to band 2, 36 to 56 % of it.

============================== ============ ==============================================
Dimension                      Value        Reason
============================== ============ ==============================================
west strip                     150 um       link registers and the writer
macro keep-out (halo)          10 um        as in release 1.0
column gap                     40 um        between two bands, as in release 1.0
field width                    2,453.44 um  3 x 784.48 + 2 x 10 + 2 x 40
east column                    427.76 um    core width less the strip and the field
band channel                   200 um       the band's cells at 36 to 56 % between halos
band                           872.92 um    2 x 336.46 + 200
corridor                       845.50 to    centred on the stack link's pins at 945.70 um
                               1,045.80 um
north of the field             505.30 um    reference SRAMs over band 2, control logic
south of the field             480.14 um    previous-row SRAM and unwrapper under band 2
gap, band 2 to reference       30.20 um     backs of the macros, no pins
reference channel              247.46 um    the height left over band 2
unwrapper area                 298.80 um    band 2's back to the previous-row SRAM's pins
============================== ============ ==============================================

The figures of the corridor and below are those of the placed macros, whose
x positions lie on the 0.48 um site grid and y positions on the 0.42 um
track grid.

======================================== ====== ============================== ========== =======
Macro                                    Orient x (um)                         y (um)     Band
======================================== ====== ============================== ========== =======
``store.g_half[0].g_band[0]`` to ``[2]`` R0     179.04, 1,003.68, 1,828.32     1,045.80   0 to 2
``store.g_half[1].g_band[0]`` to ``[2]`` MX     179.04, 1,003.68, 1,828.32     509.04     0 to 2
``match.reference[0].buffer``            R0     1,828.32                       1,778.70   east
``match.reference[1].buffer``            MX     1,828.32                       1,412.46   east
``unwrap.previous_row``                  MX     1,828.32                       18.90      east
======================================== ====== ============================== ========== =======

Positions are the lower left corners of the macros' outlines.

East macros
~~~~~~~~~~~

The reference and previous-row SRAMs stand in band 2's column, north and
south of it, because the east column is narrower than an upright SRAM. The
lower reference SRAM lies in MX with its back to band 2's half 0, 30 um
away, and the upper one in R0 on the core's north edge, so that no row
narrower than 14 um, which would get no tap, is left above it. The
correspondence unit takes the 247.46 um channel between them, whose east
mouth opens onto the east column and the depth pins. The previous-row SRAM
lies in MX on the core's south edge with its pins facing north, and the
unwrapper sits in the 298.80 um between those pins and band 2's back,
where column gap 1 and the east column bring the band outputs down to it.

Keep-outs and placement
~~~~~~~~~~~~~~~~~~~~~~~

Every macro has a hard blockage 10 um wide around it, with the rows cut
there. The four column gaps, one in each macro row between two bands, and
the gap between band 2 and the lower reference SRAM are each under a hard
blockage taken from the macros as placed. The corridor has none.

The write-bus registers of band b are put in an array at the west end of
band b's channel, just past the column gap for bands 1 and 2, and those
that feed several bands 30 um into the west strip, all FIRM through global
placement (``flow/sld_decoder_sram1k/anchors.tcl``). The buses of bands 1
and 2 then cross the channels west of them once, as registered wires. The
reference slice registers stand beside their write data, as in the
low-power revision. In the placed layout the hold registers, the half
select, the pixel select and the held words of each band lie in its own
channel, the correspondence unit in the reference channel and the control
registers north of band 1 under the AXI4-Lite pins. The CORDIC stages of
the fronts of bands 0 and 1 are drawn towards the unwrapper, those of band
0 into the region south of band 1, and band 2's lie in the east column
(run record ``sram1k-first-placed``).

Pins
~~~~

The edges, the order along each edge, the layers and the pitches are the
low-power revision's, and the pins are placed by the same rule around the
same centres: 945.70 um on the west and east edges and the middle of the
die on the north and south edges. The placed positions equal the low-power
revision's pin for pin.

Power grid
~~~~~~~~~~

The core grid and the Metal5 straps over the SRAMs are release 1.0's. The
1,024 x 64 has its supply pins where the 512 x 64 has them: strips 2.81 um
wide on Metal4, upright, 11.24 um apart for each net. The 68 strips of
``VSS!`` run over the whole height, the 68 of ``VDD!`` over the 38.8 um at
the pin edge, and the 64 of ``VDDARRAY!`` over the rest. The horizontal
Metal5 straps, one of each net every 20 um, cross every strip of their net,
the short ``VDD!`` strips by one or two straps. The grid stage counts, for
each SRAM and net, the strips that a via from Metal5 reaches and stops when
any strip is missed. Every SRAM of the layout has all of its 132 strips on
VDD and 68 on VSS reached, and ``make sram1k-grid-bad`` shows the stage
stopping when the stack SRAMs are left out of the SRAM grid.

The static drop of the routed layout at the typical corner with 10 %
activity is 0.14 % on VDD and 0.18 % on VSS (``make sram1k-ir``), and the
sign-off command's analysis with the workload's activity gives 0.025 % on
the worse rail, all within the 3 % that this single level holds.

Clock
~~~~~

The register tree and its settings are the low-power revision's, which
clock each SRAM one tree level ahead of its registers. For the six
stack-store SRAMs that is not enough, and they get a branch of their own
(SRAM clock advance), which ``flow/sld_decoder_sram1k/cts.tcl`` builds
after the register tree. Taken off the root buffer, as in the 133 MHz
grade, the branch clocked them 1.73 to 1.75 ns ahead of their hold
registers at the slow corner, because the derivative's register tree is
14 levels and 2.65 ns deep. The branch therefore takes its clock from the
net of the register tree whose arrival keeps the SRAMs at least
``sram_advance`` ahead, nearest the SRAMs, and its buffer stands beside that
net's driver. The advance is 0.7 ns, which the specification's read budget
asks for. The tree's levels lie about 0.2 ns apart, and the branch ends on
a net in the corridor between bands 0 and 1 that clocks the SRAMs 0.80 to
0.82 ns ahead at the slow corner and 0.34 to 0.37 ns at the fast corner.
The read then keeps +0.64 ns on the extracted layout (run record
``sram1k-clock-branch``).

Floorplan check
~~~~~~~~~~~~~~~

``make sram1k-check-floorplan`` runs the floorplan check with the plan
``sram1k`` on the placed layout, and ``make sram1k-check-routed`` on the
routed one. Besides the checks of release 1.0 (aspect, macro grid and
overlap, pins facing free core, halos, pin edges and bus order, the 8
chains and their balance, the scan enable, the routing and supply layers
and the straps over every SRAM), it holds the layout to this plan: the
frozen core and 42.7 %, nine macros all in R0 or MX, six stack SRAMs
by path with half 0 over half 1 across channels of 190 to 210 um, the
three bands west to east in one row centred on the stack link's pins, the
reference SRAMs over band 2 and the previous-row SRAM under it, the gap
between band 2 and the lower reference SRAM and the four column gaps under
hard blockages. ``make sram1k-check-floorplan-bad`` shows it failing on
copies of the placed layout with the lower reference SRAM turned up, band
1 lifted out of the row, band 0's channel narrowed to 170 um, a depth pin
on the west edge, the column gaps' blockages taken out, and a larger
floorplan, each time on the line that names the fault and only on the
lines that the fault must also break.
