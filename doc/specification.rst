Specification
=============

``sld_decoder`` is the structured-light phase decoder of the vision SoC's
inline 3D inspection path. It sits between the frame-fetch engine and the
triangulation unit. For each 1,024-pixel camera row it receives a stack of a
reference-plane phase row and twelve fringe-pattern rows, computes three
wrapped phases per pixel, unwraps them by the heterodyne method into a 20-bit
absolute phase, checks the fringe order, and searches a window of the
reference row for the column whose phase the pixel's phase crosses. The result
leaves as a subpixel disparity with four flags, one pixel per cycle.

The block is hardened flat in IHP SG13G2 with 15 single-port SRAM macros. The
ports, registers and transfer rules are in the interface document; this
document defines the decoding, the architecture, the clocking and the
floorplan.

Decoding
--------

Each rule below is bit-exact. The reference model and the RTL implement the
same integer arithmetic. ``mod`` gives a result in ``[0, m)``, and ``s16(v)``
is the 16-bit two's complement value of ``v mod 65536``.

Wrapped phase
~~~~~~~~~~~~~

For pixel x and frequency f, let ``I0`` to ``I3`` be the pixel's values in
pattern rows 4f to 4f + 3 (10-bit unsigned).

::

    a = I0 - I2                  signed, -1023 .. 1023
    b = I3 - I1

    if a < 0:  x = -4a, y = -4b, z = 32768
    else:      x =  4a, y =  4b, z = 0

    for i in 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), (z + T[i]) mod 65536
        else:       x, y, z = x - (y >>> i), y + (x >>> i), (z - T[i]) mod 65536

    phase      = z                       16 bits, 65536 is one fringe period
    modulation = min(x >>> 2, 4095)      12 bits

``>>>`` is an arithmetic shift right (rounding towards minus infinity), and the
three updates of one iteration use the values from before it. ``x`` and ``y``
stay within 16-bit two's complement. The angle table is
``T[i] = round(65536 atan(2^-i) / 2 pi)``::

    T = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

The phase is the angle of ``(a, b)``, and the modulation is about 1.647 times
``sqrt(a^2 + b^2)``.

Absolute phase
~~~~~~~~~~~~~~

The three phases ``p0``, ``p1`` and ``p2`` have 64, 56 and 49 fringes across
the row. Their differences have 8, 7 and 1 periods.

::

    d01 = (p0 - p1) mod 65536            8 periods across the row
    d12 = (p1 - p2) mod 65536            7 periods
    c   = (d01 - d12) mod 65536          1 period, needs no unwrapping

    r1  = s16(8c - d01)                  rounding residual, first step
    u1  = (8c - r1) mod 2^19             d01 unwrapped, 3 bits of order
    r0  = s16(8 u1 - p0)                 rounding residual, second step
    u0  = (8 u1 - r0) mod 2^22           p0 unwrapped, 6 bits of order

    phase_abs = u0 >> 2                  20 bits: 6 bits of fringe order, 14 of fraction

Checks
~~~~~~

All thresholds are the values copied at the row's decode start.

::

    modulated   = every modulation of the pixel >= MODULATION_THRESHOLD
    residual_ok = |r1| <= RESIDUAL_THRESHOLD and |r0| <= RESIDUAL_THRESHOLD
    above_ok    = not check_above
                  or not valid_above
                  or |phase_abs - phase_above| <= ROW_THRESHOLD
    consistent  = residual_ok and above_ok
    valid       = modulated and residual_ok

``check_above`` is set for a row unless its stack had ``stack_frame`` high or
follows a break (interface document, Framing). ``phase_above`` and
``valid_above`` are the ``phase_abs`` and ``valid`` of the same column in the
previous decoded row. A row's ``valid`` does not depend on its row-above check,
so an edge in the scene does not spread down the image.

Correspondence
~~~~~~~~~~~~~~

The reference row gives ``R[c]`` for columns 0 to 1023 (16 bits each). It is
the absolute phase of the reference plane without its 4 lowest bits, so the
pixel side uses ``q = phase_abs >> 4``. With ``W`` the window width and ``D0``
the disparity offset, pixel x sees the ``W + 1`` window columns
``c(j) = x + D0 + j`` for j = 0 to W.

::

    inside(j)   = 0 <= c(j) <= 1023
    below(j)    = inside(j) and R[c(j)] <= q
    crossing(j) = below(j) and inside(j+1) and R[c(j+1)] > q      for j = 0 .. W-1

    j1 = lowest j with crossing(j),  jH = highest

    if no crossing:
        disparity = 0
    else:
        n = q - R[c(j1)]
        d = R[c(j1+1)] - R[c(j1)]        at least 1
        fraction  = floor(256 n / d)     0 .. 255
        disparity = (256 (D0 + j1) + fraction) mod 65536

    depth_flags[0] = not modulated
    depth_flags[1] = not consistent
    depth_flags[2] = no crossing
    depth_flags[3] = crossing and jH != j1

Window width
~~~~~~~~~~~~

