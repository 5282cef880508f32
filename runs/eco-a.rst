ECO A, nearest crossing
=======================

ECO A was run as its scripted stage on the base's routed database of netlist
freeze, inside ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 2b81fb3, and revision A was then judged by its own sign-off
configuration (``signoff/sld_decoder_eco_a.toml``) with the same locked
limits.

::

    PASS  frozen       7 of 7 items passed
    goals | cells_added | pass | 81 (at most 200)
    goals | cells_moved | pass | 0 (at most 324)
    frozen | clock_tree | pass | 0 changes
    frozen | placement | pass | 0 changes
    SIGNOFF PASS sld_decoder_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

The patch copies the fan-in cones of ``match.index_low`` and of the six new
registers ``match.previous_index[4:0]`` and ``match.previous_usable`` from
the synthesized revision: 69 gates. The six scan flip-flops hang on four
leaves of the correspondence unit's gated clock (the leaf of
``match.index_low[0]`` went from 4 to 7 sinks), and join chains 3 and 5,
which grow to 523 and 527. Three ties and three fanout buffers complete the
81 cells. No old gate fell dead, since the lowest crossing still feeds the
ambiguous flag and the new select. The stage took 12 s on 4 threads.

=========================== ============= ============= ===================
Figure                      Limit         Base          Revision A
=========================== ============= ============= ===================
cells added                 at most 200   \-            81
cells removed               \-            \-            0
cells resized               \-            \-            0
cells moved                 at most 324   \-            0
nets routed again           \-            \-            140
setup WNS, slow             0 ns          +0.899 ns     +0.899 ns
hold WNS                    0 ns          +0.089 ns     +0.090 ns
placed cells                \-            32,481        32,562
cell area                   \-            532,535 um2   533,566 um2
power (workload)            \-            33.37 mW      33.39 mW
scan flip-flops             \-            4,176         4,182
=========================== ============= ============= ===================

The change figures are the sign-off command's frozen figures and the move
limit is 1 % of the placed cells at freeze. Slack, cells, area and power are
the sign-off figures of each configuration in the same run. The worst paths
of the whole block are those of the base and did not change.

The worst paths through the changed logic, from the stage's own extraction
(``build/eco/a/eco.paths_after.rpt``):

::

    max, slow: match.encode_any[2] to match.index_low[3]        slack 3.290 ns (6.592 before)
    max, slow: match.encode_any[2] to match.previous_index[3]   slack 3.305 ns
    min, fast: match.previous_index[3] to match.encode_high[1][0] (scan input)   slack 0.188 ns (0.256 before)

The select adds the comparison 2k > j1 + jH and a mux behind the cross-group
encode, about 3.3 ns of the 6.6 ns that the path had spare. Both the
synthesized and the final netlist of revision A were proved equal to the
patched RTL with registers paired by name (``make equivalence-eco``), and the
sign-off command's equiv and rtl checks passed. The project's checks on the
final netlist passed: all eight chains shift, no control output is unknown
after reset, the row period and latency are 2,308 and 1,054 cycles (spread
0) on the synthesized and final netlists.
