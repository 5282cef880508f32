Hold into the SRAMs after routing
=================================

The first complete layout (``make layout`` at commit 040eed5) met hold on
estimated wires with 0.10 ns to spare, but on the extracted layout the
flow's own report read hold 0.001 ns short at the fast corner.

::

    writer.store_write_data[171]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   0.840
    ...
    store.g_half[0].g_macro[4].memory.sram_macro/A_DIN[43]         1.091   data arrival time
    0.363    1.092   library hold time
                                    -0.001   slack (VIOLATED)

``signoff run ... --only slack,electrical,clocks,placement,macros,grid,routing,antenna``
on that layout passed, with a hold slack of +0.022 ns on the same path.
Every endpoint within 0.05 ns was an SRAM data or address input.

The cause is the estimate. On the layout of the attempt below, the path from
``writer.store_write_data[189]`` to ``A_DIN[61]`` of SRAM (1, 4) was timed
both ways. On estimated wires the register drove 0.139 pF, the edge at the
SRAM pin was a fall, and the SRAM's hold time was 0.316 ns, for +0.157 ns of
slack. On the extracted layout it drove 0.079 pF, the sharper rising edge
raised the SRAM's hold time to 0.373 ns, and the slack was -0.026 ns. The
estimate was 0.18 ns better than the extraction.

A larger hold uncertainty of 0.1 ns on the SRAM clock pins, for repair
alone, was tried first. The estimate still read the path as met, the layout
moved, and the extracted hold fell to -0.026 ns, so that was dropped.
Stage 8 now extracts the routed layout, repairs setup and hold on the
extracted wires aiming at 0.05 ns of hold slack, routes the changed nets
again incrementally, and then places the fill cells.

================================== ================= ==================
Figure                             Commit 040eed5    Commit 676d63a
================================== ================= ==================
hold slack, flow, extracted        -0.001 ns         +0.09 ns
hold slack, sign-off, fast         +0.022 ns         +0.041 ns
worst hold path, sign-off          write register    ``stack_data[16]``
                                   to SRAM A_DIN     to its input register
setup slack, sign-off, slow        +0.720 ns         +0.699 ns
hold buffers on extracted wires    0                 224
placed cells                       32,597            32,821
router violations                  0                 0
================================== ================= ==================

Both sign-off runs checked slack, electrical, clocks, placement, macros,
grid, routing and antenna, and all eight passed both times. DRC, LVS,
power, IR and the remaining checks were not run.
