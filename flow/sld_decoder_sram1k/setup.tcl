source flow/$design/setup.tcl

# SRAMs, the stack store's 1,024 x 64 beside the reference and previous-row SRAMs
set stack_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set macros [list RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist $stack_macro]
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs $platform/lef/$macro.lef
    foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C} {
        dict lappend macro_libs $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$suffix.lib
    }
}

# stack-store SRAMs by path, with their half and band
set stack_sram_pattern {g_half\[(\d+)\]\.g_band\[(\d+)\]}
