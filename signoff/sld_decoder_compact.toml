include = ["signoff/sld_decoder_compact.limits.toml", "signoff/sld_decoder.common.toml"]
name = "sld_decoder_compact"
design = "build/eco/b/design.json"

[files]
synth = "build/eco/b/synth/sld_decoder.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# revision B's constraints for both modes
[[mode]]
name = "func"
sdc = ["constraints/sld_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sld_decoder_shift.sdc"]

# the derivative goes into a second SoC with revision B's interface
[frozen]
start = "build/eco/b/final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative is revision B laid out again in a smaller outline, so its cells, tree, wires, pin positions and outline are its own, while its ports and the order of pins along each edge stay those of revision B"
