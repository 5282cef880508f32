include = ["signoff/sld_decoder_sram1k.limits.toml", "signoff/sld_decoder.common.toml"]
name = "sld_decoder_sram1k"
design = "$build/design.json"

# the build folder, which a trial layout can replace with -D build=FOLDER
[vars]
build = "build/sram1k"

[files]
synth = "$build/synth/sld_decoder.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# the low-power revision's constraints; the stack SRAMs' clock branch is a part of the core clock's tree, so it
# needs no line of its own
[[mode]]
name = "func"
sdc = ["constraints/sld_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sld_decoder_shift.sdc"]

# the stack store's SRAMs, from the kit's own views like the others
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the derivative drops into the low-power revision's place in the SoC
[frozen]
start = "build/lp/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative is laid out again on its own SRAMs, so its cells, macros, grid, clock tree and wires are its own, while its ports, pin positions, pin order and outline stay those of the low-power revision, which it replaces in the same place"

# faults of the new stack store, planted in the patched copy that the bench reads
[[fault]]
patch = "tests/cases/faults/sram1k_row_pair_address.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sram1k_wrong_half.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sram1k_reads_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sram1k_first_reads_order.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sram1k_held_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sram1k_held_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sram1k_held_load_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sram1k_hold_gate_half0.patch"
fails = "bench"
