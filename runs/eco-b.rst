ECO B, inconsistency status
===========================

ECO B was run as its scripted stage on revision A's routed database, inside
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
2b81fb3, and revision B was then judged by its own sign-off configuration
(``signoff/sld_decoder_eco_b.toml``) with the same locked limits.

::

    PASS  frozen       7 of 7 items passed
    goals | cells_added | pass | 105 (at most 200)
    goals | cells_moved | pass | 0 (at most 324)
    frozen | placement | pass | 0 changes
    SIGNOFF PASS sld_decoder_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

The patch adds three registers, the event register
``depth.modulated_inconsistent_event``, the sticky bit
``status.inconsistency`` and its clear ``registers.status_inconsistency_clear``,
and changes one, ``registers.s_axil_rdata[1]``. The sticky bit and the event
register hang on ungated ``core_clk`` leaves, and the clear register on the
control clock's leaf of ``registers.status_clear``. They join chains 3, 5 and
7 (523, 528 and 524 flip-flops). The read select of ``s_axil_rdata[1]`` is
copied whole from the patched netlist (97 gates with the new logic) and the
nine gates of the old one are removed, which the configuration lists as
allowed changes. Three ties and two repair buffers complete the 105 cells.
The stage took 12 s on 4 threads.

=========================== ============= ============= ===================
Figure                      Limit         Revision A    Revision B
=========================== ============= ============= ===================
cells added                 at most 200   \-            105
cells removed               \-            \-            9
cells resized               \-            \-            0
cells moved                 at most 324   \-            0
nets routed again           \-            \-            230
setup WNS, slow             0 ns          +0.899 ns     +0.904 ns
hold WNS                    0 ns          +0.090 ns     +0.088 ns
placed cells                \-            32,562        32,658
cell area                   \-            533,566 um2   534,533 um2
power (workload)            \-            33.39 mW      33.41 mW
scan flip-flops             \-            4,182         4,185
=========================== ============= ============= ===================

The change figures are the sign-off command's frozen figures against
revision A, and the move limit is 1 % of the placed cells at freeze. The
worst paths of the whole block are those of the base (an SRAM read into
``store.hold[30]``, and ``s_axil_wdata[4]`` to ``registers.held_data[4]``
in the shift mode at the fast corner).

The worst paths through the changed logic, from the stage's own extraction
(``build/eco/b/eco.paths_after.rpt``):

::

    max, slow: ctrl_clk_phase to status.inconsistency           slack 1.927 ns
    max, slow: s_axil_araddr[9] to registers.s_axil_rdata[1]    slack 4.632 ns (4.987 before)
    min, fast: s_axil_arvalid to registers.s_axil_rdata[1]      slack 0.152 ns (0.276 before)

The sticky bit's clear is qualified by ``ctrl_clk_phase``, whose input
budget of 4.3 ns leaves 1.9 ns. Both netlists of revision B were proved equal
to the patched RTL with registers paired by name (``make equivalence-eco``),
and the sign-off command's equiv and rtl checks passed. The project's checks
on the final netlist passed as for revision A, with 4,185 flip-flops in the
chains.
