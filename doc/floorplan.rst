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
   the east. Made by ``make layout layout-png`` at commit 8db9693, which also
   gave the figures in the tables below.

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
the tracks that it may use in use. Its tightest spot, in the middle channel,
is at 86 % of what detailed routing can fill.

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