The window width ``W`` (parameter ``WINDOW_COLUMNS``) sets the size of the
correspondence unit and nothing else: throughput does not depend on it. The
plan allows 16 to 64 columns and asks for the width that comes nearest 32,000
placed standard cells. It is 20, and ``D0`` resets to -10.

=== ================ ========== ====================
W   Synthesized      Flip-flops Standard-cell area
    cells                       (um2)
=== ================ ========== ====================
16  25,989           4,096      410,058
20  26,698           4,176      420,182
24  27,425           4,248      429,448
32  28,542           4,399      446,711
48  31,088           4,702      482,939
64  33,454           5,004      517,284
=== ================ ========== ====================

The counts are from synthesis at the slow corner at commit 8c0c24a
(``make synth-sweep``), and include the 15 SRAMs, 6 clock gates and 2 tie
cells. At W = 32 the layout flow at commit 261fb18 (``make cts``) placed 33,976
standard cells after the clock tree and hold repair, 1.197 times the
synthesized count, so each column costs about 184 placed cells. W = 20 is then
expected at about 31,800 placed cells before routing.

Architecture
------------

Units
~~~~~

======================= ======================================================
Module                  Function
======================= ======================================================
``sld_decoder``         top level: reset registers, clock gates, units
``stack_writer``        link handshake, beat count, framing check, half
                        select, write commands to the stack store and the
                        reference buffer, break tag
``stack_store``         12 SRAM wrappers, read sequencing per half, hold
                        registers, half select, six-to-one pixel select
``phase_front``         one per frequency: step differences and a pipelined
                        CORDIC giving phase and modulation
``phase_unwrap``        heterodyne unwrapping, residual and row-above checks,
                        previous-row buffer
``correspondence``      reference buffer, reference window, crossing search,
                        operand select, subpixel interpolation
``depth_output``        flags, row markers, output registers
``decode_sequencer``    half ownership, decode start, pixel count, row and
                        frame tags, copy of thresholds and D0
``ctrl_regs``           AXI4-Lite slave and the control-domain registers
``status_counters``     core-domain sticky status and event counters
``sram_512x64``         wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``sram_256x64``         wrapper of ``RM_IHPSG13_1P_256x64_c2_bm_bist``
``clock_gate``          wrapper of the integrated clock gate ``sg13g2_slgcp_1``
======================= ======================================================

Memories
~~~~~~~~

=================== ==================================== ===== =====================================
Memory              Macro                                Count Use
=================== ==================================== ===== =====================================
stack store         ``RM_IHPSG13_1P_512x64_c2_bm_bist``  12    SRAM (h, i) holds pattern rows 2i and
                                                               2i + 1 of half h, at addresses 0 to
                                                               170 and 256 to 426
reference buffer    ``RM_IHPSG13_1P_256x64_c2_bm_bist``  2     SRAM h holds the reference row of
                                                               half h, beat k at address k
previous-row buffer ``RM_IHPSG13_1P_512x64_c2_bm_bist``  1     word k holds columns 3k to 3k + 2,
                                                               21 bits each, 342 words
=================== ==================================== ===== =====================================

The macros are single-port. The writer writes only the macros of the half it
fills, and the decoder reads only those of the half it drains, so no macro is
read and written in one cycle. An assertion in the stack store and one in the
top level check this for every macro. The
wrappers tie the BIST inputs off, the bit mask to all ones and ``A_DLY`` to 1.
``A_DOUT`` holds its value until the next read.

The decoder reads each of its six stack-store macros twice every six pixels,
once for each pattern row that the macro holds. Each pattern row has a 64-bit
hold register, fed through a two-to-one half select from the two macros that
can hold the row. The previous-row buffer reads word k of the row above before
it writes word k of the current row, two accesses every three pixels.

Clocks and resets
~~~~~~~~~~~~~~~~~

============ =================== ========= ===================================================
Clock        Source              Period    Registers
============ =================== ========= ===================================================
``core_clk`` port                8.62 ns   everything but the control registers
``ctrl_clk`` clock gate on       17.24 ns  ``ctrl_regs``
             ``core_clk``,
             ``ctrl_clk_phase``
============ =================== ========= ===================================================

The two clocks share one tree and are timed together, so no crossing between
them needs a synchronizer. Scan shift runs every flip-flop from ``core_clk`` at
25 MHz, with every clock gate forced open by its test enable (``scan_en``).

Functional clock gates sit on the stack writer, on each phase-front band and on
the correspondence unit. Each gate's enable is the unit's activity ORed with
the registered reset of the core domain, so that a synchronous reset reaches
every flip-flop behind a closed gate.

A control register strobe into the core domain (the clear of a ``STATUS`` bit)
is one control cycle long, which is two core cycles. The core domain acts on it
only in the core cycle in which ``ctrl_clk_phase`` is low, so it takes effect
exactly once, and an event in that same cycle wins.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The decoder sustains one pixel per cycle. A stack is decoded once its last beat
is written and the previous row has left the pipeline. The budget below counts
to the output register, one edge before the receiver takes the pixel, so the
latency at the ports is 1,054 cycles.

