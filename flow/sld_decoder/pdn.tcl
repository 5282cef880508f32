# core grid: rails and TopMetal1 straps, which are the block's supply pins
# Metal5 is left to signals outside the macros, so the rails reach TopMetal1 by via stacks.
set rail_width 0.44
set top_width 4.0
set top_pitch 37.8
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across the Metal4 supply pins
# The grid's halo is half the keep-out, so that the rails of the first row beside a macro keep their vias.
set sram_metal5_width 2.0
set sram_metal5_pitch 20.0
define_pdn_grid -name sram -macro -cells $macros -orient {R0 R180 MX MY} -voltage_domains Core \
    -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
    -offset [expr {$sram_metal5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
