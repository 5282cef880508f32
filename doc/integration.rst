Integration
===========

``sld_decoder`` is delivered as a hardened block for the vision SoC, placed
beside the frame-fetch engine so that its west stack link abuts it. The block
is 3,069.60 um by 1,916.46 um, with its long side east to west. Its signal
pins lie on the four edges on Metal2 and Metal3, its supply pins are TopMetal1
straps over the whole core, and it uses no layer above TopMetal1. The
figures below come from ``make handoff`` at commit a9babbb, and from ``make
layout``, ``make ir`` and the sign-off run of the layout flow document on the
layout of commit 67854bc, which the hand-off was made from.

Clocks and resets
-----------------

``core_clk`` is the only clock port. The control clock is made inside the
block by a clock gate on ``core_clk``, opened by ``ctrl_clk_phase``. The
chip's clock controller must drive ``ctrl_clk_phase`` from a ``core_clk``
register, high in the core cycle that ends with a rising edge of the
fabric's control clock, as the waveform in the interface specification
(section Clocks) shows. The fabric's control clock must be divided from the
same core clock and balanced with the block's control clock, whose
registers see it 0.01 ns after the core clock's registers at the slow corner.

Both resets are synchronous and active low. ``core_rst_n`` must be driven
from the ``core_clk`` domain and ``ctrl_rst_n`` from the control clock's
domain. Each is registered once inside the block, and either may be
asserted alone.

The port budgets count from the mean clock arrival at the block's own
registers, not from the ``core_clk`` pin. The chip's clock tree must
therefore reach ``core_clk`` early by the block's insertion delay, so that the
block's registers and the chip's registers that talk to it are clocked
together. The timing views carry that delay as clock tree arcs, here for an
ideal edge at ``core_clk``.

======== ====================== =========================
Corner   Insertion, least (ns)  Insertion, most (ns)
======== ====================== =========================
slow     1.62                   1.95
typical  1.01                   1.21
fast     0.67                   0.80
======== ====================== =========================

Port budgets
------------

The block was closed against the budgets of its sign-off limits
(``signoff/sld_decoder.limits.toml``). The chip must keep the other side of
each budget. Every input and output delay is a maximum counted from the mean
register clock arrival, with a minimum of 0 ns. Setup uncertainty is 0.26
ns, hold uncertainty 0.05 ns, and every delay is derated by 5 % either way.

================================================ ===== ======== ======== ========== =========== ======
Ports                                            Mode  Clock    Period   Input (ns) Output (ns) Load
================================================ ===== ======== ======== ========== =========== ======
``stack_*``                                      func  core_clk 8.62 ns  3.5        3.5         10 fF
``depth_*``                                      func  core_clk 8.62 ns  \-         3.9         10 fF
``s_axil_*``                                     func  ctrl_clk 17.24 ns 8.6        8.6         20 fF
``ctrl_rst_n``                                   func  ctrl_clk 17.24 ns 8.6        \-          \-
``core_rst_n``, ``ctrl_clk_phase``, ``scan_*``   func  core_clk 8.62 ns  4.3        4.3         10 fF
every port                                       shift core_clk 40 ns    10.0       10.0        10 fF
================================================ ===== ======== ======== ========== =========== ======

Every input is driven by ``sg13g2_buf_4`` in these budgets. The port
registers of each clock lie within 0.094 ns of its mean arrival, where at
most 0.5 ns is allowed.

The views give each port's arcs with the block's own clock tree included.
Clock to output over all outputs:

======== ============== ==============
Corner   Earliest (ns)  Latest (ns)
======== ============== ==============
slow     2.322          3.905
typical  1.441          2.325
fast     0.945          1.456
======== ============== ==============

Supplies
--------

``VDD`` and ``VSS`` are the only supply pins. Both are vertical TopMetal1
straps 4.0 um wide that span the core, VDD and VSS alternating every 18.9
um, so each net has a strap every 37.8 um (80 straps of each). ``VSS`` has
four shorter pieces over a column gap of the macro field as well. The SRAMs'
array and periphery supplies are joined to ``VDD`` inside the block.

