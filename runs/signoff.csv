name,figure,value
sld_decoder,bench_latency_cycles,1054
sld_decoder,bench_latency_spread_cycles,0
sld_decoder,bench_row_cycles,2308
sld_decoder,cell_area_um2,534074
sld_decoder,core_area_um2,5.69459e+06
sld_decoder,die_area_um2,5.88277e+06
sld_decoder,excepted_endpoints,0
sld_decoder,exceptions,2
sld_decoder,hold_slack_ns,0.06139
sld_decoder,period_ns,8.62
sld_decoder,power_mw,33.3213
sld_decoder,setup_slack_ns,0.599144
sld_decoder,synth_cells,26663
sld_decoder,timed_endpoints,19078
sld_decoder,wire_length_um,2.32563e+06
sld_decoder_133,bench_latency_cycles,1054
sld_decoder_133,bench_latency_spread_cycles,0
sld_decoder_133,bench_row_cycles,2308
sld_decoder_133,cell_area_um2,538410
sld_decoder_133,core_area_um2,5.69459e+06
sld_decoder_133,die_area_um2,5.88277e+06
sld_decoder_133,excepted_endpoints,0
sld_decoder_133,exceptions,2
sld_decoder_133,hold_slack_ns,0.092889
sld_decoder_133,period_ns,7.5
sld_decoder_133,power_mw,38.893
sld_decoder_133,setup_slack_ns,0.3722
sld_decoder_133,synth_cells,27757
sld_decoder_133,timed_endpoints,19114
sld_decoder_133,wire_length_um,2.3751e+06
sld_decoder_compact,bench_latency_cycles,1054
sld_decoder_compact,bench_latency_spread_cycles,0
sld_decoder_compact,bench_row_cycles,2308
sld_decoder_compact,cell_area_um2,539590
sld_decoder_compact,core_area_um2,4.01001e+06
sld_decoder_compact,die_area_um2,4.16815e+06
sld_decoder_compact,excepted_endpoints,0
sld_decoder_compact,exceptions,2
sld_decoder_compact,hold_slack_ns,0.026343
sld_decoder_compact,period_ns,8.62
sld_decoder_compact,power_mw,33.3385
sld_decoder_compact,setup_slack_ns,0.791062
sld_decoder_compact,synth_cells,26609
sld_decoder_compact,timed_endpoints,19114
sld_decoder_compact,wire_length_um,2.31748e+06
sld_decoder_compact_eco_c,bench_latency_cycles,1054
sld_decoder_compact_eco_c,bench_latency_spread_cycles,0
sld_decoder_compact_eco_c,bench_row_cycles,2308
sld_decoder_compact_eco_c,cell_area_um2,539590
sld_decoder_compact_eco_c,core_area_um2,4.01001e+06
sld_decoder_compact_eco_c,die_area_um2,4.16815e+06
sld_decoder_compact_eco_c,excepted_endpoints,0
sld_decoder_compact_eco_c,exceptions,2
sld_decoder_compact_eco_c,hold_slack_ns,0.026768
sld_decoder_compact_eco_c,period_ns,8.62
sld_decoder_compact_eco_c,power_mw,33.3535
sld_decoder_compact_eco_c,setup_slack_ns,0.806504
sld_decoder_compact_eco_c,synth_cells,26574
sld_decoder_compact_eco_c,timed_endpoints,19122
sld_decoder_compact_eco_c,wire_length_um,2.32025e+06
sld_decoder_eco_a,bench_latency_cycles,1054
sld_decoder_eco_a,bench_latency_spread_cycles,0
sld_decoder_eco_a,bench_row_cycles,2308
sld_decoder_eco_a,cell_area_um2,535083
sld_decoder_eco_a,core_area_um2,5.69459e+06
sld_decoder_eco_a,die_area_um2,5.88277e+06
sld_decoder_eco_a,excepted_endpoints,0
sld_decoder_eco_a,exceptions,2
sld_decoder_eco_a,hold_slack_ns,0.061583
sld_decoder_eco_a,period_ns,8.62
sld_decoder_eco_a,power_mw,33.3379
sld_decoder_eco_a,setup_slack_ns,0.599144
sld_decoder_eco_a,synth_cells,26465
sld_decoder_eco_a,timed_endpoints,19102
sld_decoder_eco_a,wire_length_um,2.33052e+06
sld_decoder_eco_b,bench_latency_cycles,1054
sld_decoder_eco_b,bench_latency_spread_cycles,0
sld_decoder_eco_b,bench_row_cycles,2308
sld_decoder_eco_b,cell_area_um2,536092
sld_decoder_eco_b,core_area_um2,5.69459e+06
sld_decoder_eco_b,die_area_um2,5.88277e+06
sld_decoder_eco_b,excepted_endpoints,0
sld_decoder_eco_b,exceptions,2
sld_decoder_eco_b,hold_slack_ns,0.061231
sld_decoder_eco_b,period_ns,8.62
sld_decoder_eco_b,power_mw,33.3786
sld_decoder_eco_b,setup_slack_ns,0.599144
sld_decoder_eco_b,synth_cells,26609
sld_decoder_eco_b,timed_endpoints,19114
sld_decoder_eco_b,wire_length_um,2.34674e+06
sld_decoder_lp,bench_latency_cycles,1054
sld_decoder_lp,bench_latency_spread_cycles,0
sld_decoder_lp,bench_row_cycles,2308
sld_decoder_lp,cell_area_um2,536563
sld_decoder_lp,core_area_um2,5.69459e+06
sld_decoder_lp,die_area_um2,5.88277e+06
sld_decoder_lp,excepted_endpoints,0
sld_decoder_lp,exceptions,2
sld_decoder_lp,hold_slack_ns,0.090835
sld_decoder_lp,period_ns,8.62
sld_decoder_lp,power_mw,25.6801
sld_decoder_lp,setup_slack_ns,0.854573
sld_decoder_lp,synth_cells,25795
sld_decoder_lp,timed_endpoints,19138
sld_decoder_lp,wire_length_um,2.46333e+06
sld_decoder_sram1k,bench_latency_cycles,1054
sld_decoder_sram1k,bench_latency_spread_cycles,0
sld_decoder_sram1k,bench_row_cycles,2308
sld_decoder_sram1k,cell_area_um2,561736
sld_decoder_sram1k,core_area_um2,5.69459e+06
sld_decoder_sram1k,die_area_um2,5.88277e+06
sld_decoder_sram1k,excepted_endpoints,0
sld_decoder_sram1k,exceptions,2
sld_decoder_sram1k,hold_slack_ns,0.076983
sld_decoder_sram1k,period_ns,8.62
sld_decoder_sram1k,power_mw,28.7289
sld_decoder_sram1k,setup_slack_ns,0.698637
sld_decoder_sram1k,synth_cells,26295
sld_decoder_sram1k,timed_endpoints,20326
sld_decoder_sram1k,wire_length_um,2.25017e+06
