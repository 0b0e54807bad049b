name,figure,value
wpq_bank,bench_host_gbps,108.84
wpq_bank,bench_idle_latency_cycles,13
wpq_bank,bench_media_gbps,108.84
wpq_bank,cell_area_um2,3169.08
wpq_bank,core_area_um2,8817.98
wpq_bank,die_area_um2,9468.56
wpq_bank,excepted_endpoints,0
wpq_bank,exceptions,2
wpq_bank,hold_slack_ns,0.008744
wpq_bank,period_ns,1.176
wpq_bank,power_mw,53.2244
wpq_bank,setup_slack_ns,0.033835
wpq_bank,synth_cells,14301
wpq_bank,timed_endpoints,21692
wpq_bank,wire_length_um,178741
wpq_bank_1ghz,bench_host_gbps,128
wpq_bank_1ghz,bench_idle_latency_cycles,13
wpq_bank_1ghz,bench_media_gbps,128
wpq_bank_1ghz,cell_area_um2,3192.47
wpq_bank_1ghz,core_area_um2,8817.98
wpq_bank_1ghz,die_area_um2,9468.56
wpq_bank_1ghz,excepted_endpoints,0
wpq_bank_1ghz,exceptions,2
wpq_bank_1ghz,hold_slack_ns,0.007808
wpq_bank_1ghz,period_ns,1
wpq_bank_1ghz,power_mw,62.1835
wpq_bank_1ghz,setup_slack_ns,0.00543
wpq_bank_1ghz,synth_cells,14256
wpq_bank_1ghz,timed_endpoints,21824
wpq_bank_1ghz,wire_length_um,183259
wpq_bank_eco,bench_host_gbps,108.84
wpq_bank_eco,bench_idle_latency_cycles,13
wpq_bank_eco,bench_media_gbps,108.84
wpq_bank_eco,cell_area_um2,3194.48
wpq_bank_eco,core_area_um2,8817.98
wpq_bank_eco,die_area_um2,9468.56
wpq_bank_eco,excepted_endpoints,0
wpq_bank_eco,exceptions,2
wpq_bank_eco,hold_slack_ns,0.008372
wpq_bank_eco,period_ns,1.176
wpq_bank_eco,power_mw,53.279
wpq_bank_eco,setup_slack_ns,0.016508
wpq_bank_eco,synth_cells,14256
wpq_bank_eco,timed_endpoints,21692
wpq_bank_eco,wire_length_um,194610
wpq_frontend,bench_host_gbps,108.84
wpq_frontend,bench_idle_latency_cycles,13
wpq_frontend,bench_media_gbps,108.84
wpq_frontend,cell_area_um2,11335
wpq_frontend,core_area_um2,18244.8
wpq_frontend,die_area_um2,18811.7
wpq_frontend,excepted_endpoints,0
wpq_frontend,exceptions,2
wpq_frontend,hold_slack_ns,0.001121
wpq_frontend,period_ns,1.176
wpq_frontend,power_mw,34.8721
wpq_frontend,setup_slack_ns,0.009276
wpq_frontend,synth_cells,51698
wpq_frontend,timed_endpoints,80418
wpq_frontend,wire_length_um,561377
wpq_frontend_1ghz,bench_host_gbps,128
wpq_frontend_1ghz,bench_idle_latency_cycles,13
wpq_frontend_1ghz,bench_media_gbps,128
wpq_frontend_1ghz,cell_area_um2,12173.6
wpq_frontend_1ghz,core_area_um2,18244.8
wpq_frontend_1ghz,die_area_um2,18811.7
wpq_frontend_1ghz,excepted_endpoints,0
wpq_frontend_1ghz,exceptions,2
wpq_frontend_1ghz,hold_slack_ns,0.003786
wpq_frontend_1ghz,period_ns,1
wpq_frontend_1ghz,power_mw,42.1236
wpq_frontend_1ghz,setup_slack_ns,0.027108
wpq_frontend_1ghz,synth_cells,51698
wpq_frontend_1ghz,timed_endpoints,80448
wpq_frontend_1ghz,wire_length_um,587768
wpq_top,bench_host_gbps,108.84
wpq_top,bench_idle_latency_cycles,13
wpq_top,bench_media_gbps,108.84
wpq_top,cell_area_um2,6004.12
wpq_top,core_area_um2,79890.9
wpq_top,die_area_um2,83771.8
wpq_top,excepted_endpoints,88
wpq_top,exceptions,14
wpq_top,hold_slack_ns,0.011519
wpq_top,max_delays_ns,1.176
wpq_top,period_ns,1.176
wpq_top,power_mw,267.304
wpq_top,setup_slack_ns,0.096684
wpq_top,synth_cells,26397
wpq_top,timed_endpoints,49188
wpq_top,wire_length_um,433662
wpq_top_1ghz,bench_host_gbps,128
wpq_top_1ghz,bench_idle_latency_cycles,13
wpq_top_1ghz,bench_media_gbps,128
wpq_top_1ghz,cell_area_um2,5972.08
wpq_top_1ghz,core_area_um2,79890.9
wpq_top_1ghz,die_area_um2,83771.8
wpq_top_1ghz,excepted_endpoints,88
wpq_top_1ghz,exceptions,14
wpq_top_1ghz,hold_slack_ns,0.006986
wpq_top_1ghz,max_delays_ns,1
wpq_top_1ghz,period_ns,1
wpq_top_1ghz,power_mw,372.808
wpq_top_1ghz,setup_slack_ns,0.013979
wpq_top_1ghz,synth_cells,26397
wpq_top_1ghz,timed_endpoints,49188
wpq_top_1ghz,wire_length_um,432494
wpq_top_eco,bench_host_gbps,108.84
wpq_top_eco,bench_idle_latency_cycles,13
wpq_top_eco,bench_media_gbps,108.84
wpq_top_eco,cell_area_um2,5985.48
wpq_top_eco,core_area_um2,79890.9
wpq_top_eco,die_area_um2,83771.8
wpq_top_eco,excepted_endpoints,88
wpq_top_eco,exceptions,14
wpq_top_eco,hold_slack_ns,0.007894
wpq_top_eco,max_delays_ns,1.176
wpq_top_eco,period_ns,1.176
wpq_top_eco,power_mw,267.53
wpq_top_eco,setup_slack_ns,0.089529
wpq_top_eco,synth_cells,26397
wpq_top_eco,timed_endpoints,49188
wpq_top_eco,wire_length_um,431338
