First placed run of the derivative on 1,024 x 64 SRAMs
======================================================

The derivative's synthesized netlist (``make sram1k-synth``, 26,555 cells,
4,703 flip-flops, 26 clock gates) was placed in the frozen outline with the
floorplan of the floorplan document's section on the derivative: three
bands side by side in one corridor, the reference SRAMs over band 2 and the
previous-row SRAM under it (``make sram1k-place``, 15 s on 8 threads). The
worst path of each class came from ``make sram1k-paths`` and the global
route of the placed database from ``scripts/congestion_map.tcl`` with
``CONGESTION_STAGE=5_dplace`` (``make sram1k-congestion-png
S1K_CONGESTION_STAGE=5_dplace``), run in the same way on the low-power
revision's database ``build/lp/flow/5_dplace.odb`` for comparison.

::

    floorplan: corridor 845.70 to 1045.70 um, east column 427.76 um, reference channel 247.46 um, unwrapper 298.80 um
    cells 511739 um2 with 4703 scan flip-flops, macros 1920140 um2
    core 3031.20 x 1878.66 um, 5.695 mm2, utilization 42.71 %
    placement: 231 write-bus registers at the west ends of their band channels, 79 in the west strip
    placement: 66 reference slice registers beside their write data

The pins came out equal to the low-power revision's, position for position,
and the grid stage found every Metal4 supply strip of the nine SRAMs reached
by a via.

Read path
---------

With ideal clocks the read into a hold register keeps +0.009 ns, against
+0.865 ns in the low-power revision's placed layout. The 0.856 ns lost is
the read-budget figure of the specification (0.86 ns at one point of the
tables), and the path is otherwise the same: the SRAM's clock-to-output,
two repair inverters on the four-way fanout of ``A_DOUT``, the half select
and the setup of the scan flip-flop.

::

    store.g_half[0].g_band[2].memory.sram_macro/A_DOUT[3] (RM_IHPSG13_1P_1024x64_c2_bm_bist)  7.671
    rebuffer1224/Y (sg13g2_inv_4)                                                                 7.734
    rebuffer1223/Y (sg13g2_inv_8)                                                                 7.791
    _41105_/Y (sg13g2_a22oi_1)                                                                    7.911
    _41106_/Y (sg13g2_o21ai_1)                                                                    8.000
    store.hold[603]$_DFF_P_/D, required 8.009                                                      0.009 slack (MET)

Without the repair inverters the path would keep about 0.13 ns more, so the
budget's credit must come from the clock (run record
``sram1k-clock-branch``). The hold registers of each band lie in its own
channel, 903 to 1,032 um high, against the ``A_DOUT`` pins of both halves.

=============== ============= =============== =================================================
Class           Derivative    Low-power       Worst path of the derivative
                (ns)          revision (ns)
=============== ============= =============== =================================================
SRAM read       +0.009        +0.865          SRAM (0, 2) ``A_DOUT[3]`` to ``store.hold[603]``
capture select  +1.162        +1.875          ``store.keep[2]`` to ``store.hold[120]``
phase front     +0.615        +1.106          CORDIC stage 1 to 2 of band 0
window, select  +0.798        +1.092          ``match.divide2_divisor`` to ``match.out_disparity``
unwrapper       +1.438        +1.772          ``absolute_slot`` to ``checked_close``
writer          +1.344        +2.926          ``writer.in_stack`` to ``writer.pattern_section``
ports           +1.416        +1.850          ``scan_in[4]`` to a write-data scan input
SRAM inputs     > 3           > 3
=============== ============= =============== =================================================

Global route at placement
-------------------------

=========== ================== ================== =====================
Layer       Derivative         Low-power revision Overflow (derivative,
            (demand, usage)    (demand, usage)    low-power revision)
=========== ================== ================== =====================
Metal2      37,671, 13.23 %    41,728, 15.21 %    0, 2
Metal3      69,376, 11.39 %    76,312, 13.30 %    0, 0
Metal4      70,984, 9.98 %     73,005, 10.77 %    1, 2
Metal5      116,307, 8.70 %    131,304, 9.85 %    0, 0
all         294,338, 10.01 %   322,349, 11.28 %   1, 4
=========== ================== ================== =====================

The derivative uses 9 % fewer tracks and 2,788,697 um of wire against
2,984,067 um. Its tightest area, (1,425.6, 921.6) to (1,454.4, 950.4) um in
band 1's channel, is at 89 % of what detailed routing can fill, against
91 % in the low-power revision's east region. The overflow of one track is
within the router's reserve, as in the low-power revision.

Cells
-----

=========== ============ ==================
Kind        Derivative   Low-power revision
=========== ============ ==================
logic       17,883       17,600
inverter    4,475        4,045
buffer      2,679        3,143
register    4,729        4,203
tie         274          456
placed      30,040       29,447
=========== ============ ==================

The derivative has 526 more registers, the select delays, held words and
carried index of the new stack store, and fewer ties, because six SRAMs tie
fewer BIST and mask pins than twelve.

Power estimate
--------------

The specification estimates 26.9 mW on the workload against the limit of
30.0 mW. No analysis of the placed layout was made. The first whole
sign-off run, on the layout of the clock-branch record's advance of 0.6
ns, measured 28.65 mW, of which the six stack SRAMs draw 1.06 mW each
against the estimate's 0.83 mW (record ``sram1k-signoff``).

Where the units lie
-------------------

The standard-cell area placed in each band channel, between the macros'
edges, is 50,141, 79,527 and 72,977 um2 from band 0 to band 2, against
57,281, 76,167 and 55,013 um2 in the low-power revision's placed layout
(``build/lp/flow/placed.def`` of release 1.4), whose west strip of 250 um
held 15,479 um2. The derivative's west strip of 150 um holds 14,116 um2,
all of it at the corridor's height.

The placement leaves each front's first stage in its channel, but draws the
CORDIC stages of the fronts of bands 0 and 1 towards the unwrapper under
band 2. Band 0's 288 stage registers lie south of band 1 (x 1,001 to
1,610 um, y 287 to 488 um), so its pixel select reaches them through the
column gap between bands 0 and 1. Band 2's lie in the east column.

A region for each front's registers over its band channel was tried
(``odb::dbRegion_create`` with a group of the front's flip-flops). The
placer kept every other cell out of the regions, as it did for the write
buses of release 1.0 (record ``column-gap-overflow``), so the fronts'
combinational cells and the channel's own registers were pushed out and
placement ended at -10.52 ns. The regions were dropped, and the placement
above is kept. On its extracted layout every class but the read keeps at
least +0.68 ns (record ``sram1k-clock-branch``), and the router's tightest
spot lies in band 1's channel, not in a column gap.

Not checked here: DRC, LVS and the sign-off command, which followed on the
routed layout (record ``sram1k-signoff``).
