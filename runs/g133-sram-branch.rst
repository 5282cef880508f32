SRAM clock branches of the 133 MHz grade
========================================

The first layout at 7.50 ns (record ``g133-first-placed``) missed only the
SRAM read. The SRAM inputs had 1.38 ns of setup slack and negative setup
times, so the SRAMs can take their clock earlier. Two ways of doing that
were tried on the same placement.

The first moved each SRAM's clock pin up the built tree, to the first net
whose slow-corner arrival lay 0.6 ns ahead of the SRAM's capture registers.
Several SRAMs landed on the same upper nets, whose added wire slowed the
registers below them. The register arrivals spread from 0.262 to 0.453 ns
at the slow corner, the mean rose from 1.98 to 2.13 ns, and some SRAMs
ended only 0.47 ns ahead. It was dropped at the clock tree stage, because
the spread eats the margin of every register path and of the port
registers.

The second takes the SRAMs off the register tree before it is built, and
then builds a branch for each group of SRAMs on one source clock, off the
output of that tree's root buffer, with the tree builder alone
(``flow/sld_decoder_133/cts.tcl``). The added load on the root net is one
buffer input beside the root buffer, so the register tree is not disturbed.

::

    clock: 13 SRAMs of core_clk on sram_clock_1, off the output of clkbuf_0_core_clk
    clock: 2 SRAMs of _00962_ on sram_clock_0, off the output of clkbuf_0__00962_

    store.g_half[0].g_macro[2].memory.sram_macro/A_CLK        1.4212   (sign-off, slow, late)
    store.g_half[0].g_macro[2].memory.sram_macro/A_DOUT[54]   8.2681
    store.hold[294]$_DFF_P_/D                                 8.4418   data arrival time
                                                              0.4242   slack (MET)

=================================== ================ ================ ================
Figure                              Release 1.0 tree Upper nets       SRAM branches
                                    (first layout)   (dropped)        (kept)
=================================== ================ ================ ================
SRAMs ahead of capture, slow        0.13 to 0.26 ns  0.47 to 0.87 ns  0.70 to 0.78 ns
register spread, slow               0.200 ns         0.453 ns (tree)  0.285 ns
worst setup, flow, extracted        -0.085 ns        not routed       +0.383 ns
worst SRAM input setup, extracted   +1.375 ns        not routed       +1.192 ns
worst hold, flow, extracted         +0.093 ns        not routed       +0.102 ns
setup slack, sign-off, slow         not run          not run          +0.424 ns
hold slack, sign-off, fast          not run          not run          +0.088 ns
port skew, sign-off                 not run          not run          0.158 ns
placed standard cells               33,830           not routed       33,483
=================================== ================ ================ ================

The two reference-row SRAMs are on the correspondence unit's gated clock,
so their branch starts at that gate's tree root and is only 0.26 ns ahead.
Their read paths are not among the worst of any stage. On the extracted
layout of the kept run every class met 7.50 ns, the next after the SRAM read
being the phase front (+0.478 ns), the window select (+0.509 ns) and the
capture select (+0.517 ns). The sign-off figures come from
``signoff run signoff/sld_decoder_133.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,frozen`` on the layout of
commit 5a473e5, which passed all seven checks, the frozen ports, pins, pin
order and outline of revision B among them.
