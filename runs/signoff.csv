name,figure,value
dbf_tile,bench_beam_samples_per_cycle,1
dbf_tile,bench_cascade_latency_cycles,9
dbf_tile,bench_element_latency_cycles,17
dbf_tile,bench_restart_cycles,301
dbf_tile,cell_area_um2,272365
dbf_tile,core_area_um2,803743
dbf_tile,die_area_um2,837346
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,2
dbf_tile,hold_slack_ns,0.073925
dbf_tile,period_ns,7.407
dbf_tile,power_mw,30.3361
dbf_tile,setup_slack_ns,0.004674
dbf_tile,synth_cells,18038
dbf_tile,timed_endpoints,8184
dbf_tile,wire_length_um,700716
