include = "signoff/sld_decoder.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/synth/sld_decoder.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# both modes read the same port budgets; the shift file sets its own clocks
[[mode]]
name = "func"
sdc = ["constraints/sld_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sld_decoder_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the eight chains stitched by location during placement"
