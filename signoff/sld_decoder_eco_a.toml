include = ["signoff/sld_decoder.limits.toml", "signoff/sld_decoder.common.toml"]
name = "sld_decoder_eco_a"
design = "build/eco/a/design.json"

[files]
synth = "build/eco/a/synth/sld_decoder.v"
def = "build/eco/a/final.def"
gds = "build/eco/a/final.gds"

# ECO A is a script on the frozen base's routed database
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "macros, pins, outline and the clock tree are frozen after netlist freeze"

# item 8 of the requirements: at most 200 cells added and 1 % of the frozen placed cells moved
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 324
