name,figure,value
pembina_csb,bench_gather_latency_cycles,8
pembina_csb,bench_ingest_stall_cycles,0
pembina_csb,bench_replay_cycles,3829
pembina_csb,bench_unpack_lanes,12
pembina_csb,cell_area_um2,6056.14
pembina_csb,core_area_um2,77436.7
pembina_csb,die_area_um2,79875.2
pembina_csb,excepted_endpoints,0
pembina_csb,exceptions,2
pembina_csb,hold_slack_ns,0.012356
pembina_csb,period_ns,0.889
pembina_csb,power_mw,168.577
pembina_csb,replay_cycles_at_12_lanes,3829
pembina_csb,setup_slack_ns,0.050118
pembina_csb,synth_cells,28681
pembina_csb,timed_endpoints,46520
pembina_csb,wire_length_um,829434
