include = ["signoff/sld_decoder.limits.toml", "signoff/sld_decoder.common.toml"]
design = "design.json"

[files]
synth = "build/synth/sld_decoder.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
