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
ibaneta_lq,cell_area_um2,7162.98
ibaneta_lq,core_area_um2,16782.2
ibaneta_lq,die_area_um2,18102.6
ibaneta_lq,excepted_endpoints,1204
ibaneta_lq,exceptions,12
ibaneta_lq,hold_slack_ns,0.008782
ibaneta_lq,max_delays_ns,1.111
ibaneta_lq,period_ns,1.111
ibaneta_lq,power_mw,63.3857
ibaneta_lq,setup_slack_ns,0.028252
ibaneta_lq,synth_cells,45518
ibaneta_lq,timed_endpoints,27222
ibaneta_lq,wire_length_um,465533