TopMetal2 is left to the chip. The chip joins the block by TopMetal2 straps
across the TopMetal1 pins, with vias only and no metal of its own on
TopMetal1. The abstract blocks Metal1 to TopMetal1 over the whole outline,
so chip wires may cross the block on TopMetal2 alone.

The limits give the whole static IR-drop budget of 3 % of each rail (36 mV
at 1.2 V) to this single level, and the block was judged with its TopMetal1
pins as ideal sources. The drop of the chip's grid from its pads down to
these pins is not included and must be budgeted by the chip on top of the
block's. At the typical corner with 10 % activity (92 mW, of which the SRAMs
draw 61 mW) the block drops 0.33 % on VDD and 0.29 % on VSS (``make ir``).

Scan
----

The block holds 8 scan chains of 522 flip-flops each, 4,176 in all, and every
flip-flop is on a chain. Chain i runs from ``scan_in[i]`` to
``scan_out[i]`` without inversion. With ``scan_en`` high, every flip-flop
shifts on ``core_clk`` at 25 MHz and every clock gate is forced open,
the control clock gate included. ``scan_en`` must be low in functional mode.
It reaches its 4,182 pins through the block's own buffer tree.

Every chain ends on a flip-flop with a synchronous reset, so ``scan_out`` is
known after the core reset in functional mode. The timing views model the
functional mode with ``scan_en`` held low, so ``scan_en`` has no arc in them.
Shift timing at the chip follows the shift budgets above.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/`` from the
final database, with ``SHA256SUMS`` beside them, and then checks them. Each
part is rebuilt only when the content of its inputs changes. ``make
handoff-check`` runs the checks alone.

================================= ==========================================================
File                              Contents
================================= ==========================================================
``sld_decoder.gds``               the layout, with the cells' and SRAMs' own layouts merged
``sld_decoder.lef``               abstract: outline, 219 signal pins with their antenna
                                  figures, ``VDD`` and ``VSS`` on TopMetal1, Metal1 to
                                  TopMetal1 blocked over the outline
``sld_decoder_slow.lib``          timing view at 1.08 V, 125 C
``sld_decoder_typical.lib``       timing view at 1.20 V, 25 C
``sld_decoder_fast.lib``          timing view at 1.32 V, -40 C (SRAMs at -55 C)
``sld_decoder.v``                 final netlist with the scan chains, without fill cells
``sld_decoder_slow.spef``         extracted wires, capacitance scaled by 1.12
``sld_decoder_typical.spef``      extracted wires at nominal capacitance
``sld_decoder_fast.spef``         extracted wires, capacitance scaled by 0.88
``sld_decoder_func.sdc``          functional constraints of the block
``sld_decoder_shift.sdc``         scan shift constraints of the block
``sld_decoder.pins``              pin order: edge, order from the west or south end, pin,
                                  layer and position along the edge (um)
================================= ==========================================================

Each timing view is written in a session that loads only its own corner,
from the functional constraints without their ``set_driving_cell`` lines.
With several corners loaded a fast view can take the slow corner's clock to
output, and a driving cell on the clock port would be counted into every
arc. The constraints take their port budgets from the sign-off command's
helper for the mean clock arrival, which they source. The SPEF of the slow
and fast corners carry their scaling in the capacitance unit.

================================================== ======================
Check                                              Result
================================================== ======================
abstract read back in OpenROAD, outline            3,069.60 x 1,916.46 um,
                                                   equal to the die
signal pins of the abstract against the netlist    219 of 219
``VDD`` and ``VSS`` pin shapes                     80 and 84, TopMetal1
                                                   alone
pins of the pin order file against the abstract    219 of 219
each view read in OpenSTA, ports                   219 of 219, each corner
clock to output, fast under typical under slow     yes, earliest and latest
================================================== ======================

The views were not compared with flat timing of the block inside a chip,
and no chip-level DRC or LVS was run with the abstract.
