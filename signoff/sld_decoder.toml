include = ["signoff/sld_decoder.limits.toml", "signoff/sld_decoder.common.toml"]
design = "design.json"

[files]
synth = "build/synth/sld_decoder.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the 116 MHz constraints; the shift file sets its own clocks
[[mode]]
name = "func"
sdc = ["constraints/sld_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sld_decoder_shift.sdc"]
