kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the 32,000 placed cells planned

[limits]
ir_drop_pct = 3                    # each rail, the whole budget of this single level

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# derivative of the low-power revision with its stack store on six 1,024 x 64 SRAMs, a drop-in at 116 MHz;
# clocks as in revision B, named entries ahead of the shift catch-all
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.62                   # 116 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 17.24                  # 58 MHz, the core clock divided by two
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.26]

# west stack link; the fetch engine abuts, so stack_ready gets the same budget
[[timing.port]]
name = ["stack_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# east depth stream
[[timing.port]]
name = ["depth_*"]
modes = ["func"]
output_ns = [0.0, 3.9]
load_ff = 10

# north AXI4-Lite on ctrl_clk; the control fabric is across the die
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 8.6]
output_ns = [0.0, 8.6]
driver = "sg13g2_buf_4"
load_ff = 20

# south: the clock and reset controller, half a period of the sampling clock
[[timing.port]]
name = ["ctrl_rst_n"]
modes = ["func"]
input_ns = [0.0, 8.6]

[[timing.port]]
name = ["core_rst_n", "ctrl_clk_phase", "scan_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# scan shift: every port at a quarter of the 40 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput and fixed latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_row_cycles"
max = 2308

[[goal]]
figure = "bench_max_latency_cycles"
max = 1060

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# revision B's outline: 3,069.60 x 1,916.46 um, the same place in the SoC
[[goal]]
figure = "die_area_um2"
min = 5882000
max = 5883500

# the low-power revision's limit, on the whole workload run of the same testbench
[[goal]]
figure = "power_mw"
max = 30.0

# the whole run, as revision B was measured (209,714 ns), so no window of it
[[goal]]
figure = "workload_ns"
min = 209000

# nine macros by their LEF sizes: six 1,024 x 64 (784.48 x 336.46 um), two 256 x 64 and one 512 x 64, 1,920,140 um2;
# twelve 512 x 64 in the stack store would give 2,137,692 um2, and a missing macro less than 1,830,000
[[goal]]
figure = "macro_area_um2"
min = 1900000
max = 1940000
