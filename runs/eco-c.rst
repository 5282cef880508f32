ECO C on the compact derivative
===============================

``make eco-c`` makes revision C on the compact derivative's routed database
in five stages (flow document, section Revision C, metal only): the spares
rewired by query, the touched nets routed on Metal2 to Metal4 with every
other net held as special wiring, the routed wiring spliced into the changed
layout, the final views and the GDS. The stages take 38 s together on 4
threads. Sign-off runs with ``--only`` judged the layouts between the
attempts below, each with its own ``--out``. The release run judged the last
layout whole (run record ``release-1.3``).

Routing below the held layers
-----------------------------

The first attempt rerouted nothing but the touched nets, and every touched
net that only gained a pin kept its wiring: a net of its own ran from the
nearest old pin to the new ones, with the old wiring over that pin left out
of the routing session. The router found no access to eight pins, seven of
them old pins under their own net's held wiring and one a spare's output
under another net's Metal2 wire. The logic stage now passes over a spare
whose pins lie under other wiring (54 of the 330), and a net that gains a
pin is routed again whole unless its wiring reaches Via4, which left three
branches: ``depth.ambiguous_event`` and the two clock leaves first chosen.

The sign-off run on that layout failed ``routing`` at the three old pins::

    FAIL  routing      5 of 9 items passed, 850 s
        fail rules/Cut_Short/Via1: 3 in .../routing/violations.txt: clknet_leaf_366_core_clk at 1970.065 1404.480 um,
            clknet_leaf_9__00961_ at 1944.960 1381.380 um, depth.ambiguous_event at 2034.240 1461.180 um
        fail rules/Cut_Short/Via2: 2 ...
        fail rules/Metal_Spacing/Metal2: 1 ... depth.ambiguous_event at 2034.240 1459.710 um
        fail rules/Metal_Spacing/Metal3: 1 ... clknet_leaf_9__00961_ at 1944.240 1381.380 um

The branch's new cut on the old pin stood beside the left-out cut of the same
net, which the router had not seen. Keeping the branched net as ordinary
wiring with all its pins did not serve: the router routed it anew on Metal2
to Metal4 and dropped its Metal5 wiring, which the stage now checks and
stops on. A branch now ends on a wire segment of its own net, at least 2 um
long on Metal2 to Metal4, through a block pin drawn on that segment in the
routing session, so no cut lands on an old one and none of the old wiring is
hidden. The router's reports between a branch and its own net's held
wiring, the segment's end vias on the block pin, are one net in the layout
and are set aside. On that layout ``routing``, ``lvs``, ``drc``, ``antenna``,
``frozen``, ``slack`` and ``equiv`` passed.

Balanced chains
---------------

Both new flip-flops first joined chain 7, the chain of the status
registers, which grew from 524 to 526. The floorplan check of the derivative
holds the chains within one flip-flop, and the plan's review listed the
same. Each flip-flop now takes the nearest leaf with room that holds a
flip-flop of one of the shortest chains: the strobe ``clknet_leaf_8__00961_``
in chain 6, the sticky bit ``clknet_leaf_378_core_clk`` in chain 5, 245 um
south of it. Chains 5, 6 and 7 hold 524 and the other five 523. Both leaves
then need no branch, so ``depth.ambiguous_event`` is the one branch left.

The change
----------

========================================= ============================================================
Figure                                    Revision C against the compact derivative
========================================= ============================================================
cells added, removed, resized, moved      0, 0, 0, 0 (sign-off ``frozen``)
nets routed                               38 by the stage (37 whole, one branch); ``frozen``
                                          counts 41, with three nets left without a load, whose
                                          wiring was removed
layers with new wiring                    Metal1 to Metal4, Via1 to Via3
Via4, Metal5, TopVia1, TopMetal1          unchanged (``frozen`` layers)
spares taken                              12 of 330: 3 ``inv_1``, 3 ``nor2_1``, 2 ``nand2_1``, 1
                                          ``a21oi_1``, 1 ``nand3_1``, 2 ``sdfrbpq_1``
scan chains                               524 x3, 523 x5 (was 523 x7, 524)
========================================= ============================================================

========================= ================================ ======== =========================
Spare                     Function                         Distance Group
========================= ================================ ======== =========================
``spare_crossing_34``     flag, NOT count (``inv_1``)      76 um    crossing 4
``spare_crossing_37``     flag, NOR (``nor2_1``)           82 um    crossing 4
``spare_status_57``       strobe, NOT data (``inv_1``)     18 um    status 2
``spare_status_59``       strobe, NOR (``nor2_1``)         27 um    status 2
``spare_status_55``       strobe flip-flop                 61 um    status 1
``spare_status_77``       bit 2 flip-flop                  18 um    status 3
``spare_status_79``       bit 2, NOT phase (``inv_1``)     41 um    status 4
``spare_status_58``       bit 2, clear term (``nand2_1``)  24 um    status 2
``spare_status_72``       bit 2, hold term (``a21oi_1``)   26 um    status 3
``spare_status_70``       bit 2, reset (``nor2_1``)        23 um    status 3
``spare_status_80``       read, select (``nand2_1``)       125 um   status 4
``spare_status_85``       read, value (``nand3_1``)        108 um   status 4
========================= ================================ ======== =========================

