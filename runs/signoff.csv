name,figure,value
meuse_psfp,bench_cycles_per_header,2
meuse_psfp,bench_latency_cycles,16
meuse_psfp,cell_area_um2,677281
meuse_psfp,core_area_um2,3.19109e+06
meuse_psfp,die_area_um2,3.26814e+06
meuse_psfp,excepted_endpoints,846
meuse_psfp,exceptions,12
meuse_psfp,hold_slack_ns,0.076904
meuse_psfp,max_delays_ns,48.695
meuse_psfp,period_ns,8.695
meuse_psfp,power_mw,36.8186
meuse_psfp,setup_slack_ns,1.09529
meuse_psfp,synth_cells,28266
meuse_psfp,timed_endpoints,19631
meuse_psfp,wire_length_um,3.53123e+06
meuse_psfp_115,bench_cycles_per_header,2
meuse_psfp_115,bench_latency_cycles,16
meuse_psfp_115,cell_area_um2,671776
meuse_psfp_115,core_area_um2,3.19109e+06
meuse_psfp_115,die_area_um2,3.26814e+06
meuse_psfp_115,excepted_endpoints,924
meuse_psfp_115,exceptions,12
meuse_psfp_115,hold_slack_ns,0.050022
meuse_psfp_115,max_delays_ns,48.695
meuse_psfp_115,period_ns,8.695
meuse_psfp_115,power_mw,34.3771
meuse_psfp_115,setup_slack_ns,0.827273
meuse_psfp_115,synth_cells,28433
meuse_psfp_115,timed_endpoints,19873
meuse_psfp_115,wire_length_um,3.59063e+06
meuse_psfp_135,bench_cycles_per_header,2
meuse_psfp_135,bench_latency_cycles,16
meuse_psfp_135,cell_area_um2,709628
meuse_psfp_135,core_area_um2,3.19109e+06
meuse_psfp_135,die_area_um2,3.26814e+06
meuse_psfp_135,excepted_endpoints,1024
meuse_psfp_135,exceptions,12
meuse_psfp_135,hold_slack_ns,0.071675
meuse_psfp_135,max_delays_ns,47.407
meuse_psfp_135,period_ns,7.407
meuse_psfp_135,power_mw,41.4253
meuse_psfp_135,setup_slack_ns,0.304128
meuse_psfp_135,synth_cells,28706
meuse_psfp_135,timed_endpoints,20125
meuse_psfp_135,wire_length_um,3.51691e+06
meuse_psfp_gate_open,bench_cycles_per_header,2
meuse_psfp_gate_open,bench_latency_cycles,16
meuse_psfp_gate_open,cell_area_um2,677397
meuse_psfp_gate_open,core_area_um2,3.19109e+06
meuse_psfp_gate_open,die_area_um2,3.26814e+06
meuse_psfp_gate_open,excepted_endpoints,848
meuse_psfp_gate_open,exceptions,12
meuse_psfp_gate_open,hold_slack_ns,0.076901
meuse_psfp_gate_open,max_delays_ns,48.695
meuse_psfp_gate_open,period_ns,8.695
meuse_psfp_gate_open,power_mw,36.826
meuse_psfp_gate_open,setup_slack_ns,1.09529
meuse_psfp_gate_open,synth_cells,28302
meuse_psfp_gate_open,timed_endpoints,19637
meuse_psfp_gate_open,wire_length_um,3.53373e+06
meuse_psfp_release_1_2,bench_cycles_per_header,2
meuse_psfp_release_1_2,bench_latency_cycles,16
meuse_psfp_release_1_2,cell_area_um2,619079
meuse_psfp_release_1_2,core_area_um2,3.19109e+06
meuse_psfp_release_1_2,die_area_um2,3.26814e+06
meuse_psfp_release_1_2,excepted_endpoints,848
meuse_psfp_release_1_2,exceptions,12
meuse_psfp_release_1_2,hold_slack_ns,0.063913
meuse_psfp_release_1_2,max_delays_ns,48.695
meuse_psfp_release_1_2,period_ns,8.695
meuse_psfp_release_1_2,power_mw,32.4828
meuse_psfp_release_1_2,setup_slack_ns,0.823055
meuse_psfp_release_1_2,synth_cells,28616
meuse_psfp_release_1_2,timed_endpoints,19645
meuse_psfp_release_1_2,wire_length_um,3.593e+06
meuse_psfp_release_1_3,bench_cycles_per_header,2
meuse_psfp_release_1_3,bench_latency_cycles,16
meuse_psfp_release_1_3,cell_area_um2,636798
meuse_psfp_release_1_3,core_area_um2,3.19109e+06
meuse_psfp_release_1_3,die_area_um2,3.26814e+06
meuse_psfp_release_1_3,excepted_endpoints,848
meuse_psfp_release_1_3,exceptions,12
meuse_psfp_release_1_3,hold_slack_ns,0.028961
meuse_psfp_release_1_3,max_delays_ns,47.407
meuse_psfp_release_1_3,period_ns,7.407
meuse_psfp_release_1_3,power_mw,39.6252
meuse_psfp_release_1_3,setup_slack_ns,0.111293
meuse_psfp_release_1_3,synth_cells,28935
meuse_psfp_release_1_3,timed_endpoints,19693
meuse_psfp_release_1_3,wire_length_um,3.65088e+06
meuse_psfp_release_1_4,bench_cycles_per_header,2
meuse_psfp_release_1_4,bench_latency_cycles,16
meuse_psfp_release_1_4,cell_area_um2,644640
meuse_psfp_release_1_4,core_area_um2,3.19109e+06
meuse_psfp_release_1_4,die_area_um2,3.26814e+06
meuse_psfp_release_1_4,excepted_endpoints,938
meuse_psfp_release_1_4,exceptions,12
meuse_psfp_release_1_4,hold_slack_ns,0.057387
meuse_psfp_release_1_4,max_delays_ns,47.407
meuse_psfp_release_1_4,period_ns,7.407
meuse_psfp_release_1_4,power_mw,40.0054
meuse_psfp_release_1_4,setup_slack_ns,0.321669
meuse_psfp_release_1_4,synth_cells,28843
meuse_psfp_release_1_4,timed_endpoints,19875
meuse_psfp_release_1_4,wire_length_um,3.52243e+06
meuse_psfp_release_1_5,bench_cycles_per_header,2
meuse_psfp_release_1_5,bench_latency_cycles,16
meuse_psfp_release_1_5,cell_area_um2,645798
meuse_psfp_release_1_5,core_area_um2,3.19109e+06
meuse_psfp_release_1_5,die_area_um2,3.26814e+06
meuse_psfp_release_1_5,excepted_endpoints,938
meuse_psfp_release_1_5,exceptions,12
meuse_psfp_release_1_5,hold_slack_ns,0.034817
meuse_psfp_release_1_5,max_delays_ns,47.407
meuse_psfp_release_1_5,period_ns,7.407
meuse_psfp_release_1_5,power_mw,40.9973
meuse_psfp_release_1_5,setup_slack_ns,0.303
meuse_psfp_release_1_5,synth_cells,28843
meuse_psfp_release_1_5,timed_endpoints,19875
meuse_psfp_release_1_5,wire_length_um,3.54327e+06
meuse_psfp_seq_required,bench_cycles_per_header,2
meuse_psfp_seq_required,bench_latency_cycles,16
meuse_psfp_seq_required,cell_area_um2,647554
meuse_psfp_seq_required,core_area_um2,3.19109e+06
meuse_psfp_seq_required,die_area_um2,3.26814e+06
meuse_psfp_seq_required,excepted_endpoints,938
meuse_psfp_seq_required,exceptions,12
meuse_psfp_seq_required,hold_slack_ns,0.079771
meuse_psfp_seq_required,max_delays_ns,47.407
meuse_psfp_seq_required,period_ns,7.407
meuse_psfp_seq_required,power_mw,40.0403
meuse_psfp_seq_required,setup_slack_ns,0.28813
meuse_psfp_seq_required,synth_cells,28942
meuse_psfp_seq_required,timed_endpoints,19877
meuse_psfp_seq_required,wire_length_um,3.54219e+06
