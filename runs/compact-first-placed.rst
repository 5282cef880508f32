First placed runs of the compact derivative
===========================================

Revision B's synthesized netlist was laid out in the derivative's outline
(die 2,582.40 x 1,614.06 um, 65.32 % starting utilization without spares)
with the base flow's stages and the settings folder
``flow/sld_decoder_compact``, by ``make compact-groute`` and then ``make
compact``. Each layout took about half a minute at 8 threads. The worst path
of each class was read with ``scripts/path_classes.tcl`` (``make
compact-paths``) and the usage of each gcell with ``make
compact-congestion-png``, which routes the clock stage's database globally
as the flow does.

Upright east SRAMs
------------------

The first arrangement (commit 23cbfdd) kept the reference SRAMs upright,
facing each other across a 200 um channel centred on the middle band's
channel, and put the previous-row SRAM upright on the south edge, all three
in one east column that is exactly one SRAM and two halos wide. Placement
met setup with +0.79 ns, but the global route after the clock tree ended
over capacity and the crossing compare missed setup. The router's
congestion report gave 1,421 gcell edges over the adjusted capacity by 4,723
tracks, all with free tracks, and its tightest area, (2,534.4, 993.6) to
(2,563.2, 1,022.4) um, at 135 % of what detailed routing can fill:

=========== ========== ======== ======== ========================================
Layer       Resource   Demand   Usage    Largest overflow H / V, total overflow
=========== ========== ======== ======== ========================================
Metal2      150,278    45,060   29.98 %  0 / 17 / 3,577
Metal4      428,605    79,265   18.49 %  0 / 5 / 713
=========== ========== ======== ======== ========================================

The worst setup path at global route was
``match.window_value[14][11]`` to ``match.compare_crossing[11]``, at -0.885 ns.

The usage map (``runs/compact-first-placed-congestion.png``) put the
overflow in three upright strips: the 10 um halo between the reference SRAMs
and the core's east edge (Metal2 at up to 500 % of its free tracks), the 20 um
between the field's halo and the east column, and the column gap. The nets
over capacity in the two east strips were the correspondence unit's window
values, operand phases and read addresses, the band outputs and the
unwrapper's slice phases, and the row thresholds. In the column gap they
were the sequencer's read group, select index and row thresholds and the
stack store's capture and keep registers, besides the clock and scan enable
trees.

The register census showed the cause. Of the window registers, 195 lay in
the correspondence channel, 132 north of the upper reference SRAM and 78
south of the lower one, so the unit was split by two macros that span the
east column. Every wire between its parts, and every band output on its way
to the unwrapper, had to pass the upright SRAMs through 20 um or 10 um of
halo. In release 1.0 a logic column of about 360 um between the field and the
reference SRAMs carried that traffic north and south.

Turned reference SRAMs
----------------------

The fix (commit 8a6acbc) turns the two reference SRAMs onto the north-east
corner, R90 and R270, facing each other across an upright channel of 200 um,
and leaves the previous-row SRAM on the south edge. A turned SRAM is 118.78
um wide, so a logic column of 326.92 um stays open beside the field from the
north edge down to the unwrapper. The window registers then lay 157 in the
correspondence channel and 248 just south of its mouth, one region without a
macro between them. The turned SRAMs get their own grid, in which
TopMetal1 reaches their Metal4 pins by via stacks.

=============================== ================= =================
Figure                          Upright (23cbfdd) Turned (8a6acbc)
=============================== ================= =================
placement WNS                   +0.79 ns          +0.69 ns
global route overflow           4,723 tracks      0
router's tightest spot          135 %             85 %
tightest tile (map, 28.8 um)    200 %, vertical   100 %, vertical
global route wire length        3,340,601 um      2,961,339 um
global route WNS / TNS          -0.73 / -1.42 ns  +0.92 ns / 0
global route hold WNS           +0.10 ns          +0.10 ns
placed cells after repair       32,951            33,036
detailed route                  not run           0 violations
extracted WNS / hold            not run           +0.89 / +0.10 ns
static drop VDD / VSS           not run           0.26 / 0.11 %
=============================== ================= =================

The overflow of the second run is 3 tracks over the router's reserve on 3
gcell edges, all with free tracks, as in the base's own global route. The
extracted figures are the flow's (``make compact``), the drop is ``make
compact-ir`` at the typical corner with 10 % activity.

Worst path of each class in the turned arrangement:

=============== ========== ========== ========== =====================================================
Class           Placed     Global     Extracted  Worst path on the extracted layout
                (ns)       route (ns) (ns)
=============== ========== ========== ========== =====================================================
SRAM read       +0.912     +0.917     +0.889     SRAM (1, 1) ``A_DOUT[59]`` to ``store.hold[239]``
capture select  +1.314     +2.109     +1.225     ``store.capture[2]`` to ``store.hold[685]``
phase front     +0.690     +0.996     +0.972     CORDIC stage 2 to 3 of band 2
window, select  +0.936     +1.067     +1.041     operand low to the first divider's remainder
unwrapper       +1.019     +1.284     +1.365     ``absolute_slot`` to ``checked_close``
ports           +1.729     +1.482     +1.349     ``scan_in[6]`` to a window word's scan input
SRAM inputs     > 3        > 3        > 3
=============== ========== ========== ========== =====================================================

The SRAM read stays the tightest class, as in release 1.0 (+0.899 ns at
sign-off). The window and select class, which failed in the upright
arrangement, has +1.04 ns.

Routing usage at the tightest tiles of the turned arrangement, from
``build/compact/flow/6_cts.congestion.rpt``:

::

    rank       x0      y0      x1      y1  direction   usage    all  tightest layer
       1   2433.6   806.4  2462.4   835.2  vertical     100 %    8 %  Metal2 100 %
       2     93.6   856.8   122.4   885.6  vertical      98 %   62 %  Metal2 100 %
       3    108.0   345.6   136.8   374.4  vertical      96 %   44 %  Metal2 100 %
       5   1065.6   835.2  1094.4   864.0  horizontal    95 %   71 %  Metal3 98 %

The first tile is the corner under the east reference SRAM, where Metal2
has a single free track left by the halo. The next are the west strip's
Metal2 beside the write-bus branches, and the middle band's channel on
Metal3, the spot that was tightest in release 1.0 too. Over all layers the
tightest tile is at 80 % (``doc/compact_congestion.png``). These tiles
measure a 28.8 um square by layer and direction, and the global router's
tightest spot, quoted elsewhere (83 % in the release build), an area of
several gcells over all layers, so the two figures differ for the same
layout.

Not checked in these runs: the whole sign-off, which followed on the
layout of commit 8a6acbc (record ``compact-signoff``).
