Sign-off of the derivative on 1,024 x 64 SRAMs
==============================================

Two whole runs of ``signoff run signoff/sld_decoder_sram1k.toml -j 8
--record`` judged the derivative's layout, one for each SRAM advance of
record ``sram1k-clock-branch``. Each layout was built by ``make sram1k`` in
under a minute on 8 threads. Both runs gave SIGNOFF PASS. Each took about
36 minutes on 8 cores, the last 25 of them in DRC with the kit's extra
rules after every other check had ended.

::

    PASS  slack        30 of 30 items passed, 94 s
    PASS  frozen       4 of 4 items passed, 181 s
    PASS  power        3 of 3 items passed, 208 s
    PASS  lvs          12 of 12 items passed, 687 s
    PASS  drc          3 of 3 items passed, 2181 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sld_decoder_sram1k: 30 passed; not applicable: rebuilt, levels, faults, record

The lines are those of the second run. Rebuilt and levels had nothing to
judge (no view listed, no hardened block), faults had no entry yet, and
record wrote the second run's figures to ``runs/signoff.csv`` over the
first's. The frozen check compared the ports, pin positions, pin order and
outline with the low-power revision's final layout and found them equal.
LVS takes the three SRAMs as the kit's black boxes.

=============================== ============== ============== ==============
Figure                          Low-power      Advance 0.6 ns Advance 0.7 ns
                                revision                      (kept)
=============================== ============== ============== ==============
setup slack, slow corner        +0.799 ns      +0.385 ns      +0.654 ns
worst setup path                SRAM read      pixel select   SRAM read
hold slack, fast corner         +0.098 ns      +0.098 ns      +0.093 ns
port skew                       0.188 ns       0.072 ns       0.080 ns
clock arrival, slow corner      2.259 ns       2.594 ns       2.588 ns
workload power                  25.58 mW       28.65 mW       28.61 mW
macros                          4.80 mW        7.10 mW        7.09 mW
static drop                     0.021 %,       0.029 %        0.025 %
                                0.025 %
placed standard cells           32,296         32,259         31,908
standard-cell area              537,235 um2    566,889 um2    565,195 um2
signal wire                     2.44 m         2.26 m         2.25 m
router and DRC violations       0, 0           0, 0           0, 0
mutants caught                  26 of 30,      26 of 30,      26 of 30,
                                18 of 20       18 of 20       18 of 20
=============================== ============== ============== ==============

The low-power revision's column is its release run (record ``lp-power``).
The drop is the sign-off command's worst rail, against 3 %. The worst setup
path of the kept layout is the read of SRAM (0, 2) into ``store.hold[718]``
at +0.654 ns, and the worst hold path ``store.held[125]`` to the scan input
of ``store.hold[300]`` at +0.093 ns. The first layout's worst setup path
was ``sequencer.select_index[0]`` to ``store.row0_pixel[28]``.

Power
-----

The workload power is 28.61 mW against the limit of 30.0 mW and the
specification's estimate of 26.9 mW. The six stack SRAMs draw 6.33 mW, 1.05
mW each, where the estimate took 0.83 mW each, so they account for 1.38 mW
of the 1.71 mW over the estimate. The previous-row buffer draws 0.61 mW and
the two reference SRAMs 0.15 mW, as in the low-power revision. The clock
tree draws 4.91 mW against the low-power revision's 4.71 mW.

The project's own checks
------------------------

``make checks-sram1k`` on the kept layout passed: all eight chains of 587
and 588 flip-flops shift, no control output is unknown after either reset
on the RTL and on the final netlist, the testbench measured 2,308 cycles a
row and a latency of 1,054 cycles with no spread on the synthesized, placed
and final netlists, the layout targets hold (31,908 placed cells, 1.00
times the 32,000 planned), and the floorplan check passed on the routed
layout and failed as it should on its six bad copies, as did the grid
stage on its bad settings.

Not run: the faults of the derivative, which have no entry in its sign-off
configuration yet, the clock activity check, which has no limits for the
derivative's gates, and the hand-off views.
