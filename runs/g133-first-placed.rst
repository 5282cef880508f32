First layout of the 133 MHz grade
=================================

Revision B's patched sources were synthesized at 7.50 ns with the grade's
constraints (``constraints/sld_decoder_133.sdc``) and taken through the
flow of release 1.0 unchanged, with its floorplan, settings and clock stage,
in a folder of its own (the base stages with ``FLOW_DIR``, ``LAYOUT_NETLIST``
and ``FLOW_SDC`` given on the make command line at commit a50bb1a). It
reached the extracted final layout in about a minute. The worst path of
each class was read with ``scripts/path_classes.tcl`` at placement (ideal
clocks), at global route and on the extracted layout.

=============== ========== ========== ========== ===============================================
Class           Placed     Global     Extracted  Worst path on the extracted layout
                (ns)       route (ns) (ns)
=============== ========== ========== ========== ===============================================
SRAM read       -0.124     -0.159     -0.085     SRAM (0, 5) ``A_DOUT[59]`` to ``store.hold[659]``
capture select  +1.239     +1.144     +0.664     ``store.keep[1]`` to ``store.hold[710]``
phase front     +0.270     +0.326     +0.271     CORDIC stage 1 to 2 of band 2
window, select  +0.403     +0.517     +0.390     operand phase to the first divider step
unwrapper       +0.489     +0.689     +0.578     ``absolute_slot`` to ``checked_close``
ports           +0.709     +0.639     +0.534     ``core_rst_n`` to the writer's clock gate
SRAM inputs     +2.325     > 3        +1.375     ``writer.ref_write_half`` to reference ``A_MEN``
control domain  > 3        > 3        > 3
=============== ========== ========== ========== ===============================================

Only the SRAM read failed, on 145 endpoints of the extracted layout (WNS
-0.08 ns, TNS -4.89 ns in the flow's report, hold +0.09 ns). Every failing
endpoint is a hold register of the stack store behind the half select:

::

    store.g_half[0].g_macro[5].memory.sram_macro/A_DOUT[59] -> store.hold[659]$_DFF_P_/D   -0.085
    store.hold[658]$_DFF_P_/D (sg13g2_sdfrbpq_2)    8.74    8.82   -0.08 (VIOLATED)
    store.hold[719]$_DFF_P_/D (sg13g2_sdfrbpq_2)    8.70    8.78   -0.08 (VIOLATED)

The path is the SRAM's clock-to-output (6.85 to 6.89 ns with the late
derate), two gates of the half select and the hold register's setup of
0.35 ns. The tree of release 1.0 clocks each SRAM one stage ahead of its
registers, 0.13 to 0.26 ns at the slow corner, which is not enough at 7.50
ns. No synthesis or repair setting shortens the macro's access, so the fix
is in the clock structure (record ``g133-sram-branch``). The capture
select, which had taken a chain of small inverters at 116 MHz, was rebuilt
by repair at the shorter period and kept 0.66 ns.

The layout had 33,830 placed standard cells, 544,821 um2 of cell area, 0
router violations and 0 antenna violations. DRC, LVS and the sign-off
command were not run on it.
