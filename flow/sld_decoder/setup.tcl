# SRAMs
# Their timing comes from the kit's own folder: the platform's copy gives A_DOUT a load limit of 6.4e-14 pF, a
# unit slip that makes repair buffer every read bit right at the pin.
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs $platform/lef/$macro.lef
    foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C} {
        dict lappend macro_libs $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$suffix.lib
    }
}

# stack-store SRAMs by path, with their half and index
set stack_sram_pattern {g_half\[(\d+)\].*g_macro\[(\d+)\]}

# die and core, fixed at RTL freeze
# Chosen for 46 % starting utilization at 1.6 to 1 from the netlist of that freeze, as derived in the floorplan
# document. A later netlist keeps this outline and changes only the utilization.
set die_box_um {0 0 3069.60 1916.46}
set core_box_um {19.20 18.90 3050.40 1897.56}

# supplies, the SRAMs' array and periphery on the one rail
set supply_pins {
    VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}
    VSS {^VSS$ ^VSS!$}
}

# keep-out around every macro, for placement and the power grid
set macro_halo 10.0
