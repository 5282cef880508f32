include = ["signoff/sld_decoder.limits.toml", "signoff/sld_decoder.common.toml"]
name = "sld_decoder_eco_b"
design = "build/eco/b/design.json"

[files]
synth = "build/eco/b/synth/sld_decoder.v"
def = "build/eco/b/final.def"
gds = "build/eco/b/final.gds"

# ECO B is a script on revision A's routed database
[frozen]
start = "build/eco/a/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "macros, pins, outline and the clock tree are frozen after netlist freeze"

# item 8 of the requirements: at most 200 cells added and 1 % of the frozen placed cells moved
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 324