The distance is from the spare to the middle of the cells that it joins
(``build/eco/c/eco.spares.rpt``). No whole group is used up. By the regions
of the floorplan check, taken from the groups' places, the spare cells left
are 11 in the west strip, 22 in the two groups that stand across its east
edge (counted there, since a metal-only change cannot move them), 33 in
each band channel, 56 in the logic column (the four status groups give up
10), 11 in the correspondence channel and 119 in the unwrapper area (the
fourth crossing group gives up 2): 318 in all.

Timing at the changed logic
---------------------------

From the stage's own extraction, worst endpoint slack at the registers that
the change rewires or adds, and at the new chain links:

================================================ =============== ===============
Endpoint                                         Setup           Hold
================================================ =============== ===============
``match.index_ambiguous`` D, before and after    +5.74, +5.45 ns +0.34, +0.34 ns
``registers.s_axil_rdata[2]`` D                  +5.10, +4.58 ns +0.28, +0.39 ns
bit 1 D before, bit 2 D after                    +1.89, +1.60 ns +0.27, +0.28 ns
bit 1's strobe D before, bit 2's strobe D after  +5.80, +5.56 ns +0.24, +0.28 ns
chain link after the strobe flip-flop            +16.21 ns       +0.20 ns
chain link after the bit 2 flip-flop             +7.09 ns        +0.29 ns
================================================ =============== ===============

The bit's path starts at ``ctrl_clk_phase``, whose input budget leaves it
the least slack, as for bit 1. The stage's worst slacks over the block are
+0.889 ns setup and +0.089 ns hold. The sign-off figures of the release run
are in run record ``release-1.3``.

Floorplan and scan check
------------------------

The derivative's floorplan check was first not run on revision C, since
the spares taken break its spare targets by design: on the routed layout it
failed four lines, all on the 12 spares taken (27 of their inputs off the
spare ties, 12 outputs in use, the two flip-flops on clock leaves, and 10
gates no longer dont_touch). The check now takes ECO C's spare report, holds
the spares that it names to be in use and every other spare to the spare
structure, and checks each new flip-flop against the chain that the report
gives (``doc/verification.rst``, section Revision C). ``make
eco-c-check-routed`` at commit 5d1e6b4 passed all 40 lines on the layout
that ``make eco-c`` built::

    ok   0 of 4187 scan flip-flops outside a chain, 28 verified spare flip-flops left out
    ok   318 spare cells left, 330 less the 12 that the spare report takes, 318 of them with the spare structure, with 120 tie cells, 0 other cells of their structure
    ok   12 spares taken, each of its type in the report, with no input on a spare tie net and an output in use: 3 inv_1, 3 nor2_1, 2 sdfrbpq_1, 2 nand2_1, 1 a21oi_1, 1 nand3_1
    ok   new flip-flops on the chains that the report names: spare_status_55 chain 6, spare_status_77 chain 5
    ok   spare gates and ties left dont_touch, spare flip-flops and the spares taken not: 450 of 450 in final.odb, 450 in the DEF
    floorplan check: all passed

``make eco-c-check-floorplan-bad`` made six bad copies, and each failed as
it should. The copy that puts the strobe flip-flop back into chain 7, as
the first attempt did, failed::

    FAIL chains balanced within one flip-flop
    FAIL new flip-flops on the chains that the report names: spare_status_55 chain 7, spare_status_77 chain 5 {spare_status_55 in chain 7, chain 6 in the report}

``make checks-eco-c`` runs both after the scan, reset and figure checks,
and passed in 21 s with the stages' outputs in place.

=================================== ========================= =========================
Floorplan check on revision C       Before                    After
=================================== ========================= =========================
lines run                           not run                   40, all passed
spare targets                       \-                        count left against the
                                                              report, 318 of 330
chains                              \-                        524 x3, 523 x5, both new
                                                              flip-flops where the
                                                              report puts them
bad copies that fail it             none                      6
=================================== ========================= =========================

The picture of the change (``doc/eco_c_layout.png``, ``make eco-c-png``)
shows the status registers' region, 220 x 240 um, with a key and a 20 um
scale bar. The new wiring is drawn by layer in colour and the wiring kept
thin and grey. It is drawn from the layout that ECO C gives on the
derivative laid out again with the AXI4-Lite valids change (commit
0e6c79d), where 14 spares are taken: twelve are in view, and the two of
the flag lie by the crossing select, south and east of the window.

.. image:: ../doc/eco_c_layout.png
   :width: 600

Not checked here: the whole sign-off of this layout, which the release run
gives, and a metal-only change on the remaining spares. The floorplan check
of revision C and its bad copies do not run in CI, which does not build
revision C's layout.
