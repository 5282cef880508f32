Interface
=========

``sld_decoder`` takes one stack per camera row on the west stack link and sends
1,024 depth pixels per row on the east depth stream. Thresholds, the disparity
offset, status and counters are reached over an AXI4-Lite slave on the north
edge. This document defines what is seen at the ports and registers, and is
complete enough to verify the block from. Numbers that the testbench checks are
given here once.

Ports
-----

=================== ===== ===== ========== ===========================================
Port                Dir   Width Clock      Function
=================== ===== ===== ========== ===========================================
``core_clk``        in    1     \-         core clock, 116 MHz (133.3 MHz in the
                                           133 MHz grade)
``ctrl_clk_phase``  in    1     core_clk   phase of the control clock, see below
``core_rst_n``      in    1     core_clk   synchronous reset of the core domain, low
``ctrl_rst_n``      in    1     ctrl_clk   synchronous reset of the control domain, low
``scan_en``         in    1     core_clk   scan shift enable
``scan_in``         in    8     core_clk   scan chain inputs
``scan_out``        out   8     core_clk   scan chain outputs
``stack_data``      in    64    core_clk   stack beat
``stack_valid``     in    1     core_clk   beat valid
``stack_first``     in    1     core_clk   beat 0 of a stack
``stack_frame``     in    1     core_clk   with ``stack_first``: first row of a frame
``stack_ready``     out   1     core_clk   beat accepted when high with ``stack_valid``
``depth_valid``     out   1     core_clk   depth pixel valid
``depth_disparity`` out   16    core_clk   signed disparity, 8 fractional bits
``depth_flags``     out   4     core_clk   pixel flags
``depth_first``     out   1     core_clk   pixel 0 of a row
``depth_last``      out   1     core_clk   pixel 1023 of a row
``depth_frame``     out   1     core_clk   with ``depth_first``: first row of a frame
``s_axil_awaddr``   in    12    ctrl_clk   write address
``s_axil_awvalid``  in    1     ctrl_clk
``s_axil_awready``  out   1     ctrl_clk
``s_axil_wdata``    in    32    ctrl_clk   write data
``s_axil_wstrb``    in    4     ctrl_clk   byte strobes
``s_axil_wvalid``   in    1     ctrl_clk
``s_axil_wready``   out   1     ctrl_clk
``s_axil_bresp``    out   2     ctrl_clk   always OKAY (0)
``s_axil_bvalid``   out   1     ctrl_clk
``s_axil_bready``   in    1     ctrl_clk
``s_axil_araddr``   in    12    ctrl_clk   read address
``s_axil_arvalid``  in    1     ctrl_clk
``s_axil_arready``  out   1     ctrl_clk
``s_axil_rdata``    out   32    ctrl_clk   read data
``s_axil_rresp``    out   2     ctrl_clk   always OKAY (0)
``s_axil_rvalid``   out   1     ctrl_clk
``s_axil_rready``   in    1     ctrl_clk
=================== ===== ===== ========== ===========================================

There are 68 ports on the west edge, 24 on the east, 106 on the north and 21 on
the south. The scan ports are declared in the RTL, with ``scan_out`` tied low
there. Scan chains are inserted and stitched during layout, so the chains exist
only in the netlist.

Clocks
------

``core_clk`` runs at 116 MHz (8.62 ns). The control clock ``ctrl_clk`` runs at
58 MHz and is made inside the block by a clock gate on ``core_clk``, enabled by
``ctrl_clk_phase``. The SoC's clock controller drives ``ctrl_clk_phase`` high
in the core cycle that ends with a rising edge of the fabric's control clock,
and low in the other core cycle. The AXI4-Lite ports are therefore sampled and
launched on the same rising edges as the fabric's control clock.

The 133 MHz grade runs ``core_clk`` at 133.3 MHz (7.50 ns) and ``ctrl_clk``
at 66.7 MHz, with the same waveform. Everything else in this document holds
for it unchanged, cycle for cycle.

::

    core_clk        _/~\_/~\_/~\_/~\_/~\_/~\_/~\_
    ctrl_clk_phase  ___/~~~\___/~~~\___/~~~\___
    fabric clock    _____/~~~~~~~\_______/~~~~~~~\
    ctrl_clk        _____/~\_____/~\_____/~\_____

