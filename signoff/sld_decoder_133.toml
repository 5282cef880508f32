include = ["signoff/sld_decoder_133.limits.toml", "signoff/sld_decoder.common.toml"]
name = "sld_decoder_133"
design = "build/g133/design.json"

[files]
synth = "build/g133/synth/sld_decoder.v"
def = "build/g133/flow/final.def"
gds = "build/g133/flow/final.gds"

# the grade's constraints; shift runs at 25 MHz in both grades, so its file is shared
[[mode]]
name = "func"
sdc = ["constraints/sld_decoder_133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sld_decoder_shift.sdc"]

# the grade drops into revision B's place in the SoC
[frozen]
start = "build/eco/b/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 133 MHz grade is laid out again from revision B's RTL, so its cells, tree and wires are its own, while its ports, pin positions, pin order and outline stay those of revision B"
