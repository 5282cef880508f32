Scan chain ends after reset
===========================

The reset check on the routed netlist of commit 97263c5 (``make reset-x
RESET_NETLIST=build/flow/final.v``) passed on the RTL and failed on the
netlist, with every output known after reset but ``scan_out``.

::

    scan_out unknown in 422 cycles, first at core cycle 8 as xxxx0x0x
    422 core cycles checked from cycle 8, resets released after cycle 22
    RESET-X FAIL

In functional mode ``scan_out[i]`` is the output of the last flip-flop of
chain i. The stitch cut a serpentine of all scan flip-flops into 8 equal
runs, so each chain ended wherever its run ended, and six of the eight ends
were datapath registers without a reset. Only chains 1 and 3 happened to end
on reset flip-flops.

The stitch now picks the ends first. With the reset register set and
``core_rst_n`` held low by case analysis, 258 scan flip-flops take a
constant at their data input that they do not take otherwise, so they have a
synchronous reset. Of these, 172 are fed, through their data and the enables
of their clock gates, only from ports, the reset register and other reset
flip-flops, and so stay known once the reset is released. The 8 of them
nearest the scan outputs end the chains, west to east. The south strip holds
no reset logic, so all 8 are valid bits of a pipeline about 0.9 mm north of
the pins. The other flip-flops fill the 8 runs of the serpentine as before.

======= ======================================== ==================
Chain   End, layout of commit 67854bc            Lower left (um)
======= ======================================== ==================
0       ``g_band[0].front.stage_valid[1]``       1,264, 922
1       ``g_band[0].front.start_valid``          1,271, 934
2       ``g_band[0].front.stage_valid[3]``       1,275, 911
3       ``g_band[0].front.stage_valid[2]``       1,279, 915
4       ``g_band[0].front.stage_valid[4]``       1,276, 903
5       ``g_band[0].front.stage_valid[5]``       1,290, 900
6       ``g_band[0].front.stage_valid[6]``       1,305, 903
7       ``g_band[0].front.stage_valid[7]``       1,324, 896
======= ======================================== ==================

The first run of the new stitch, at commit 3769fb0 on the netlist from
before the control reset change of commit 24a36fd, chose valid bits of the
stack store and the phase fronts in the east region instead, and passed the
same checks. Which valid bits end the chains follows the placement.

================================== ================= ==================
Figure                             Commit 97263c5    Commit 67854bc
================================== ================= ==================
reset check, netlist               FAIL, 6 unknown   pass
scan check, trace and shift        not noted         pass
chain lengths                      522               522
setup slack, sign-off, slow        +0.806 ns         +0.893 ns
hold slack, sign-off, fast         +0.052 ns         +0.055 ns
output setup slack to scan_out     not noted         +1.847 ns
placed cells                       32,617            32,552
router violations                  0                 0
================================== ================= ==================

The new end wires from the middle of the die to the south pins became the
tightest output paths, with 1.8 ns left of the 4.3 ns budget. The worst
setup path is still an SRAM read, and the worst hold path is
``s_axil_arvalid`` to its register in shift mode. The floorplan check passed
on the placed and the routed DEF. Sign-off ran slack, electrical, clocks,
placement, macros, grid, routing and antenna, and all eight passed in both
runs (+0.694 ns setup and +0.094 ns hold in the first). DRC, LVS, power, IR,
equivalence and the remaining checks were not run on these layouts.
