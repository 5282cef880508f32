include = ["signoff/sld_decoder.limits.toml", "signoff/sld_decoder.common.toml"]
name = "sld_decoder_eco_a"
design = "build/eco/a/design.json"

[files]
synth = "build/eco/a/synth/sld_decoder.v"
def = "build/eco/a/final.def"
gds = "build/eco/a/final.gds"

# the 116 MHz constraints; the shift file sets its own clocks
[[mode]]
name = "func"
sdc = ["constraints/sld_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sld_decoder_shift.sdc"]

# ECO A is a script on the frozen base's routed database
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["match.previous_index[0]$_DFF_P_", "match.previous_index[1]$_DFF_P_", "match.previous_index[2]$_DFF_P_", "match.previous_index[3]$_DFF_P_", "match.previous_index[4]$_DFF_P_", "match.previous_usable$_DFF_P_"]
reason = "macros, pins, outline, the placed cells and the clock tree are frozen after netlist freeze. The ECO's new flip-flops join existing clock leaves, which adds sinks to the tree but no tree cell."

# item 8 of the requirements: at most 200 cells added and 1 % of the frozen placed cells moved
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 324

# faults of the ECO logic, planted in the patched copy that the bench reads
[[fault]]
patch = "tests/cases/faults/eco_a_tie_high.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_a_index_lowest.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_a_sum_lowest.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_a_unusable_updates.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_a_unusable_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_a_pixel0.patch"
fails = "bench"
