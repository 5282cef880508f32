include = ["signoff/sld_decoder_compact.limits.toml", "signoff/sld_decoder.common.toml"]
name = "sld_decoder_compact_eco_c"
design = "build/eco/c/design.json"

[files]
synth = "build/eco/c/synth/sld_decoder.v"
def = "build/eco/c/final.def"
gds = "build/eco/c/final.gds"

# revision B's constraints for both modes
[[mode]]
name = "func"
sdc = ["constraints/sld_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sld_decoder_shift.sdc"]

# ECO C is a metal-only script on the compact derivative's routed database
[frozen]
start = "build/compact/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "ECO C is made in metal only, from the derivative's spare cells, so that the derivative's base layers are reused: no cell is added, removed, moved or resized, fill included, and the ports, pin shapes, pin order and outline stay. The change rewires spares through Metal1 to Metal4 and branches from existing wiring, so Via4 and every layer above it stay as they were."

# the metal-only rule: no cell added and none moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# faults of ECO C, planted in the patched copy that the bench reads
[[fault]]
patch = "tests/cases/faults/eco_c_unqualified_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_flag_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_flag_pixel0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_set_wrong_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_clear_both_cycles.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_clear_bit1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_clear_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_clear_any_address.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_ctrl_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_c_not_read.patch"
fails = "bench"
