source flow/$design/pdn.tcl

# Turned SRAMs: their Metal4 supply pins run east to west, across the TopMetal1 straps, which reach them by
# via stacks alone. Metal5 straps laid as on the upright SRAMs would run along those pins.
define_pdn_grid -name sram_turned -macro -cells $macros -orient {R90 R270 MXR90 MYR90} -voltage_domains Core \
    -halo [expr {$macro_halo / 2}]
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
