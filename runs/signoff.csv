name,figure,value
wpq_bank,bench_host_gbps,108.84
wpq_bank,bench_idle_latency_cycles,13
wpq_bank,bench_media_gbps,108.84
wpq_bank,cell_area_um2,3218.45
wpq_bank,core_area_um2,8817.98
wpq_bank,die_area_um2,9468.56
wpq_bank,excepted_endpoints,0
wpq_bank,exceptions,2
wpq_bank,hold_slack_ns,0.005294
wpq_bank,period_ns,1.176
wpq_bank,power_mw,66.2738
wpq_bank,setup_slack_ns,0.028234
wpq_bank,synth_cells,14313
wpq_bank,timed_endpoints,21708
wpq_bank,wire_length_um,183165
