include = ["signoff/sld_decoder.limits.toml", "signoff/sld_decoder.common.toml"]
name = "sld_decoder_eco_b"
design = "build/eco/b/design.json"

[files]
synth = "build/eco/b/synth/sld_decoder.v"
def = "build/eco/b/final.def"
gds = "build/eco/b/final.gds"

# the 116 MHz constraints; the shift file sets its own clocks
[[mode]]
name = "func"
sdc = ["constraints/sld_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sld_decoder_shift.sdc"]

# ECO B is a script on revision A's routed database
[frozen]
start = "build/eco/a/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["depth.modulated_inconsistent_event$_DFF_P_", "registers.status_inconsistency_clear$_DFF_P_", "status.inconsistency$_DFFE_PP_", "_24096_", "_24098_", "_24101_", "_24102_", "_24103_", "_24104_", "_24105_"]
reason = "macros, pins, outline, the placed cells and the clock tree are frozen after netlist freeze. The ECO's new flip-flops join existing clock leaves, which adds sinks to the tree but no tree cell. ECO B removes the seven gates of the old read select of s_axil_rdata[1], which the new one replaces."

# item 8 of the requirements: at most 200 cells added and 1 % of the frozen placed cells moved
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 324

# faults of the ECO logic, planted in the patched copy that the bench reads
[[fault]]
patch = "tests/cases/faults/eco_b_unqualified_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_b_consistent_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_b_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_b_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_b_clear_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_b_clear_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_b_clear_any_address.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_b_no_reset.patch"
fails = "bench"
