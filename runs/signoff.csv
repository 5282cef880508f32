name,figure,value
sld_decoder,bench_latency_cycles,1054
sld_decoder,bench_latency_spread_cycles,0
sld_decoder,bench_row_cycles,2308
sld_decoder,cell_area_um2,532535
sld_decoder,core_area_um2,5.69459e+06
sld_decoder,die_area_um2,5.88277e+06
sld_decoder,excepted_endpoints,0
sld_decoder,exceptions,2
sld_decoder,hold_slack_ns,0.089228
sld_decoder,period_ns,8.62
sld_decoder,power_mw,33.3666
sld_decoder,setup_slack_ns,0.898868
sld_decoder,synth_cells,26568
sld_decoder,timed_endpoints,19078
sld_decoder,wire_length_um,2.35491e+06
