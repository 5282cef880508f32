{
  "top": "sld_decoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/stack_writer.sv",
    "rtl/stack_store.sv",
    "rtl/phase_front.sv",
    "rtl/phase_unwrap.sv",
    "rtl/correspondence.sv",
    "rtl/depth_output.sv",
    "rtl/decode_sequencer.sv",
    "rtl/status_counters.sv",
    "rtl/ctrl_regs.sv",
    "rtl/sld_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.62, "target_ns": 8.62}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ctrl_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "sld_decoder_tb",
    "files": ["tb/sld_model_pkg.sv", "tb/sld_decoder_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=stalls +seed=2", "+test=framing", "+test=core_reset",
                 "+test=ctrl_reset", "+test=registers", "+test=window", "+test=status",
                 "+test=poweron_midframe", "+test=precision", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sld_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/sld_decoder.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
