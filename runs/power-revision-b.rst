Power of revision B on the workload
===================================

Revision B draws 33.41 mW on the testbench's workload run, 209,714 ns of
the locked testbench at 116 MHz, ten rows sent. The figure and the
per-instance report come from ``signoff run signoff/sld_decoder_eco_b.toml
--only power`` on the layout of ``make eco`` at commit 27f532e (the
released revision B database, final DEF SHA-256 c1c4f259), and the tables
below from ``make power-breakdown POWER_RUN=<that run's folder>
POWER_NETLIST=build/eco/b/final.v``, which runs
``scripts/power_breakdown.py`` on the report. The script sums the report by
class and by unit and checks nothing.

The sign-off command's own split is 24.87 mW internal, 8.52 mW switching and
0.012 mW leakage, or 16.63 mW sequential, 6.92 mW clock, 5.06 mW
combinational and 4.80 mW in the macros.

By class
--------

A register is a scan flip-flop, the clock tree is every buffer and gate
between ``core_clk`` and the clock pins, repair buffers are the buffers and
delay cells that the layout flow put in, and logic is the rest of the
synthesized netlist.

============== ========= =========== ============ ========== ======== ======
class          instances internal mW switching mW leakage mW total mW share
============== ========= =========== ============ ========== ======== ======
registers      4185      15.512      1.111        0.0030     16.626   49.8 %
clock tree     1042      3.121       3.796        0.0004     6.918    20.7 %
macros         15        4.766       0.032        0.0055     4.804    14.4 %
logic          21237     1.046       1.667        0.0027     2.716    8.1 %
repair buffers 5736      0.424       1.918        0.0008     2.343    7.0 %
physical       199129    -0.000      0.000        0.0000     0.000    0.0 %
============== ========= =========== ============ ========== ======== ======

By unit
-------

A cell without a unit in its name is counted with the unit of the nearest
named register, SRAM or port that its output reaches, or else that its
inputs come from. The clock tree is a unit of its own, and the next table
splits it by the unit whose registers a buffer drives.

====================== ========= ============ ======== ================= ========= ============= ======== ======
unit                   instances registers mW logic mW repair buffers mW macros mW clock tree mW total mW share
====================== ========= ============ ======== ================= ========= ============= ======== ======
stack store            4099      4.188        0.239    0.383             4.043     0.000         8.853    26.5 %
clock tree             1042      0.000        0.000    0.000             0.000     6.918         6.918    20.7 %
phase front            11678     3.487        1.917    0.187             0.000     0.000         5.591    16.7 %
stack writer           3359      3.266        0.071    1.538             0.000     0.000         4.874    14.6 %
correspondence         6161      2.217        0.295    0.107             0.153     0.000         2.772    8.3 %
unwrapper              1887      1.829        0.176    0.075             0.609     0.000         2.689    8.0 %
registers and counters 1572      0.901        0.001    0.036             0.000     0.000         0.938    2.8 %
sequencer              516       0.492        0.016    0.014             0.000     0.000         0.523    1.6 %
depth output           127       0.246        0.002    0.002             0.000     0.000         0.250    0.7 %
====================== ========= ============ ======== ================= ========= ============= ======== ======

====================== =====
leaves in              mW
====================== =====
(trunk and gates)      2.530
stack store            1.337
phase front            0.733
stack writer           0.727
unwrapper              0.583
correspondence         0.532
registers and counters 0.245
sequencer              0.137
depth output           0.094
====================== =====

The "(trunk and gates)" row is the part of the tree above the leaf buffers,
with the six clock gates. The clock nets' switching is 3.80 mW of the
6.92 mW.

Nets
----

Switching power of each register or port net, with the buffer tree that
repeats it, and the internal power of those buffers.

================================== ==== ============ ==================
nets                               bits switching mW buffer internal mW
================================== ==== ============ ==================
writer.write_data[*]               64   0.674        0.029
writer.store_write_data[*]         192  0.556        0.174
g_band[*].front.stage_vector[*][*] 864  0.480        0.027
match.window_value[*][*]           384  0.132        0.010
writer.in_data[*]                  64   0.113        0.003
store.capture[*]                   4    0.107        0.015
store.keep[*]                      2    0.106        0.013
store.band_steps[*]                120  0.088        0.001
writer.ref_write_data[*]           64   0.074        0.006
stack_data[*]                      64   0.056        0.084
store.hold[*]                      720  0.054        0.000
unwrap.out_phase[*]                16   0.041        0.004
writer.store_write_address[*]      27   0.037        0.002
writer.write_word[*]               8    0.033        0.001
unwrap.absolute_phase[*]           20   0.032        0.002
================================== ==== ============ ==================

The write data reaches the write-bus registers of all three bands on every
beat, 0.67 mW of switching, most of it on the buffers that repeat it. The twelve read
buses do not appear: an SRAM's output changes only when it is read. The
window (``match.window_value``) shifts on every decoded pixel.

Where the units work
--------------------

The duty of these signals on the same workload run, from the run's
activity:

============================= ========================================= ======
unit                          signal                                    high
============================= ========================================= ======
stack writer                  writer_clock_gate.gate_cell.GATE          95.0 %
stack store, decoding         sequencer.row_active$_DFFE_PP_.Q          43.2 %
stack store, half 0 capture   store.capture[0]$_DFF_P_.Q                3.5 %
stack writer, reference beats writer.ref_slice_valid$_SDFF_PP0_.Q       10.5 %
unwrapper                     unwrap.slice_valid$_DFF_P_.Q              42.1 %
unwrapper, row buffer access  unwrap.buffer_enable$_DFF_P_.Q            25.3 %
phase front                   g_band[0].front_clock_gate.gate_cell.GATE 42.5 %
correspondence                correspondence_clock_gate.gate_cell.GATE  44.2 %
depth output                  depth_valid                               42.1 %
============================= ========================================= ======

The decoder works 1,024 of every 2,308 cycles of a row at full rate, and
43.2 % of the whole run, which includes the first row's fill. Each hold
register loads once every six decoded pixels, in 7.0 % of the cycles (3.5 %
from each half, as ``store.capture[0]`` shows for half 0), yet all 720 were
clocked on every edge, as were the unwrapper, the depth output, the pixel
select, the sequencer's settings and the event counters. The write bus of
each band loads on about a third of the pattern beats and the reference
slices on 10.5 % of the cycles, behind the writer's gate, which is open in
95.0 % of them.

What it gave
------------

The specification's section on the low-power revision takes its measures
from these tables: gates on the hold registers, the write buses and
reference stages, the sequencer's settings, the event counters, the pixel
select, the unwrapper and the depth output, with 1,911 flip-flops and the
unwrapper's SRAM taken off the free-running clock.
