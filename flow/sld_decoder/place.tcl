set place_density 0.60

# shared ties at the SRAM pins, within the cells' fanout limit
set tie_group_size 8
set tie_group_span 60.0

# ECO room
set eco_padding_sites 6
set eco_cells {match.index_* match.operand_* status.framing_error*}

# scan
set scan_chain_count 8
set scan_strip_height 40.0
set scan_enable_port scan_en
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_out_buffer sg13g2_buf_1
set scan_reset_port core_rst_n
