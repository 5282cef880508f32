set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design sld_decoder

read_sdc $::env(SDC)
puts "clocks: [lmap clock [all_clocks] {get_name $clock}]"
foreach clock [all_clocks] {
    puts "[get_name $clock] period [get_property $clock period] sources [lmap pin [get_property $clock sources] {get_full_name $pin}]"
}
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_tns
report_wns
report_check_types -max_fanout -max_capacitance -max_slew
