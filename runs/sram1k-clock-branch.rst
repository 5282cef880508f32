SRAM clock branch of the derivative on 1,024 x 64 SRAMs
=======================================================

The first placed run (record ``sram1k-first-placed``) left the read into a
hold register +0.009 ns with ideal clocks. Four clock plans were built on
that placement with ``make sram1k-groute`` and read with ``make
sram1k-paths``, each stage in about 15 s on 8 threads. The lead of an SRAM
is the mean clock arrival of the registers that capture its read data less
the SRAM's own, from the clock stage's report (``6_cts.clock.rpt``).

Low-power revision's plan
-------------------------

The low-power revision's tree clocks each SRAM one level ahead of its
registers (``sram_clock_ahead``). The six stack SRAMs led by 0.148 to 0.278
ns at the slow corner, and repair after the tree could not lift the read
above +0.002 ns, which left nothing for routing and extraction.

::

    store.g_half[0].g_band[2].memory.sram_macro        slow      2.141       240    2.289    0.148
    setup  sram_read           0.002         0  store.g_half[0].g_band[2].memory.sram_macro/A_DOUT[1] -> store.hold[601]$_DFF_P_/D

Branch off the root
-------------------

``flow/sld_decoder_sram1k/cts.tcl`` takes the stack SRAMs off the register
tree while it is built and then gives them a branch of their own off the
output of its root buffer, as the 133 MHz grade does. The register tree
came out 14 levels and 2.65 ns deep at the slow corner, against 2.27 ns with
the SRAMs on it, and the branch of 3 levels clocked the SRAMs 1.73 to 1.75
ns ahead (0.82 to 0.85 ns at the fast corner). The stack SRAMs' reads left
the worst paths altogether, but the advance was more than twice the 0.7 ns
that the specification's read budget asks for, and all of it comes off the
SRAMs' inputs.

Branch off a tree net
---------------------

The branch buffer therefore moves down the register tree: it takes its
input from the tree net whose arrival keeps the SRAMs ``sram_advance``
ahead, the one nearest the SRAMs, and stands beside that net's driver, so
that the tree's own wires keep their length. The move shortens the
branch's own wire and raises the lead again, so it is repeated while a
later net keeps the advance. The tree's levels lie about 0.2 ns apart.

::

    clock: sram_branch_0 on clknet_0_core_clk, its SRAMs 1.728 to 1.750 ns ahead at the slow corner
    clock: sram_branch_0 on clknet_leaf_0_core_clk, its SRAMs 0.801 to 0.822 ns ahead at the slow corner

With ``sram_advance`` at 0.6 ns the branch moved once more, to
``clknet_5_1_0_core_clk``, and led by 0.607 to 0.628 ns. That layout met
every check of a whole sign-off run (record ``sram1k-signoff``), but the
read gained only 0.44 ns over ideal clocks at the clock stage and 0.49 ns on
the extracted layout, short of the budget's 0.5 ns of credit. At 0.7 ns no
net lies between ``clknet_leaf_0_core_clk`` (1.22 ns) and the next level,
so the branch stays there, 0.80 to 0.82 ns ahead. That is the layout kept.
Its tap net drives four level-5 buffers and the writer's clock gate, at
(1,032, 1,032) um in the corridor between bands 0 and 1, and the branch
adds one buffer input to it.

=============================== ============ ============ ============= ===========
Figure                          One level    Root         Advance 0.6   Advance 0.7
                                (low-power)  branch       ns            ns (kept)
=============================== ============ ============ ============= ===========
stack SRAMs ahead, slow         0.148-0.278  1.728-1.750  0.607-0.628   0.801-0.822
stack SRAMs ahead, fast         -0.060-0.157 0.818-0.854  0.233-0.269   0.338-0.374
register tree, mean slow        2.274 ns     2.649 ns     2.645 ns      2.645 ns
register spread, slow           0.116 ns     0.136 ns     0.133 ns      0.133 ns
read, clock stage               +0.002 ns    > +1.04 ns   +0.446 ns     +0.584 ns
worst setup, clock stage        +0.00 ns     +0.92 ns     +0.45 ns      +0.58 ns
read, global route              not run      not run      +0.485 ns     +0.605 ns
read, extracted                 not run      not run      +0.495 ns     +0.642 ns
worst setup, extracted          not run      not run      +0.348 ns     +0.642 ns
worst hold, extracted           not run      not run      +0.11 ns      +0.11 ns
=============================== ============ ============ ============= ===========

On the extracted layout of advance 0.6 ns the worst path was not the read
but ``sequencer.select_index[0]`` to ``store.row0_pixel[28]`` (+0.348 ns),
whose index drives the pixel selects of all three bands along the corridor
through small repair buffers. With the 0.7 ns layout's placement of the
clock branch that path keeps +1.03 ns.

SRAM inputs
-----------

The advance comes off the SRAMs' inputs. On the extracted layout of the
kept run (``build/sram1k/compare/sram_inputs.tcl``, the worst setup and
hold path into the stack SRAMs' pins at either corner) they keep more
setup than in the low-power revision, whose SRAMs led by one level only,
because the 1,024 x 64's input setup times are smaller:

=============================== ====================== ======================
Stack SRAM pins                 Derivative, setup,     Low-power revision,
                                hold (ns)              setup, hold (ns)
=============================== ====================== ======================
``A_ADDR``                      +4.466, +0.236         +3.871, +0.113
``A_DIN``                       +6.478, +0.117         +5.087, +0.140
``A_MEN``, ``A_WEN``, ``A_REN`` +4.188, +0.384         +2.995, +0.245
=============================== ====================== ======================

Not run: the specification asks that the chip's clock tree be balanced to
the register tree's new insertion delay, which the integration notes do
not yet give for the derivative.