============================================================== ======
Step                                                           Cycles
============================================================== ======
input register, writer, write-bus slice, SRAM write            3
half swap and decode start                                     1
two reads per macro and capture                                3
pixel select and step differences                              2
CORDIC, 16 iterations                                          7
register slice from a band to the unwrapper                    1
unwrapping, residual and row-above checks                      4
window compare                                                 1
crossing encode                                                2
operand select                                                 1
interpolation                                                  3
flags and output register                                      2
pixels 1 to 1023                                               1,023
total                                                          1,053
============================================================== ======

The 6 spare cycles between the latency of 1,054 at the ports and the limit of
1,060 are the whole margin for wire. A stage added later is paid for by
removing one elsewhere.

Timing budgets
~~~~~~~~~~~~~~

Every budget below is at the slow corner (1.08 V, 125 C) with 5% on-chip
variation and 0.26 ns of setup uncertainty, and counts from the mean clock
arrival at the block's registers.

The SRAM read path is the tightest in the block. The macro's clock-to-output
is 6.42 to 6.73 ns in its slow Liberty, 6.74 to 7.07 ns with the late derate,
so of the 8.36 ns left after uncertainty about 1.3 ns remains for the half
select, the wire to the hold register and its setup. Nothing else is put on
that path. The clock tree reaches each SRAM 0.10 to 0.25 ns before its hold
registers, which moves that much of the next stage's margin to the read. The
first whole sign-off run measured +0.81 ns of setup slack on this path.

================= ======== ======== ============ ================================
Interface         Budget   Period   Inside       Structure at the port
================= ======== ======== ============ ================================
stack link in     3.5 ns   8.62 ns  4.86 ns      input buffer, then a register
``stack_ready``   3.5 ns   8.62 ns  4.86 ns      register, then an output buffer
depth stream out  3.9 ns   8.62 ns  4.46 ns      register, then an output buffer
AXI4-Lite in, out 8.6 ns   17.24 ns 8.38 ns      buffer and a little decode,
                                                 registered outputs
``ctrl_rst_n``    8.6 ns   17.24 ns 8.38 ns      reset register
south inputs      4.3 ns   8.62 ns  4.06 ns      register or clock gate
================= ======== ======== ============ ================================

"Inside" is the period less the budget and the uncertainty. Input minimum
delays are 0 ns from the mean clock arrival, so each input register needs
more delay in front of it than the lateness of its own clock against that
mean arrival, plus its hold time and 50 ps of hold uncertainty, at the fast
corner. The clock's insertion delay does not enter. The flow adds that delay
in front of the registers.

The SRAMs need up to 0.35 ns of hold on their address, control and data
inputs at the fast corner (0.85 ns at the slow one), so the write bus and the
read addresses carry hold buffers in front of each macro.

Engineering changes
-------------------

Two functional changes are planned after netlist freeze. Each is a scripted
patch of the routed database, and the frozen design's RTL, scripts and database
stay as they are. Each adds at most 200 cells, moves at most 1% of the placed
cells, clocks its new flip-flops from existing clock leaves and puts them into
existing scan chains. Revision A is the base design with ECO A, and revision B
is revision A with ECO B.

ECO A, nearest crossing
~~~~~~~~~~~~~~~~~~~~~~~

When the window holds two or more crossings, the pixel takes the lowest or
the highest of them, whichever lies nearer the previous pixel's selection,
instead of always the lowest. A crossing between the two is never selected. A register keeps the
window index ``k`` that the previous pixel selected, with a valid bit. The
window moves with the pixel, so ``k`` stands for the same disparity at the
current pixel.

::

    k_valid = previous pixel in this row, and it was modulated, consistent
              and had a crossing
    j = jH  if k_valid and 2k > j1 + jH
    j = j1  otherwise

``j`` replaces ``j1`` in the operand select and in the integer part of the
disparity, and ``k`` takes ``j`` for the next pixel. At pixel 0, or after a
pixel that was not modulated, not consistent or had no crossing, the pixel
takes ``j1``. The ambiguous flag is unchanged (ECO C narrows it in
revision C of the compact derivative). A pixel saturated by a
reflection therefore never steers its neighbour to a far crossing.

ECO B, inconsistency status
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 1 (``INCONSISTENT``) is set when a pixel is sent that is
modulated but inconsistent (``depth_flags[0]`` low and ``depth_flags[1]``
high), and cleared by writing 1 to it, with the rules of ``STATUS`` bit 0. Its
flip-flop sits on an ungated ``core_clk`` leaf, because a gated clock would
miss a clear that arrives while the gate is closed.

133 MHz grade
-------------

The 133 MHz grade serves a sensor of 800 Mpixel/s, which at six pixels per
beat needs a core clock of 133.3 MHz. It is revision B, cycle for cycle, laid
out again at the shorter period. It drops into the same place of the SoC, so
its ports, pin positions, pin order, outline, signal and supply layers and
drop limit are those of revision B. The row period stays 2,308 cycles and
the latency 1,054 cycles, because the delay line that carries the conveyor
count around the block is fixed in the SoC.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