An AXI4-Lite output changes only after a rising edge of ``ctrl_clk``. With the
opposite polarity of ``ctrl_clk_phase`` the block would sample the fabric on
its falling edges, which is not supported.

Resets
------

Both resets are synchronous and active low. ``core_rst_n`` is sampled by
``core_clk`` and ``ctrl_rst_n`` by ``ctrl_clk``. Each is registered once, so
the block's internal reset of a domain follows its port by one clock of that
domain. The ports may be asserted alone or together, at any time, and either
may be as short as one clock of its domain. After a core reset of one clock,
``stack_ready`` in the first core cycle after it is worked out from registers
that the reset has not cleared yet. It is low for that cycle when no stack
was in progress and the half that the next stack would fill was still in use,
and it is unknown after power-up, so the first core reset after power-up must
last at least two core clocks.

============================= ======================================================
While the core reset is held  Effect
============================= ======================================================
stack link                    ``stack_ready`` is low. No beat is accepted.
stack in progress             discarded. Both halves of the stack store are empty.
decode in progress            stopped. The pixel loaded into the output register
                              at the first core edge that samples ``core_rst_n``
                              low is still sent, and is not counted. The depth
                              outputs are low from the next core edge, and no
                              further pixel is sent.
depth stream                  ``depth_valid`` and every other depth output are low.
counters and ``STATUS``       cleared to zero.
row-above check               disabled for the first stack after the reset.
control registers             keep their values, and stay readable and writable.
============================= ======================================================

============================= ======================================================
While the control reset held  Effect
============================= ======================================================
AXI4-Lite                     every ready and valid output is low from the first
                              control edge that samples ``ctrl_rst_n`` low, and a
                              response not taken at that edge is dropped. No
                              request is accepted after that edge (section
                              AXI4-Lite transfers).
threshold and offset          return to their reset values. A row already being
registers                     decoded keeps the values copied at its decode start.
core domain                   keeps running. Counters and ``STATUS`` keep their
                              values.
============================= ======================================================

``ctrl_rst_n`` is the reset of the AXI4-Lite interface (ARESETn), and the
fabric's master must be reset with it. A control reset drops the half of a
write that the slave holds. A master that carried on would send the other
half after the reset, where it would be paired with the next write, and data
would go to the wrong register.

The first cycle after a reset ends is a normal cycle. After a core reset of
two clocks or more, ``stack_ready`` is high in the first core cycle after the
internal core reset is released, and the
AXI4-Lite slave accepts a request in the first control cycle after the
internal control reset is released.

Stack link
----------

A beat is transferred on a rising edge of ``core_clk`` at which ``stack_valid``
and ``stack_ready`` are both high. ``stack_valid`` may fall between any two
beats. A stack is 2,308 beats in this order.

============= ========= ==========================================================
Beats         Contents  Layout of ``stack_data``
============= ========= ==========================================================
0 to 255      reference beat k holds reference columns 4k to 4k + 3. Column
              row       4k + i is bits [16i + 15 : 16i], unsigned.
256 to 2307   pattern   beat 256 + 171p + m holds pixels 6m to 6m + 5 of pattern
              rows      row p. Pixel 6m + i is bits [10i + 9 : 10i], unsigned.
                        Bits 63 to 60 are ignored, and so are bits 63 to 40 of
                        the last beat of a row (m = 170), which holds four pixels.
============= ========= ==========================================================

Pattern row p = 4f + s is phase step s (a shift of s times 90 degrees) of
fringe frequency f. The frequencies have 64, 56 and 49 fringes across the row
for f = 0, 1 and 2.

``stack_first`` is high on beat 0 of every stack and low on every other beat.
``stack_frame`` is read only on a beat with ``stack_first`` high, and marks the
first row of a frame.

Framing
~~~~~~~

The block counts the beats of each stack. It finds two framing errors.

* A beat with ``stack_first`` high arrives before beat 2307 of the current
  stack. The partial stack is discarded, and the beat starts a new stack.
* A beat with ``stack_first`` low arrives when a stack is expected. It is
  discarded, as is every following beat up to the next one with
  ``stack_first`` high. Only the first beat of such a run counts as an error.

