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
pembina_csb_1200mhz,bench_gather_latency_cycles,8
pembina_csb_1200mhz,bench_ingest_stall_cycles,0
pembina_csb_1200mhz,bench_replay_cycles,3829
pembina_csb_1200mhz,bench_unpack_lanes,12
pembina_csb_1200mhz,cell_area_um2,6072.03
pembina_csb_1200mhz,core_area_um2,77436.7
pembina_csb_1200mhz,die_area_um2,79875.2
pembina_csb_1200mhz,excepted_endpoints,0
pembina_csb_1200mhz,exceptions,2
pembina_csb_1200mhz,hold_slack_ns,0.006533
pembina_csb_1200mhz,period_ns,0.833
pembina_csb_1200mhz,power_mw,179.377
pembina_csb_1200mhz,replay_cycles_at_12_lanes,3829
pembina_csb_1200mhz,setup_slack_ns,0.034643
pembina_csb_1200mhz,synth_cells,28966
pembina_csb_1200mhz,timed_endpoints,46596
pembina_csb_1200mhz,wire_length_um,840365
pembina_csb_1200mhz_lp,bench_gather_latency_cycles,8
pembina_csb_1200mhz_lp,bench_ingest_stall_cycles,0
pembina_csb_1200mhz_lp,bench_replay_cycles,3829
pembina_csb_1200mhz_lp,bench_unpack_lanes,12
pembina_csb_1200mhz_lp,cell_area_um2,6233.11
pembina_csb_1200mhz_lp,core_area_um2,77436.7
pembina_csb_1200mhz_lp,die_area_um2,79875.2
pembina_csb_1200mhz_lp,excepted_endpoints,0
pembina_csb_1200mhz_lp,exceptions,2
pembina_csb_1200mhz_lp,hold_slack_ns,0.010834
pembina_csb_1200mhz_lp,period_ns,0.833
pembina_csb_1200mhz_lp,power_mw,82.3859
pembina_csb_1200mhz_lp,replay_cycles_at_12_lanes,3829
pembina_csb_1200mhz_lp,setup_slack_ns,0.016502
pembina_csb_1200mhz_lp,synth_cells,29177
pembina_csb_1200mhz_lp,timed_endpoints,46660
pembina_csb_1200mhz_lp,wire_length_um,839501
pembina_csb_1200mhz_metal,bench_gather_latency_cycles,8
pembina_csb_1200mhz_metal,bench_ingest_stall_cycles,0
pembina_csb_1200mhz_metal,bench_replay_cycles,3829
pembina_csb_1200mhz_metal,bench_unpack_lanes,12
pembina_csb_1200mhz_metal,cell_area_um2,6411.25
pembina_csb_1200mhz_metal,core_area_um2,77436.7
pembina_csb_1200mhz_metal,die_area_um2,79875.2
pembina_csb_1200mhz_metal,excepted_endpoints,0
pembina_csb_1200mhz_metal,exceptions,2
pembina_csb_1200mhz_metal,hold_slack_ns,0.00835
pembina_csb_1200mhz_metal,period_ns,0.833
pembina_csb_1200mhz_metal,power_mw,82.7794
pembina_csb_1200mhz_metal,replay_cycles_at_12_lanes,3829
pembina_csb_1200mhz_metal,setup_slack_ns,0.016141
pembina_csb_1200mhz_metal,synth_cells,29079
pembina_csb_1200mhz_metal,timed_endpoints,46668
pembina_csb_1200mhz_metal,wire_length_um,843009
pembina_csb_1200mhz_spare,bench_gather_latency_cycles,8
pembina_csb_1200mhz_spare,bench_ingest_stall_cycles,0
pembina_csb_1200mhz_spare,bench_replay_cycles,3829
pembina_csb_1200mhz_spare,bench_unpack_lanes,12
pembina_csb_1200mhz_spare,cell_area_um2,6411.25
pembina_csb_1200mhz_spare,core_area_um2,77436.7
pembina_csb_1200mhz_spare,die_area_um2,79875.2
pembina_csb_1200mhz_spare,excepted_endpoints,0
pembina_csb_1200mhz_spare,exceptions,2
pembina_csb_1200mhz_spare,hold_slack_ns,0.006945
pembina_csb_1200mhz_spare,period_ns,0.833
pembina_csb_1200mhz_spare,power_mw,82.7358
pembina_csb_1200mhz_spare,replay_cycles_at_12_lanes,3829
pembina_csb_1200mhz_spare,setup_slack_ns,0.018567
pembina_csb_1200mhz_spare,synth_cells,29177
pembina_csb_1200mhz_spare,timed_endpoints,46660
pembina_csb_1200mhz_spare,wire_length_um,841486
pembina_csb_eco,bench_gather_latency_cycles,8
pembina_csb_eco,bench_ingest_stall_cycles,0
pembina_csb_eco,bench_replay_cycles,3829
pembina_csb_eco,bench_unpack_lanes,12
pembina_csb_eco,cell_area_um2,6115.48
pembina_csb_eco,core_area_um2,77436.7
pembina_csb_eco,die_area_um2,79875.2
pembina_csb_eco,excepted_endpoints,0
pembina_csb_eco,exceptions,2
pembina_csb_eco,hold_slack_ns,0.011047
pembina_csb_eco,period_ns,0.889
pembina_csb_eco,power_mw,168.572
pembina_csb_eco,replay_cycles_at_12_lanes,3829
pembina_csb_eco,setup_slack_ns,0.049376
pembina_csb_eco,synth_cells,29012
pembina_csb_eco,timed_endpoints,46596
pembina_csb_eco,wire_length_um,841019