============ ========= ===================================================
Clock        Period    Source
============ ========= ===================================================
``core_clk`` 7.50 ns   port
``ctrl_clk`` 15.00 ns  clock gate on ``core_clk``, divided by two as before
scan shift   40 ns     ``core_clk`` port, as in the 116 MHz grade
============ ========= ===================================================

Setup uncertainty stays 0.26 ns and hold uncertainty 50 ps, with 5% on-chip
variation, setup at the slow corner and hold at the fast one. Each port
budget keeps its share of the period of the 116 MHz grade, rounded up to the
next 50 ps, which leaves the block the smaller share. The shift budgets are
unchanged.

================= ========= ======= ======== ======== =====================
Interface         116 MHz   Share   133 MHz  Period   Inside
================= ========= ======= ======== ======== =====================
stack link        3.5 ns    40.6 %  3.05 ns  7.50 ns  4.19 ns
depth stream out  3.9 ns    45.2 %  3.40 ns  7.50 ns  3.84 ns
AXI4-Lite in, out 8.6 ns    49.9 %  7.5 ns   15.00 ns 7.24 ns
``ctrl_rst_n``    8.6 ns    49.9 %  7.5 ns   15.00 ns 7.24 ns
south inputs      4.3 ns    49.9 %  3.75 ns  7.50 ns  3.49 ns
================= ========= ======= ======== ======== =====================

"Inside" is the period less the budget and the setup uncertainty, as in the
Timing budgets section. Every structure at the ports is that of revision B.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

At 7.50 ns the SRAM read path cannot close on the register tree alone. The
clock-to-output of 6.74 to 7.07 ns with the late derate leaves 0.17 to 0.50
ns of the 7.24 ns after uncertainty, while the half select takes about 0.2
ns and the scan flip-flop of the hold register needs 0.35 ns of setup. With
the tree of the 116 MHz flow, which clocks each SRAM 0.13 to 0.26 ns ahead
of its hold registers, the first layout at 7.50 ns missed this path by 0.085
ns on the extracted wires and met every other path class. No port path
starts or ends at an SRAM, since every port has a register behind or in
front of it (Timing budgets), so the SRAM clocks do not enter the port skew.

The grade therefore clocks its SRAMs from branches of their own. The
register tree is built without the SRAMs, and each group of SRAMs on one
source clock then gets a branch off the output of that tree's root buffer,
built by the tree builder for the SRAMs alone. The branch is four to five
levels shorter than the register tree. The twelve stack-store SRAMs and the
previous-row SRAM, on the ungated ``core_clk``, are then clocked 0.70 to
0.78 ns ahead of the registers that capture their read data at the slow
corner, and 0.29 to 0.31 ns ahead at the fast corner. With the late derate
on the SRAM's clock path and the early one on the register's, the setup
credit is 0.53 to 0.62 ns, against about 0.39 ns that the read needs beyond
the first layout's slack. The two reference-row SRAMs stay on the
correspondence unit's gated clock, so their branch starts at that gate's
tree root and is 0.26 ns ahead. Their read data goes to registers with
margin at either period.

The advance moves margin from the SRAM inputs to the read. The addresses,
write data and enables are launched by registers of the register tree and
captured one period later by an SRAM edge that is now earlier by the
advance. At the first layout they had 1.38 ns of setup slack. The SRAM's own
setup is negative on ``A_ADDR`` and ``A_DIN`` (down to -0.94 ns on the data
pins) and up to 0.97 ns on ``A_WEN`` and ``A_MEN`` and 0.65 ns on ``A_REN``,
all of which the 1.38 ns already includes. Hold into the SRAMs gains the
advance, and the read data reaches its registers no earlier than the SRAM's
clock-to-output after the SRAM edge (at least 2.32 ns at the fast corner),
far beyond the registers' hold time. The clock gates, the control clock and
every flip-flop stay on the register tree, so the port budgets and the skew
at the port registers are those of a single balanced tree. That tree's mean
arrival is not that of revision B, so the chip's clock tree must be balanced
to the grade's own insertion delay, which the integration notes give.

The grade has no RTL change of its own. Its sources are revision B's patched
sources, so the equivalence proofs and the testbench judge the same design
at the shorter period.

Compact derivative
------------------

The compact derivative serves a lower-cost scanner whose SoC has a much
smaller slot for the block. It is revision B, cycle for cycle, laid out again
in a die of 2,582.40 x 1,614.06 um, 29 % smaller than that of release 1.0.
Its clocks, modes, uncertainty, on-chip variation, corners, port budgets,
signal and supply layers and drop limit are those of the 116 MHz revisions,
and it uses revision B's constraint files for both modes. The row period
stays 2,308 cycles and the latency 1,054 cycles. Its ports and the order of
the pins along each edge are revision B's, with the stack link on the west
edge, the depth stream on the east, AXI4-Lite on the north and the clock,
resets and scan on the south, while the pin positions follow its own
floorplan.

