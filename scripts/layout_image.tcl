set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# signal wires on Metal2 to Metal5 over the macro outlines, without the grid, fill or names
set options {}
foreach {control value} {
    Layers/* false
    Layers/Metal2 true
    Layers/Metal3 true
    Layers/Metal4 true
    Layers/Metal5 true
    Nets/Power false
    Nets/Ground false
    Instances/Physical/* false
    Misc/Instances/names false
    Misc/Instances/Pins false
    Misc/Instances/Blockages false
} {
    lappend options -display_option [list $control $value]
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
