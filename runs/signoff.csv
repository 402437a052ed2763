name,figure,value
capoeira_cr,bench_busy_end_ns,413284
capoeira_cr,bench_busy_start_ns,227009
capoeira_cr,bench_idle_end_ns,642403
capoeira_cr,bench_idle_start_ns,620403
capoeira_cr,bench_iteration_cycles,7358
capoeira_cr,cell_area_um2,574821
capoeira_cr,core_area_um2,3.12337e+06
capoeira_cr,die_area_um2,3.19955e+06
capoeira_cr,excepted_endpoints,1092
capoeira_cr,exceptions,16
capoeira_cr,hold_slack_ns,0.065932
capoeira_cr,max_delays_ns,10
capoeira_cr,period_ns,12.658
capoeira_cr,power_mw,83.1419
capoeira_cr,setup_slack_ns,0.201648
capoeira_cr,synth_cells,80298
capoeira_cr,timed_endpoints,29903
capoeira_cr,wire_length_um,2.73769e+06
capoeira_cr_flight,bench_busy_end_ns,413284
capoeira_cr_flight,bench_busy_start_ns,227009
capoeira_cr_flight,bench_idle_end_ns,642403
capoeira_cr_flight,bench_idle_start_ns,620403
capoeira_cr_flight,bench_iteration_cycles,7358
capoeira_cr_flight,cell_area_um2,583069
capoeira_cr_flight,core_area_um2,3.12337e+06
capoeira_cr_flight,die_area_um2,3.19955e+06
capoeira_cr_flight,excepted_endpoints,1092
capoeira_cr_flight,exceptions,16
capoeira_cr_flight,hold_slack_ns,0.046191
capoeira_cr_flight,max_delays_ns,10
capoeira_cr_flight,period_ns,12.658
capoeira_cr_flight,power_mw,83.4328
capoeira_cr_flight,setup_slack_ns,0.187857
capoeira_cr_flight,synth_cells,80298
capoeira_cr_flight,timed_endpoints,29903
capoeira_cr_flight,wire_length_um,2.74784e+06
