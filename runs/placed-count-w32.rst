Placed cell count at 32 window columns
======================================

``make cts`` on the netlist of 32 window columns (28,391 synthesized cells,
4,399 flip-flops), with the flow of commit 12beaa1. The run counted the
placed standard cells after the clock tree and its setup and hold repair,
so that the window width could be set for the planned 32,000.

::

    placed cells 33976
    logic      19204
    inverter    4822
    buffer      5090
    register    4405
    tie          455

The buffers include 826 of the clock tree and 465 of hold repair. Setup
slack on estimated wires was +0.71 ns and hold slack +0.10 ns.

Placed cells came to 1.197 times the synthesized ones. Between the trial
syntheses of 20 and 32 columns each column cost about 154 synthesized
cells, so about 184 placed ones, and 32,000 placed cells lay about 10.7
columns below 32. The width was then set to 20 columns in the RTL.

============================ ============ ============
Figure                       32 columns   20 columns
============================ ============ ============
synthesized cells            28,391       26,878
placed after tree and repair 33,976       32,103
placed after routing         not routed   32,821
============================ ============ ============

The 20-column figures come from ``make layout`` at commit d1a7ffb. Routing
and its repairs add about 700 cells to the count after the tree.