The derivative carries 330 spare cells for later metal-only changes, in
groups of the cell types that ECO A and ECO B added, with every input tied
low and every output open. Four groups each lie beside the crossing select,
the status registers and the unwrapper's consistency check, the logic that
later changes are likeliest to touch, and the rest are spread over the
die. A spare flip-flop is a scan flip-flop on no clock net and no scan chain,
so a change that uses it must connect its clock to an existing leaf and stitch
it into a chain, as ECO A and ECO B did with their new flip-flops. The
floorplan document gives the arrangement and the spares' positions.

The derivative has no RTL change of its own. Its sources are revision B's
patched sources, and its synthesized netlist is revision B's, so the
equivalence proofs and the testbench judge the same design in the new
layout.

ECO C, ambiguous status
~~~~~~~~~~~~~~~~~~~~~~~

Revision C of the compact derivative is the compact derivative with ECO C, a
change made on its routed database in metal only, from its spare cells. Its
ports, pins, pin order, outline, clocks, modes, budgets, layers and drop limit
are the derivative's, and the row period and latency stay 2,308 and 1,054
cycles. Its RTL is revision B's with the patch of ECO C.

ECO C narrows the ambiguous flag to the pixels whose choice of crossing was
left to the default. ``depth_flags[3]`` is high only when the window holds
more than one crossing and ``k_valid`` (ECO A) is low, so that the lowest
crossing was taken. A pixel whose selection was steered by ``k`` is sent with
``depth_flags[3]`` low, whichever of the two crossings it took. The rest of
the pixel is unchanged, and ``AMBIGUOUS_COUNT`` counts the pixels sent with
``depth_flags[3]`` high, as before, so in revision C it counts only these.

``STATUS`` bit 2 (``AMBIGUOUS``) is set when a pixel is sent with
``depth_flags[3]`` high, and cleared by writing 1 to it, with the rules of
bits 0 and 1. It becomes visible in the core cycle after the pixel is sent, a
clear takes effect at exactly one core edge, the first after the control edge
that accepts the write, and a pixel that sets it at that same edge wins. The
core reset clears it and the control reset does not. Its flip-flop sits on an
ungated ``core_clk`` leaf, for the reason given for bit 1, and the flip-flop
that carries its clear strobe sits on a ``ctrl_clk`` leaf, beside the strobes
of bits 0 and 1.

The metal-only rule
^^^^^^^^^^^^^^^^^^^

The change starts from the derivative's released routed database. No cell is
added, removed, moved or resized, fill included, so that every base layer of
the derivative's masks stays as it is. Every new function is made from spare
cells, whose inputs are taken off their tie cells and joined to existing
nets. A constant 1 comes from an existing tie-high net. A spare flip-flop
joins an existing clock leaf and an existing scan chain through metal, and
the clock tree's cells stay as they are. No buffer can be added for hold or
slew, so the spares and the points where they join existing nets are chosen
so that none is needed.

The change aims to alter nothing above Metal4. Via4, Metal5, TopVia1 and
TopMetal1 are held, and a new connection to an existing net is a branch from
that net's own wiring, so that a net whose wiring reaches Metal5 keeps it.

Low-power revision
------------------

The low-power revision replaces revision B in the first SoC at its next
tape-out, in the same place. It is revision B, cycle for cycle at its ports,
with more of its registers behind clock gates. Its function, ports, pin
positions, pin order, outline, clocks, modes, uncertainty, on-chip
variation, port budgets, layers and drop limit are those of revision B, and
so are the latency of 1,054 cycles and the row period of 2,308 cycles. It
must draw at most 30.0 mW on the testbench's workload run, 10 % below
revision B's 33.41 mW, as the sign-off command measures it at the typical
corner over the whole run of 209,714 ns.

Where revision B's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown of revision B's workload power by class and by unit is in the
run record ``power-revision-b``. Half of it is in the flip-flops, and
another fifth in the clock tree.

============================= ======== ==============================================
Class                         mW       Notes
============================= ======== ==============================================
flip-flops                    16.63    4,185 scan flip-flops, about 4.4 uW each when
                                       clocked on every edge with steady data
clock tree                    6.92     1,036 buffers and the 6 gates, 3.80 mW of it
                                       in charging the clock nets
SRAMs                         4.80     the accesses that the decoding needs
logic                         2.72
repair buffers                2.34     the write data's net switches 0.67 mW,
                                       reaching all three write buses on every beat
============================= ======== ==============================================