Each error sets ``STATUS.FRAMING_ERROR`` and adds one to
``FRAMING_ERROR_COUNT`` at the second core edge after the edge that accepts
the erroneous beat. A discarded stack produces no depth pixels. Discarded
beats are still accepted by the handshake.

The first complete stack after a framing error, and the first after a core
reset, follows a break. Its row is decoded without the row-above check, as is
a row with ``stack_frame`` high. A framing error has no effect on a row that is
already being decoded.

Flow control
~~~~~~~~~~~~

The stack store has two halves. A complete stack fills one half, which is then
decoded while the next stack fills the other. The half of a discarded stack is
filled by the next stack. ``stack_ready`` is low when the next beat would need
a half that is still being decoded, and during the core reset. A stack is
decoded in 1,024 pixel cycles, so a source that keeps to the stack format is
never stopped outside the core reset, even when it sends a beat every cycle. A
stack then takes 2,308 cycles, which is the row period.

Depth stream
------------

Every decoded row gives exactly 1,024 depth pixels, in column order, one per
cycle with ``depth_valid`` high, without gaps. There is no ready signal: the
triangulation unit takes a pixel on every rising edge at which ``depth_valid``
is high. While ``depth_valid`` is low, every other depth output is zero.

=================== ==================================================================
Signal              Meaning
=================== ==================================================================
``depth_first``     high on pixel 0 of a row
``depth_last``      high on pixel 1023 of a row
``depth_frame``     high on pixel 0 of a row whose stack had ``stack_frame`` high
``depth_disparity`` disparity in columns, two's complement, 8 fractional bits.
                    Zero when the pixel has no crossing.
``depth_flags[0]``  low modulation: a frequency's modulation is below
                    ``MODULATION_THRESHOLD``
``depth_flags[1]``  inconsistent: the fringe order fails the residual or the
                    row-above check
``depth_flags[2]``  no crossing in the window
``depth_flags[3]``  ambiguous: the window holds more than one crossing. In revision C,
                    only when ``k_valid`` is low as well, so that the lowest crossing
                    was taken by default.
=================== ==================================================================

The values are defined bit-exactly by the decoding rules of the specification.

Latency
~~~~~~~

The latency of a row is counted from the rising edge that accepts its beat
2307 to the rising edge at which the receiver takes its pixel 1023. It is the
same for every row, 1,054 cycles, within the limit of 1,060. A complete stack is decoded at
once, because the previous row always leaves the block within the 2,308
cycles that the next stack takes to arrive.

Control registers
-----------------

Addresses are byte addresses of 32-bit registers. Bits not listed read as
zero, and writes to them are ignored. An address that is not listed reads as
zero, and a write to it is ignored. Every response is OKAY.

=========== ======================== ====== ============ ==========================================
Address     Register                 Access Reset        Contents
=========== ======================== ====== ============ ==========================================
``0x000``   ``ID``                   RO     0x534C_4401  block identifier
``0x004``   ``CONFIG``               RO     W            [6:0] window width ``WINDOW_COLUMNS``
``0x010``   ``MODULATION_THRESHOLD`` RW     32           [11:0] least modulation of a valid pixel
``0x014``   ``RESIDUAL_THRESHOLD``   RW     4096         [14:0] largest rounding residual
``0x018``   ``ROW_THRESHOLD``        RW     2048         [19:0] largest absolute-phase step to
                                                         the pixel above
``0x01C``   ``DISPARITY_OFFSET``     RW     -W/2         [7:0] D0, two's complement, from -128
                                                         to 127 - (W - 1), which is 108 for
                                                         W = 20. A larger D0 is not
                                                         supported, because the integer part
                                                         of ``depth_disparity`` would wrap.
``0x020``   ``STATUS``               W1C    0            [0] ``FRAMING_ERROR``, sticky
                                                         [1] ``INCONSISTENT``, sticky
                                                         (revisions B and C)
                                                         [2] ``AMBIGUOUS``, sticky
                                                         (revision C)
