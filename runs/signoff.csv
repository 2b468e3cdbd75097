name,figure,value
ibaneta_lq,bench_idle_end_ns,2489
ibaneta_lq,bench_idle_start_ns,156
ibaneta_lq,bench_reread_request_cycles,4
ibaneta_lq,bench_snoops_per_kcycle,1000
ibaneta_lq,bench_store_checks_per_kcycle,2000
ibaneta_lq,bench_store_clear_cycles,4
ibaneta_lq,bench_workload_end_ns,1690
ibaneta_lq,bench_workload_start_ns,579
ibaneta_lq,bench_writebacks_per_kcycle,3000
ibaneta_lq,cell_area_um2,7239.71
ibaneta_lq,core_area_um2,16782.2
ibaneta_lq,die_area_um2,18102.6
ibaneta_lq,excepted_endpoints,1204
ibaneta_lq,exceptions,12
ibaneta_lq,hold_slack_ns,0.009259
ibaneta_lq,max_delays_ns,1.111
ibaneta_lq,period_ns,1.111
ibaneta_lq,power_mw,63.9748
ibaneta_lq,setup_slack_ns,0.021995
ibaneta_lq,synth_cells,44004
ibaneta_lq,timed_endpoints,27230
ibaneta_lq,wire_length_um,472542
ibaneta_lq_96,bench_idle_end_ns,2489
ibaneta_lq_96,bench_idle_start_ns,156
ibaneta_lq_96,bench_reread_request_cycles,4
ibaneta_lq_96,bench_snoops_per_kcycle,1000
ibaneta_lq_96,bench_store_checks_per_kcycle,2000
ibaneta_lq_96,bench_store_clear_cycles,4
ibaneta_lq_96,bench_workload_end_ns,1690
ibaneta_lq_96,bench_workload_start_ns,579
ibaneta_lq_96,bench_writebacks_per_kcycle,3000
ibaneta_lq_96,cell_area_um2,10162.1
ibaneta_lq_96,core_area_um2,23519.3
ibaneta_lq_96,die_area_um2,25077.9
ibaneta_lq_96,excepted_endpoints,1204
ibaneta_lq_96,exceptions,12
ibaneta_lq_96,hold_slack_ns,0.009568
ibaneta_lq_96,max_delays_ns,1.111
ibaneta_lq_96,period_ns,1.111
ibaneta_lq_96,power_mw,83.4991
ibaneta_lq_96,setup_slack_ns,0.028753
ibaneta_lq_96,synth_cells,63253
ibaneta_lq_96,timed_endpoints,36722
ibaneta_lq_96,wire_length_um,713134
ibaneta_lq_96_1000,bench_idle_end_ns,2254
ibaneta_lq_96_1000,bench_idle_start_ns,154
ibaneta_lq_96_1000,bench_reread_request_cycles,4
ibaneta_lq_96_1000,bench_snoops_per_kcycle,1000
ibaneta_lq_96_1000,bench_store_checks_per_kcycle,2000
ibaneta_lq_96_1000,bench_store_clear_cycles,4
ibaneta_lq_96_1000,bench_workload_end_ns,1523
ibaneta_lq_96_1000,bench_workload_start_ns,523
ibaneta_lq_96_1000,bench_writebacks_per_kcycle,3000
ibaneta_lq_96_1000,cell_area_um2,10285.6
ibaneta_lq_96_1000,core_area_um2,23519.3
ibaneta_lq_96_1000,die_area_um2,25077.9
ibaneta_lq_96_1000,excepted_endpoints,1204
ibaneta_lq_96_1000,exceptions,12
ibaneta_lq_96_1000,hold_slack_ns,0.009405
ibaneta_lq_96_1000,max_delays_ns,1
ibaneta_lq_96_1000,period_ns,1
ibaneta_lq_96_1000,power_mw,93.5627
ibaneta_lq_96_1000,setup_slack_ns,0.018781
ibaneta_lq_96_1000,synth_cells,64019
ibaneta_lq_96_1000,timed_endpoints,36722
ibaneta_lq_96_1000,wire_length_um,729422
ibaneta_lq_96_eco1,bench_idle_end_ns,2489
ibaneta_lq_96_eco1,bench_idle_start_ns,156
ibaneta_lq_96_eco1,bench_reread_all_retires_per_kcycle,200
ibaneta_lq_96_eco1,bench_reread_request_cycles,4
ibaneta_lq_96_eco1,bench_snoops_per_kcycle,1000
ibaneta_lq_96_eco1,bench_store_checks_per_kcycle,2000
ibaneta_lq_96_eco1,bench_store_clear_cycles,4
ibaneta_lq_96_eco1,bench_workload_end_ns,1690
ibaneta_lq_96_eco1,bench_workload_start_ns,579
ibaneta_lq_96_eco1,bench_writebacks_per_kcycle,3000
ibaneta_lq_96_eco1,cell_area_um2,10193.3
ibaneta_lq_96_eco1,core_area_um2,23519.3
ibaneta_lq_96_eco1,die_area_um2,25077.9
ibaneta_lq_96_eco1,excepted_endpoints,1208
ibaneta_lq_96_eco1,exceptions,12
ibaneta_lq_96_eco1,hold_slack_ns,0.009059
ibaneta_lq_96_eco1,max_delays_ns,1.111
ibaneta_lq_96_eco1,period_ns,1.111
ibaneta_lq_96_eco1,power_mw,70.1354
ibaneta_lq_96_eco1,setup_slack_ns,0.018953
ibaneta_lq_96_eco1,synth_cells,62985
ibaneta_lq_96_eco1,timed_endpoints,36738
ibaneta_lq_96_eco1,wire_length_um,718278
ibaneta_lq_96_eco2,bench_idle_end_ns,2489
ibaneta_lq_96_eco2,bench_idle_start_ns,156
ibaneta_lq_96_eco2,bench_reread_request_cycles,4
ibaneta_lq_96_eco2,bench_snoops_per_kcycle,1000
ibaneta_lq_96_eco2,bench_store_checks_per_kcycle,2000
ibaneta_lq_96_eco2,bench_store_clear_cycles,4
ibaneta_lq_96_eco2,bench_workload_end_ns,1690
ibaneta_lq_96_eco2,bench_workload_start_ns,579
ibaneta_lq_96_eco2,bench_writebacks_per_kcycle,3000
ibaneta_lq_96_eco2,cell_area_um2,10040.5
ibaneta_lq_96_eco2,core_area_um2,23519.3
ibaneta_lq_96_eco2,die_area_um2,25077.9
ibaneta_lq_96_eco2,excepted_endpoints,1204
ibaneta_lq_96_eco2,exceptions,12
ibaneta_lq_96_eco2,hold_slack_ns,0.00925
ibaneta_lq_96_eco2,max_delays_ns,1.111
ibaneta_lq_96_eco2,period_ns,1.111
ibaneta_lq_96_eco2,power_mw,83.1224
ibaneta_lq_96_eco2,setup_slack_ns,0.013472
ibaneta_lq_96_eco2,synth_cells,63237
ibaneta_lq_96_eco2,timed_endpoints,36714
ibaneta_lq_96_eco2,wire_length_um,709268
ibaneta_lq_eco1,bench_idle_end_ns,2489
ibaneta_lq_eco1,bench_idle_start_ns,156
ibaneta_lq_eco1,bench_reread_all_retires_per_kcycle,200
ibaneta_lq_eco1,bench_reread_request_cycles,4
ibaneta_lq_eco1,bench_snoops_per_kcycle,1000
ibaneta_lq_eco1,bench_store_checks_per_kcycle,2000
ibaneta_lq_eco1,bench_store_clear_cycles,4
ibaneta_lq_eco1,bench_workload_end_ns,1690
ibaneta_lq_eco1,bench_workload_start_ns,579
ibaneta_lq_eco1,bench_writebacks_per_kcycle,3000
ibaneta_lq_eco1,cell_area_um2,7269.5
ibaneta_lq_eco1,core_area_um2,16782.2
ibaneta_lq_eco1,die_area_um2,18102.6
ibaneta_lq_eco1,excepted_endpoints,1208
ibaneta_lq_eco1,exceptions,12
ibaneta_lq_eco1,hold_slack_ns,0.009259
ibaneta_lq_eco1,max_delays_ns,1.111
ibaneta_lq_eco1,period_ns,1.111
ibaneta_lq_eco1,power_mw,51.9727
ibaneta_lq_eco1,setup_slack_ns,0.020755
ibaneta_lq_eco1,synth_cells,45193
ibaneta_lq_eco1,timed_endpoints,27246
ibaneta_lq_eco1,wire_length_um,476606
ibaneta_lq_eco2,bench_idle_end_ns,2489
ibaneta_lq_eco2,bench_idle_start_ns,156
ibaneta_lq_eco2,bench_reread_request_cycles,4
ibaneta_lq_eco2,bench_snoops_per_kcycle,1000
ibaneta_lq_eco2,bench_store_checks_per_kcycle,2000
ibaneta_lq_eco2,bench_store_clear_cycles,4
ibaneta_lq_eco2,bench_workload_end_ns,1690
ibaneta_lq_eco2,bench_workload_start_ns,579
ibaneta_lq_eco2,bench_writebacks_per_kcycle,3000
ibaneta_lq_eco2,cell_area_um2,7251.51
ibaneta_lq_eco2,core_area_um2,16782.2
ibaneta_lq_eco2,die_area_um2,18102.6
ibaneta_lq_eco2,excepted_endpoints,1204
ibaneta_lq_eco2,exceptions,12
ibaneta_lq_eco2,hold_slack_ns,0.008534
ibaneta_lq_eco2,max_delays_ns,1.111
ibaneta_lq_eco2,period_ns,1.111
ibaneta_lq_eco2,power_mw,63.5272
ibaneta_lq_eco2,setup_slack_ns,0.021726
ibaneta_lq_eco2,synth_cells,45587
ibaneta_lq_eco2,timed_endpoints,27222
ibaneta_lq_eco2,wire_length_um,460178
