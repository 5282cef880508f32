include = ["signoff/sld_decoder_lp.limits.toml", "signoff/sld_decoder.common.toml"]
name = "sld_decoder_lp"
design = "$build/design.json"

# the build folder, which a trial layout can replace with -D build=FOLDER
[vars]
build = "build/lp"

[files]
synth = "$build/synth/sld_decoder.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# revision B's constraints; the new clock gates need no line of their own, since the gated clocks are the core
# clock's, propagated through the gates
[[mode]]
name = "func"
sdc = ["constraints/sld_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sld_decoder_shift.sdc"]

# the low-power revision drops into revision B's place in the SoC
[frozen]
start = "build/eco/b/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision is laid out again from its own RTL, with new clock gates, so its cells, tree and wires are its own, while its ports, pin positions, pin order and outline stay those of revision B, which it replaces in the same place"

# faults of the new clock gates, planted in the patched copy that the bench reads
[[fault]]
patch = "tests/cases/faults/lp_hold_one_half.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lp_bus_wrong_band.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lp_ref_write_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lp_settings_no_start.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lp_counter_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lp_select_no_band_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lp_unwrap_no_in_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lp_depth_no_valid.patch"
fails = "bench"