``0x030``   ``ROW_COUNT``            RO     0            [31:0] rows decoded
``0x034``   ``FRAMING_ERROR_COUNT``  RO     0            [15:0] framing errors
``0x038``   ``AMBIGUOUS_COUNT``      RO     0            [31:0] pixels sent with ``depth_flags[3]``
``0x03C``   ``INCONSISTENT_COUNT``   RO     0            [31:0] pixels sent with ``depth_flags[1]``
=========== ======================== ====== ============ ==========================================

The RW registers are in the control domain and reset by the control reset.
``STATUS`` and the counters are in the core domain, reset by the core reset
only. Counters wrap. ``ROW_COUNT`` counts a row when its pixel 1023 is sent.
This counter, ``AMBIGUOUS_COUNT``, ``INCONSISTENT_COUNT`` and ``STATUS`` bits 1
and 2 change at the core edge at which the receiver takes the pixel, and read
the new value from the next core cycle.
In the base design and in revision A, ``STATUS`` bit 1 is reserved and
reads zero. In revision B it is ``INCONSISTENT``, sticky and W1C like bit 0:
it is set when a pixel is sent with ``depth_flags[0]`` low and
``depth_flags[1]`` high (modulated but inconsistent), by no other flag
pattern, and cleared by writing 1 to it with ``s_axil_wstrb[0]`` high. The
core reset clears it and the control reset does not.

``STATUS`` bit 2 is reserved and reads zero in every revision but revision C
of the compact derivative, where it is ``AMBIGUOUS``, sticky and W1C like bits
0 and 1. It is set when a pixel is sent with ``depth_flags[3]`` high, by no
pixel sent with it low, and cleared by writing 1 to it with
``s_axil_wstrb[0]`` high. The core reset clears it and the control reset does
not. A write of 1 to several ``STATUS`` bits clears each of them at the same
core edge.

Write strobes are honoured byte by byte, on RW registers and on ``STATUS``.

Thresholds and the offset are copied at the decode start of each row, so a
write takes effect from the next row whose decode starts at least one core
cycle after the write's response is sent, and a row is always decoded with one
set of values.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are high while
the slave has room, so a request is accepted in the cycle it is offered. The
write address and the write data may come together or in either order: the
first to arrive is held, and the write is done at the edge that completes the
second. ``s_axil_awready`` and ``s_axil_wready`` are low from the edge after a
channel's transfer until its write response has been taken, and
``s_axil_bvalid`` rises in the cycle after the write and stays high until
``s_axil_bready``. ``s_axil_arready`` is low from the edge after a read is
accepted until its data has been taken. ``s_axil_rvalid`` rises in the cycle
after the read is accepted, with the data, and stays high until
``s_axil_rready``. A request is never accepted while the control reset is
held, except at the first control edge that samples ``ctrl_rst_n`` low,
because the readies are registered. A request whose last handshake falls at
that edge is carried out (a ``STATUS`` clear there takes effect), and its
response is dropped. From the next edge no request is accepted.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================ =========================================
Case                                         Outcome
============================================ =========================================
read and write accepted in the same control  the read returns the value before the
cycle, same register                         write
write of 1 to ``STATUS.FRAMING_ERROR``       the bit is cleared at exactly one core
                                             edge, the first after the control edge
                                             that accepts the write
a framing error that sets the bit at that    the error wins, and the bit stays set
same core edge
a framing error that sets the bit at any     the bit is set again
later core edge
write of 1 to ``STATUS.INCONSISTENT``        as for ``FRAMING_ERROR``, with a
(revision B)                                 modulated, inconsistent pixel taken at
                                             that same core edge as the event that
                                             wins
write of 1 to ``STATUS.AMBIGUOUS``           as for ``FRAMING_ERROR``, with a pixel
(revision C)                                 sent with ``depth_flags[3]`` high and
                                             taken at that same core edge as the
                                             event that wins
counter event in any core cycle              counted, whatever the control clock's
                                             phase
threshold write during a row                 takes effect from the next row
control reset during a row                   the row keeps its copied values, and the
                                             next row gets the reset values
core reset during a row                      the row is lost, and its remaining
                                             pixels after the one in the output
                                             register are not sent
a framing error during the decode of the     the decoding row keeps its row-above
previous row                                 check. The next complete stack has none.
============================================ =========================================
