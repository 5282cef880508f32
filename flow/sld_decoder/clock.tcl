# clock tree
# The cells' Liberty allows a fanout of 8, which binds the tree's leaves as much as the logic.
set clock_source_port core_clk
set clock_gate_cell sg13g2_slgcp_1
set clock_cluster_size 8
set clock_max_skew 0.15
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set sram_clock_ahead 1

# repair after the tree
set setup_margin 0.3
set hold_margin 0.1