Of the flip-flops, 1,911 take a clock edge in most cycles although they
load in few of them or hold no pixel: the 720 hold registers of the stack store
load in 7.0 % of the workload's cycles (3.5 % from each half), the write buses of the writer in
about a third of the beats for each band and the reference slices in 10.5 %,
and the unwrapper, the depth output and the pixel select of the stack store
work only while a row is decoded (42 % of the workload's cycles, which
include the first row's fill, and 1,024 of every 2,308 at full rate).

Measures
~~~~~~~~

Each measure is a clock gate behind the ``clock_gate`` wrapper, with
``scan_en`` on its test enable. The saving is estimated from the breakdown
at 4.4 uW for a flip-flop clocked on every edge (about 38 fJ an edge) and
the duty of its enable, with a share of the leaf buffers in front of it.

====================== ========== ================================================ ====== ======
Gate                   Flip-flops Enable                                           Kind   Saving
====================== ========== ================================================ ====== ======
stack store, hold rows 360 each   ``~keep[p] | capture[p][0] | capture[p][1]``     exact  4.0 mW
of parity p
writer, write bus of   73 each    ``write_valid & write_pattern`` and band b in    exact  0.6 mW
band b                            ``write_row``
writer, reference      73 each    ``write_valid & ~write_pattern`` for the slice,  exact  0.8 mW
slice and write stage             ``ref_slice_valid`` for the write stage
sequencer settings     89         ``start | reading | select_start |               exact  0.3 mW
                                  select_valid | stack_complete``
status counters        115        core reset, or any counted event                 exact  0.6 mW
stack store, pixel     199        core reset, ``select_valid``, or a valid bit of  stage  0.7 mW
select                            the two select stages
unwrapper              371        core reset, ``in_valid``, a valid bit of its     stage  1.3 mW
                                  stages, or ``buffer_enable``
depth output           52         core reset, ``in_valid``, ``marked_valid`` or    stage  0.2 mW
                                  ``depth_valid``
====================== ========== ================================================ ====== ======

The twelve new gates take 1,911 flip-flops off the free-running clock, for
an estimated 8.5 mW.

An exact gate opens in every cycle in which revision B's load expression
for the register can give a value other than the one that it holds, so
each of its flip-flops has revision B's value in every cycle, and the
equivalence tool can pair it with revision B's register. The hold gate
therefore ORs the two capture bits into the parity's enable, although
``keep`` is low whenever one of them is high.

A stage gate is open whenever a pixel is in the gated stages and in the
core reset. When it closes, the registers that carry a pixel's data keep the
last pixel's values instead of taking the values that revision B would
compute from idle inputs. Every use of such a value is qualified by the
valid bit of its stage, and the valid bits themselves are clocked until
they are low, so no pixel, flag, count or output changes. The depth
output's registers are zero whenever ``depth_valid`` is low, as before,
because the gate is open in the cycle that clears them. Every register
behind a stage gate loads either at every edge or on a term that the enable
contains (a valid bit, the core reset, or ``in_first``, which comes only
with ``in_valid``), so no row state is set or cleared while its gate is
closed. The unwrapper's row buffer SRAM stays on the free-running clock. Its
enable, address and data come from gated registers, and the gate stays open
while ``buffer_enable`` is high, so the enable is low before the gate
closes. The word read at an edge is captured at the next edge, when a valid
bit of the unwrapper keeps the gate open.

No enable adds a register stage or takes part in a handshake, so every
transfer, stall cycle and register read happens at the same edge as in
revision B. Each enable is a function of registers in the same cycle: of its
own unit, of the unit in front of it (the valid bit that the unwrapper and
the depth output receive) and the core reset. Every enable is low or the core reset is high from the first
edge of a core reset on, because each enable is built from registers with
a reset, or ANDs a term with one, and the gates whose flip-flops have a
reset (counters, valid bits, the depth output) include the core reset, so
a synchronous reset reaches them behind a closed gate.

The event counters are read by the control registers on ``ctrl_clk``. They
change only at an edge of their gated clock, as before, and a read takes
the value held since the last event. The sticky status bits, which a
control write clears at a core edge chosen by ``ctrl_clk_phase``, stay on
the ungated ``core_clk``, because a gated clock would miss a clear that
arrives while the gate is closed.

Measures weighed and not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ==================================================
Measure                                     Reason
=========================================== ==================================================
each SRAM enabled only on its own access    already so: every stack-store SRAM is enabled
                                            on its reads and writes alone, and the kit's
                                            Liberty gives the clock pin no power without an
                                            enable
a clock gate on each SRAM's clock           no saving at the pin, as above, and a gate would
                                            delay the SRAM clock that the read path is timed
                                            against. The power analysis weighs each clock
                                            edge's energy by the probabilities of the enable
                                            pins taken one at a time, so a gated SRAM clock
                                            lowers the reported figure without lowering the
                                            energy of an access (0.61 to 0.30 mW for the row
                                            buffer in the first layout, where it sat behind
                                            the unwrapper's gate). Every SRAM therefore keeps
                                            its clock of revision B.
write data steered to the written band      the band registers already hold when their band
only, from registers at the west edge       is not written; steering one stage earlier needs
                                            192 more flip-flops for about 0.45 mW
read buses held when idle                   already so: an SRAM's output holds between its
                                            reads, and the hold registers now hold as well
control registers behind a gate             55 threshold bits on the half-rate clock, about
                                            0.12 mW, behind a second gate under ``ctrl_clk``
=========================================== ==================================================

The layout side (clock tree, sizing, placement of the busiest nets) is in
the flow document.

Derivative on 1,024 x 64 SRAMs
------------------------------

The derivative on 1,024 x 64 SRAMs takes the low-power revision's place at
the first SoC's next tape-out. Its stack store sits on six
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, one per band and half, in place
of twelve 512 x 64, so the block holds nine macros instead of fifteen. Its
function, ports, pin positions, pin order, outline, clocks, modes, budgets,
layers and drop limit are the low-power revision's, and every transfer at
every port happens at the same edge, so the latency stays 1,054 cycles and
the row period 2,308 cycles. Its power limit is the low-power revision's
30.0 mW on the workload run. The reference buffer and the previous-row
buffer keep their macros, and every other unit is the low-power revision's
own, with its clock gates.

Memory plan
~~~~~~~~~~~

=================== ==================================== ===== =====================================
Memory              Macro                                Count Use
=================== ==================================== ===== =====================================
stack store         ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` 6     SRAM (h, b) holds pattern rows 4b to
                                                               4b + 3 of half h, row 4b + r at
                                                               addresses 256 r to 256 r + 170
reference buffer    ``RM_IHPSG13_1P_256x64_c2_bm_bist``  2     unchanged
previous-row buffer ``RM_IHPSG13_1P_512x64_c2_bm_bist``  1     unchanged
=================== ==================================== ===== =====================================

Band b is fringe frequency b, so each macro holds the four phase steps of
one frequency, and word k of a row holds pixels 6k to 6k + 5 as before. The
address is the row of the band in bits 9 and 8 and the word in bits 7 to 0.
A macro holds 684 words and leaves 340 unused. The wrapper ``sram_1024x64``
ties the BIST inputs off, the bit mask to all ones and ``A_DLY`` to 1, as
the other two wrappers do.

The stack writer is the low-power revision's. Its write-bus slice still
enables the row pair (2i, 2i + 1) of a half and gives the row's low bit with
the word, and the stack store forms the macro's address from them: band b's
macro is written when either of its two pair enables is set, and the pair
enable of rows 4b + 2 and 4b + 3 gives address bit 9. There is one write per
beat, as before.

Reads
~~~~~

The decoder reads each macro of the half it drains four times every six
pixels, row 4b + r of group g at the edge e(6g + r), where e0 is the edge at
which band 2's macro writes the stack's last beat. The two edges after row
3's read are free. In the first group of a row, rows 0 and 1 are not read:
their words are held in registers (held words, below), and rows 2 and 3 are
read at e2 and e3, as the even and odd rows were in revision B.

The writer writes only the macros of the half it fills and the decoder reads
only those of the half it drains, so no macro is read and written in one
cycle. The assertions in the stack store (each macro) and in the top level
(each half's write enables against its ownership) are kept.

Each of the 12 pattern rows has a 60-bit hold register, loaded from the two
macros of its band through a two-to-one half select, and nothing else stands
between ``A_DOUT`` and the register. The registers of row r of all three
bands (180 flip-flops) share a clock gate whose enable is
``~keep[r] | capture[r][0] | capture[r][1]``, open exactly in the cycles in
which the row loads, as in the low-power revision.

Held words
~~~~~~~~~~

The first pixel of a row needs all four rows of word 0 of each band. The
macro of band 2 is written up to the stack's last beat at e0, in every cycle
while the link is full, so rows 8 and 9 cannot be read ahead of the swap,
and four reads after e0 would put the first pixel two cycles late. Each band
therefore keeps word 0 of its rows 0 and 1 in a held word (six registers of
60 bits), loaded from the band's write-bus slice at the edge at which the
macro writes that word, whichever half it goes to. Each held word has a
clock gate of its own whose enable is exactly that write, so it takes one
edge in a stack of 2,308 (beats 256, 427, 940, 1,111, 1,624 and 1,795 of
the stack for rows 0, 1, 4, 5, 8 and 9).

A held word is selected for the first six pixels of a row only, up to e8.
The next stack writes word 0 of row 4b no earlier than its 257th beat, which
is written at least 256 edges after the last beat of the stack being decoded,
so the held words cannot change while they are in use. The decode start
itself is never late: a stack completes at least 2,308 cycles after the one
before it, whose row left the pipeline 1,054 cycles after that stack's last
beat, so ``start`` is high at the edge after the half is marked full. An
assertion in the stack store checks that no held word loads while it is
selected.

A core reset alone discards the stack in progress and empties both halves,
so the next row decoded comes from a stack written entirely after the reset,
whose words replace every held word and hold register before they are used.
A word held at the reset is never selected. A control reset alone does not
reach the core domain.

Pixel select
~~~~~~~~~~~~

Row r of a band is selected 3 - r cycles ahead of the band's output and
delayed by 3 - r registers of 10 bits, so the four steps meet at the band's
output register at the same edge as in revision B. The sequencer gives the
pixel index, the first and last flags and the held flag (high for pixels 0
to 5) four cycles ahead of the band's output, and the stack store carries
them alongside. The select stage stays behind one gate, whose enable is
the core reset, ``select_valid``, the three stage valid bits and the bands'
valid bits, so it is open from e2, the first select, to the edge that clears
the last pixel's valid bit. Compared with the low-power revision the stage
holds 180 more flip-flops for the delays of rows 0 to 2 and 33 for the
index and flags carried alongside.

The hold registers and the held words have no reset, and need none, because
every word is written before it is selected. Their gates' enables therefore
hold no reset term, as the hold gates of the low-power revision.

============ ==== ==== ==== ==== ==== ==== =========================================
Edge         e0   e1   e2   e3   e4   e5   Event
============ ==== ==== ==== ==== ==== ==== =========================================
write        last                          band 2 writes word 170 of row 11
decode start      x                        ``start``, pixel 0 index set
read                   r2   r3             rows 2 and 3, word 0 (rows 0, 1 held)
select row 0           p0                  from the held word
select row 1                p0             from the held word
select row 2                     p0        from the hold register loaded at e3
select row 3                          p0   into the band's output register
============ ==== ==== ==== ==== ==== ==== =========================================

Group 1 reads rows 0 to 3 at e6 to e9, and each hold register loads at the
edge at which its row's last select of group 0 takes the old word. The
pipeline table of revision B holds step for step: the reads and captures of
the first group take the same three cycles, and the select of rows 0 to 2
ahead of the band's output is paid for by the held words, so the latency at
the ports stays 1,054 cycles.

Read budget
~~~~~~~~~~~

At the slow corner the 1,024 x 64's ``A_CLK`` to ``A_DOUT`` is 7.27 to
7.58 ns in its Liberty over the slews and loads of the design, and at any
one point of its tables 0.86 ns later than the 512 x 64's. Each ``A_DOUT``
bit now feeds the half selects of four rows instead of two, about 0.019 pF
against 0.011 pF, so with the late derate of 5 % the read ends 0.93 ns later
than in the low-power revision. That revision kept +0.80 ns on this path,
which already counts its SRAMs' clock arriving 0.10 to 0.25 ns ahead of the
hold registers, so without a change the read misses by about 0.13 ns.

The SRAMs are therefore clocked ahead of their hold registers, as in the
133 MHz grade (SRAM clock advance): the register tree is built without the
six stack-store SRAMs, and they get a branch of their own. The branch
replaces the skew that the low-power revision had, so it must give a setup
credit of 0.5 ns or more after the early and late derates on the two
branches, which takes an advance of about 0.7 ns at the slow corner (in the
grade an advance of 0.70 to 0.78 ns gave 0.53 to 0.62 ns). A branch off the
tree's root buffer would give 1.7 ns in this tree of 14 levels, all of it
taken from the SRAMs' inputs, so the branch takes its clock from the tree
net that still keeps the SRAMs 0.7 ns ahead. The first placed run is
accepted only with at least +0.1 ns on this path. On the layout the branch
clocks the SRAMs 0.80 to 0.82 ns ahead, and the read keeps +0.64 ns on the
extracted wires (flow document, Derivative on 1,024 x 64 SRAMs). The advance comes off the SRAM's input side
(addresses, write data and enables), whose setup is at most 0.6 ns in the
Liberty and which has well over 2 ns of slack at 8.62 ns. The hold
registers are placed in the band's channel against the ``A_DOUT`` pins, and
no buffer other than the tree's may stand between ``A_DOUT`` and the half
select.

At the fast corner ``A_CLK`` to ``A_DOUT`` is at least 2.63 ns, far beyond
the hold registers' hold time, and the advance adds hold margin at the
SRAM's inputs. The SRAM's inputs need up to 0.98 ns of hold at the slow
corner (``A_DIN``), of which the advance covers most, and the flow repairs
the rest at both corners as before. The hold registers, the held words and
the write-bus slice are on gated branches of the register tree, whose hold
at the fast corner is repaired and checked with the rest. The register tree
loses its six SRAM sinks, so its insertion delay, which the chip balances
to, is given anew in the integration notes.

Power
~~~~~

The accesses are those of the low-power revision less six reads a row: 2,052
writes per stack and 2,046 reads per row. In the typical Liberty a read
costs 91.8 pJ against 68.9 pJ and a write 110.9 pJ against 80.0 pJ, so the
stack store's access energy rises by 36 %, from 305.6 nJ to 415.5 nJ a row.
At the workload's rate that is 5.2 mW more.

The power limit is judged by the sign-off command's analysis, which weighs
the SRAMs' access energy by the probabilities of their enable pins taken one
at a time (low-power revision, Measures weighed and not taken). It reports
0.335 mW for each 512 x 64 of the low-power revision's stack store, enabled
in 14 % of the workload's cycles, and 0.607 mW for the previous-row buffer,
a 512 x 64 enabled in 28 %. Each 1,024 x 64 is enabled in 28 %, like the
previous-row buffer, so it is expected at 0.607 mW times the energy ratio of
1.36, 0.83 mW, and the six at 4.95 mW against the twelve's 4.03 mW. The
select delays add about 0.3 mW and the held words, loaded six times a stack
behind their gates, almost nothing. The estimate is therefore 26.9 mW
against the limit of 30.0 mW, and the chip should budget the stack store
at the access energy above, 5.2 mW more than the low-power revision, since
that is what the macros draw. Leakage does not change: six 1,024 x 64 leak
as much as twelve 512 x 64 (792 nW against 396 nW each, typical).

Each stack-store macro draws about 2.7 times the low-power revision's per
macro, 36 % more per unit of area, so the static drop is measured anew on
the derivative's grid with its own activity.
