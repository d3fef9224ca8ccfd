name,figure,value
covey_dbf,bench_beam_samples_per_cycle,1
covey_dbf,bench_cascade_latency_cycles,9
covey_dbf,bench_element_latency_cycles,17
covey_dbf,bench_restart_cycles,301
covey_dbf,cell_area_um2,325837
covey_dbf,core_area_um2,4.1258e+06
covey_dbf,die_area_um2,4.19852e+06
covey_dbf,element_latency_spread,0
covey_dbf,excepted_endpoints,118
covey_dbf,exceptions,9
covey_dbf,hold_slack_ns,0.046634
covey_dbf,max_delays_ns,7.4
covey_dbf,period_ns,7.407
covey_dbf,power_mw,159.481
covey_dbf,setup_slack_ns,0.05107
covey_dbf,synth_cells,17089
covey_dbf,timed_endpoints,15536
covey_dbf,wire_length_um,1.29261e+06
dbf_tile,bench_beam_samples_per_cycle,1
dbf_tile,bench_cascade_latency_cycles,9
dbf_tile,bench_element_latency_cycles,17
dbf_tile,bench_restart_cycles,301
dbf_tile,cell_area_um2,272624
dbf_tile,core_area_um2,803743
dbf_tile,die_area_um2,837346
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,1
dbf_tile,hold_slack_ns,0.10584
dbf_tile,period_ns,7.407
dbf_tile,power_mw,30.3383
dbf_tile,setup_slack_ns,0.248447
dbf_tile,synth_cells,18038
dbf_tile,timed_endpoints,9464
dbf_tile,wire_length_um,700833
