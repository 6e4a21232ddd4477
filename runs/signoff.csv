name,figure,value
eqam16_part,bench_latency_constant_symbols,9.214
eqam16_part,bench_rs_cycles_per_symbol,3.0002
eqam16_part,cell_area_um2,402135
eqam16_part,core_area_um2,1.90195e+06
eqam16_part,die_area_um2,1.90195e+06
eqam16_part,excepted_endpoints,5380
eqam16_part,exceptions,6
eqam16_part,hold_slack_ns,0.081884
eqam16_part,max_delays_ns,3.8092
eqam16_part,period_ns,9.523
eqam16_part,power_mw,11.8178
eqam16_part,setup_slack_ns,1.04462
eqam16_part,synth_cells,17405
eqam16_part,timed_endpoints,22539
eqam16_part,wire_length_um,1.20895e+06
eqam16_top,bench_latency_constant_symbols,9.214
eqam16_top,bench_rs_cycles_per_symbol,3.0002
eqam16_top,cell_area_um2,434707
eqam16_top,core_area_um2,9.3731e+06
eqam16_top,die_area_um2,9.3731e+06
eqam16_top,excepted_endpoints,14109
eqam16_top,exceptions,11
eqam16_top,hold_slack_ns,0.075069
eqam16_top,max_delays_ns,29.523
eqam16_top,period_ns,9.523
eqam16_top,power_mw,59.9404
eqam16_top,setup_slack_ns,1.62368
eqam16_top,synth_cells,14885
eqam16_top,timed_endpoints,28602
eqam16_top,wire_length_um,1.57619e+06
eqam16_top_eco1,bench_latency_constant_symbols,9.214
eqam16_top_eco1,bench_rs_cycles_per_symbol,3.0002
eqam16_top_eco1,cell_area_um2,384693
eqam16_top_eco1,core_area_um2,9.3731e+06
eqam16_top_eco1,die_area_um2,9.3731e+06
eqam16_top_eco1,excepted_endpoints,13229
eqam16_top_eco1,exceptions,11
eqam16_top_eco1,hold_slack_ns,0.097269
eqam16_top_eco1,max_delays_ns,29.523
eqam16_top_eco1,period_ns,9.523
eqam16_top_eco1,power_mw,56.6217
eqam16_top_eco1,setup_slack_ns,2.02854
eqam16_top_eco1,synth_cells,12647
eqam16_top_eco1,timed_endpoints,25798
eqam16_top_eco1,wire_length_um,1.46318e+06
eqam_part,bench_latency_constant_symbols,9.214
eqam_part,bench_rs_cycles_per_symbol,3.0001
eqam_part,cell_area_um2,317535
eqam_part,core_area_um2,1.46996e+06
eqam_part,die_area_um2,1.46996e+06
eqam_part,excepted_endpoints,4312
eqam_part,exceptions,6
eqam_part,hold_slack_ns,0.084127
eqam_part,max_delays_ns,3.8092
eqam_part,period_ns,9.523
eqam_part,power_mw,11.2574
eqam_part,setup_slack_ns,1.04294
eqam_part,synth_cells,13487
eqam_part,timed_endpoints,17753
eqam_part,wire_length_um,943600
eqam_top,bench_latency_constant_symbols,9.214
eqam_top,bench_rs_cycles_per_symbol,3.0001
eqam_top,cell_area_um2,369689
eqam_top,core_area_um2,7.44556e+06
eqam_top,die_area_um2,7.44556e+06
eqam_top,excepted_endpoints,11431
eqam_top,exceptions,11
eqam_top,hold_slack_ns,0.090571
eqam_top,max_delays_ns,29.523
eqam_top,period_ns,9.523
eqam_top,power_mw,68.4648
eqam_top,setup_slack_ns,2.35491
eqam_top,synth_cells,14117
eqam_top,timed_endpoints,22833
eqam_top,wire_length_um,1.36099e+06
