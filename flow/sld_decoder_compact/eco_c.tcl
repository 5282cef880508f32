# ECO C settings: the spares, the layers that stay as they are, and the registers whose timing is reported before
set spare_pattern spare_*
set held_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set eco_max_layer Metal4
set eco_timing_points {match.index_ambiguous*/D registers.s_axil_rdata[2]*/D status.inconsistency*/D
    registers.status_inconsistency_clear*/D}
