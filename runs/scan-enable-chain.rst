Scan enable chain
=================

In a run of the 32-column netlist whose placement had gone wrong for
another reason (run record ``column-gap-overflow``), the worst path started
at ``scan_en`` and showed how repair had buffered the enable of the 4,399
scan flip-flops and 6 clock gates.

::

    4.300    6.491 v input external delay
    0.021    6.512 v scan_en (in)
    0.130    6.643 v input5265/X (sg13g2_buf_16)
    0.129    6.771 v load_slew6234/X (sg13g2_buf_16)
    0.139    6.910 v load_slew6235/X (sg13g2_buf_16)
    ...
    0.111   11.846 v load_slew6367/X (sg13g2_buf_16)

Repair had strung the loads on a chain of ``sg13g2_buf_16`` cells, each
driving one or two enables and the next buffer. The report was cut after
fifty of them, 5.3 ns from the port, and the chain went on. In the
functional mode ``scan_en`` is held by case analysis, and in shift the
period is 40 ns, so the chain would have passed timing, but it was no tree
and cost large buffers by the dozen.

Stage 4 now builds the tree before any other repair. The enables are split
by halving along the longer side into groups of 8, a buffer is put at the
centre of each group, and the same is done for the buffers, level by level,
up to the port.

========================== ======================= ====================
Figure                     Chain (32 columns)      Tree (20 columns)
========================== ======================= ====================
buffers on scan_en         over 50 buf_16 in a row 600 buf_4 in 4
                                                   levels
port to last enable, slow  over 5.3 ns             2.3 ns
========================== ======================= ====================

The tree figures come from ``make layout`` at commit d1a7ffb, on extracted
wires. Setup repair later rebuilt the top of the tree as a row of inverters,
because the flow times ``scan_en`` against the 8.62 ns clock. The floorplan
check still finds every enable fed from ``scan_en`` through repeaters.
