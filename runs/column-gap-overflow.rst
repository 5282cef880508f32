Global route overflow in the column gap
=======================================

The first global route of the placed design, with Metal2 to Metal5 kept
65, 50, 15 and 15 % free, overflowed by 4,469 tracks on 1,955 gcell edges.
Nearly all of it lay on Metal2 and Metal4 in the column gap between the two
macro columns, over the whole height of the field.

::

    [INFO GRT-9010] 1955 gcell edges exceed the adjusted capacity by 4469 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1036.8, 691.2) (1065.6, 720.0) um: 112% of what detailed routing can fill

The congestion report named the nets. Of the nets over capacity in the
gap, 5,491 entries were ``writer.store_write_data``, the three band write
buses, and most of the remaining buffered nets traced back to the same
registers and to ``writer.write_data``. All 192 band write-bus registers had
been placed in the middle band channel (y 892 to 1,005 um), so the buses of
the north and south bands crossed the field through the gap, the only way
north and south between the macros.

Three ways of keeping the registers in place were tried before the one that
stayed.

* Placement regions, first at the mouth of each band channel and then over
  the whole channel. The placer kept all other cells out of a region, which
  emptied the band channels of the phase fronts and the hold registers. That
  run ended 18.7 ns short and overflowed by 41,139 tracks.
* Each band register FIRM on the middle line of its band channel, under the
  centre of its SRAM pins. The bus still branched to the other bands from
  the middle of the field, and 1,903 tracks overflowed.
* Each band register FIRM in an array at the west mouth of its band
  channel, and each register that feeds several bands FIRM 30 um into the
  west strip, released after global placement. The branches then run north
  and south in the west strip.

================================ ================= ==================
Placement of the write buses     Overflow (tracks) Setup WNS, routed
                                                   estimates
================================ ================= ==================
free                             4,469             +0.72 ns
regions over the band channels   41,139            -18.70 ns
middle line of the band channel  1,903             +0.64 ns
arrays at the channel mouths     15                +0.69 ns
same, 20 window columns          0                 +0.68 ns
================================ ================= ==================

The last line is ``make groute`` at commit e2ac19b on the netlist of 20
window columns. The remaining 15 tracks of the 32-column netlist lay beside
the upper reference SRAM and were gone with the smaller netlist, with the
same layer reserves. A reserve of 60, 50, 10 and 15 % and a placement
density of 0.65 were also tried there, and routed without overflow too.
They were not kept. The closing notes' reserve stayed because it is the one
known to shorten detailed routing on this kit.
