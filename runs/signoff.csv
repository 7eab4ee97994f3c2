name,figure,value
invermere_me,bench_busy_from_ns,15767.8
invermere_me,bench_busy_to_ns,15947.9
invermere_me,bench_jobs_per_us,0.7688
invermere_me,bench_loop_cycles,14
invermere_me,bench_mbist_cycles,2564
invermere_me,bench_step_cycles,192
invermere_me,cell_area_um2,12498.5
invermere_me,core_area_um2,53504.2
invermere_me,die_area_um2,55553.8
invermere_me,excepted_endpoints,2274
invermere_me,exceptions,16
invermere_me,hold_slack_ns,0.008132
invermere_me,max_delays_ns,0.943
invermere_me,period_ns,0.943
invermere_me,power_mw,103.363
invermere_me,setup_slack_ns,0.086657
invermere_me,synth_cells,68530
invermere_me,timed_endpoints,124983
invermere_me,wire_length_um,1.03563e+06
invermere_me_1200,bench_busy_from_ns,14176.8
invermere_me_1200,bench_busy_to_ns,14335.9
invermere_me_1200,bench_jobs_per_us,0.8703
invermere_me_1200,bench_loop_cycles,14
invermere_me_1200,bench_mbist_cycles,2564
invermere_me_1200,bench_step_cycles,192
invermere_me_1200,cell_area_um2,12601.6
invermere_me_1200,core_area_um2,53504.2
invermere_me_1200,die_area_um2,55553.8
invermere_me_1200,excepted_endpoints,2274
invermere_me_1200,exceptions,16
invermere_me_1200,hold_slack_ns,0.007706
invermere_me_1200,max_delays_ns,0.833
invermere_me_1200,period_ns,0.833
invermere_me_1200,power_mw,116.959
invermere_me_1200,setup_slack_ns,0.057389
invermere_me_1200,synth_cells,69436
invermere_me_1200,timed_endpoints,125071
invermere_me_1200,wire_length_um,1.09177e+06
invermere_me_1200_b0,bench_busy_from_ns,14176.8
invermere_me_1200_b0,bench_busy_to_ns,14335.9
invermere_me_1200_b0,bench_jobs_per_us,0.8703
invermere_me_1200_b0,bench_loop_cycles,14
invermere_me_1200_b0,bench_mbist_cycles,2564
invermere_me_1200_b0,bench_step_cycles,192
invermere_me_1200_b0,cell_area_um2,12731.4
invermere_me_1200_b0,core_area_um2,53504.2
invermere_me_1200_b0,die_area_um2,55553.8
invermere_me_1200_b0,excepted_endpoints,2274
invermere_me_1200_b0,exceptions,16
invermere_me_1200_b0,hold_slack_ns,0.007706
invermere_me_1200_b0,max_delays_ns,0.833
invermere_me_1200_b0,period_ns,0.833
invermere_me_1200_b0,power_mw,116.962
invermere_me_1200_b0,setup_slack_ns,0.057389
invermere_me_1200_b0,synth_cells,70546
invermere_me_1200_b0,timed_endpoints,125071
invermere_me_1200_b0,wire_length_um,1.0927e+06
invermere_me_1200_b1,bench_busy_from_ns,14176.8
invermere_me_1200_b1,bench_busy_to_ns,14335.9
invermere_me_1200_b1,bench_jobs_per_us,0.8703
invermere_me_1200_b1,bench_loop_cycles,14
invermere_me_1200_b1,bench_mbist_cycles,2564
invermere_me_1200_b1,bench_step_cycles,192
invermere_me_1200_b1,cell_area_um2,12731.4
invermere_me_1200_b1,core_area_um2,53504.2
invermere_me_1200_b1,die_area_um2,55553.8
invermere_me_1200_b1,excepted_endpoints,2182
invermere_me_1200_b1,exceptions,17
invermere_me_1200_b1,hold_slack_ns,0.007706
invermere_me_1200_b1,max_delays_ns,0.833
invermere_me_1200_b1,period_ns,0.833
invermere_me_1200_b1,power_mw,116.967
invermere_me_1200_b1,setup_slack_ns,0.057389
invermere_me_1200_b1,synth_cells,71137
invermere_me_1200_b1,timed_endpoints,139390
invermere_me_1200_b1,wire_length_um,1.09314e+06
invermere_me_1200_b2,bench_busy_from_ns,14176.8
invermere_me_1200_b2,bench_busy_to_ns,14335.9
invermere_me_1200_b2,bench_jobs_per_us,0.8703
invermere_me_1200_b2,bench_loop_cycles,14
invermere_me_1200_b2,bench_mbist_cycles,2564
invermere_me_1200_b2,bench_step_cycles,192
invermere_me_1200_b2,cell_area_um2,12731.4
invermere_me_1200_b2,core_area_um2,53504.2
invermere_me_1200_b2,die_area_um2,55553.8
invermere_me_1200_b2,excepted_endpoints,2186
invermere_me_1200_b2,exceptions,17
invermere_me_1200_b2,hold_slack_ns,0.007706
invermere_me_1200_b2,max_delays_ns,0.833
invermere_me_1200_b2,period_ns,0.833
invermere_me_1200_b2,power_mw,116.969
invermere_me_1200_b2,setup_slack_ns,0.057389
invermere_me_1200_b2,synth_cells,70807
invermere_me_1200_b2,timed_endpoints,139398
invermere_me_1200_b2,wire_length_um,1.09365e+06
invermere_me_b0,bench_busy_from_ns,15767.8
invermere_me_b0,bench_busy_to_ns,15947.9
invermere_me_b0,bench_jobs_per_us,0.7688
invermere_me_b0,bench_loop_cycles,14
invermere_me_b0,bench_mbist_cycles,2564
invermere_me_b0,bench_step_cycles,192
invermere_me_b0,cell_area_um2,12633.1
invermere_me_b0,core_area_um2,53504.2
invermere_me_b0,die_area_um2,55553.8
invermere_me_b0,excepted_endpoints,2274
invermere_me_b0,exceptions,16
invermere_me_b0,hold_slack_ns,0.008132
invermere_me_b0,max_delays_ns,0.943
invermere_me_b0,period_ns,0.943
invermere_me_b0,power_mw,103.372
invermere_me_b0,setup_slack_ns,0.086657
invermere_me_b0,synth_cells,69818
invermere_me_b0,timed_endpoints,125055
invermere_me_b0,wire_length_um,1.03708e+06
invermere_me_b1,bench_busy_from_ns,15767.8
invermere_me_b1,bench_busy_to_ns,15947.9
invermere_me_b1,bench_jobs_per_us,0.7688
invermere_me_b1,bench_loop_cycles,14
invermere_me_b1,bench_mbist_cycles,2564
invermere_me_b1,bench_step_cycles,192
invermere_me_b1,cell_area_um2,12633.1
invermere_me_b1,core_area_um2,53504.2
invermere_me_b1,die_area_um2,55553.8
invermere_me_b1,excepted_endpoints,2182
invermere_me_b1,exceptions,17
invermere_me_b1,hold_slack_ns,0.008132
invermere_me_b1,max_delays_ns,0.943
invermere_me_b1,period_ns,0.943
invermere_me_b1,power_mw,103.376
invermere_me_b1,setup_slack_ns,0.086656
invermere_me_b1,synth_cells,69646
invermere_me_b1,timed_endpoints,139372
invermere_me_b1,wire_length_um,1.03731e+06
invermere_me_b2,bench_busy_from_ns,15767.8
invermere_me_b2,bench_busy_to_ns,15947.9
invermere_me_b2,bench_jobs_per_us,0.7688
invermere_me_b2,bench_loop_cycles,14
invermere_me_b2,bench_mbist_cycles,2564
invermere_me_b2,bench_step_cycles,192
invermere_me_b2,cell_area_um2,12633.1
invermere_me_b2,core_area_um2,53504.2
invermere_me_b2,die_area_um2,55553.8
invermere_me_b2,excepted_endpoints,2186
invermere_me_b2,exceptions,17
invermere_me_b2,hold_slack_ns,0.008132
invermere_me_b2,max_delays_ns,0.943
invermere_me_b2,period_ns,0.943
invermere_me_b2,power_mw,103.378
invermere_me_b2,setup_slack_ns,0.086656
invermere_me_b2,synth_cells,69834
invermere_me_b2,timed_endpoints,139380
invermere_me_b2,wire_length_um,1.03774e+06
invermere_me_eco,bench_busy_from_ns,15767.8
invermere_me_eco,bench_busy_to_ns,15947.9
invermere_me_eco,bench_jobs_per_us,0.7688
invermere_me_eco,bench_loop_cycles,14
invermere_me_eco,bench_mbist_cycles,2564
invermere_me_eco,bench_step_cycles,192
invermere_me_eco,cell_area_um2,12503.1
invermere_me_eco,core_area_um2,53504.2
invermere_me_eco,die_area_um2,55553.8
invermere_me_eco,excepted_endpoints,2274
invermere_me_eco,exceptions,16
invermere_me_eco,hold_slack_ns,0.008132
invermere_me_eco,max_delays_ns,0.943
invermere_me_eco,period_ns,0.943
invermere_me_eco,power_mw,103.37
invermere_me_eco,setup_slack_ns,0.086657
invermere_me_eco,synth_cells,68960
invermere_me_eco,timed_endpoints,125055
invermere_me_eco,wire_length_um,1.03607e+06
