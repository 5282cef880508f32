Read path and setup aim after the tree
======================================

With hold repaired on the extracted layout (run record ``routed-hold``), the
worst setup path at sign-off was the read of SRAM (0, 5) into
``store.hold[718]``, at +0.699 ns. The clock report showed why the two SRAMs
of column 5 held it: they were clocked 0.030 and 0.065 ns after the mean of
the registers that capture their read data, while the other SRAMs were up to
0.142 ns ahead.

The tree gives every SRAM a leaf buffer of its own. Stage 6 now moves each
SRAM's clock pin up to that buffer's input and removes the buffer (commit
8eda2e3). The SRAMs were then clocked 0.10 to 0.26 ns ahead, and the read
paths gained about 0.08 ns. The worst path moved to the half select of the
hold registers, from ``store.keep[0]``.

::

    store.keep[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)      1.967
    rebuffer3830/Y (sg13g2_inv_1)    slew 0.509    2.421
    rebuffer4496/X (sg13g2_buf_1)    slew 0.525    3.059
    rebuffer3844/Y (sg13g2_inv_1)    slew 1.130    4.191
    ...
    store.hold[510]$_DFF_P_/D                      9.035
                                    0.668   slack (MET)

Repair after the tree aimed at 0.05 ns of setup slack, so it had left that
select on a string of the smallest buffers with edges of over 1 ns. An aim
of 0.3 ns rebuilt it (commit 97263c5). An aim of 0.5 ns was tried as well.

=================================== =========== =========== =========== ===========
Figure                              676d63a     8eda2e3     0.3 ns aim  0.5 ns aim
=================================== =========== =========== =========== ===========
SRAM clock ahead of its registers   -0.065 to   +0.098 to   +0.105 to   not noted
                                    +0.142 ns   +0.263 ns   +0.251 ns
worst path, flow, extracted         +0.67 ns    +0.67 ns    +0.78 ns    +0.76 ns
worst read path, flow, extracted    +0.67 ns    +0.75 ns    +0.78 ns    +0.76 ns
setup slack, sign-off               +0.699 ns   +0.695 ns   +0.806 ns   not run
hold slack, sign-off                +0.041 ns   +0.042 ns   +0.052 ns   not run
placed cells                        32,821      32,853      32,617      32,825
=================================== =========== =========== =========== ===========

The 0.3 ns aim was kept. Its sign-off run (slack, electrical, clocks,
placement, macros, grid, routing and antenna) passed all eight checks, with
0 router violations and a port skew of 0.100 ns. DRC, LVS, power, IR and the
other checks were not run.
