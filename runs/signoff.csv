name,figure,value
gopak_chip,bench_dense_lane_busy_pct,99.441
gopak_chip,bench_lanes,8
gopak_chip,bench_listen_end_ns,1.91715e+07
gopak_chip,bench_listen_start_ns,1.71715e+07
gopak_chip,bench_verify_cycles,141826
gopak_chip,bench_verify_end_ns,2.2651e+07
gopak_chip,bench_verify_start_ns,2.12328e+07
gopak_chip,cell_area_um2,179.626
gopak_chip,core_area_um2,6.04304e+06
gopak_chip,die_area_um2,1.03684e+07
gopak_chip,excepted_endpoints,122
gopak_chip,exceptions,16
gopak_chip,hold_slack_ns,0.376167
gopak_chip,max_delays_ns,10
gopak_chip,multicycles,3
gopak_chip,period_ns,10
gopak_chip,power_mw,54.9443
gopak_chip,setup_slack_ns,0.853838
gopak_chip,synth_cells,32
gopak_chip,timed_endpoints,92
gopak_chip,verify_cycles_per_16_lanes,70913
gopak_chip,wire_length_um,12026.5
gopak_core,bench_dense_lane_busy_pct,99.441
gopak_core,bench_lanes,8
gopak_core,bench_listen_end_ns,1.91715e+07
gopak_core,bench_listen_start_ns,1.71715e+07
gopak_core,bench_verify_cycles,141826
gopak_core,bench_verify_end_ns,2.2651e+07
gopak_core,bench_verify_start_ns,2.12328e+07
gopak_core,cell_area_um2,895813
gopak_core,core_area_um2,5.5456e+06
gopak_core,die_area_um2,5.65308e+06
gopak_core,excepted_endpoints,978
gopak_core,exceptions,21
gopak_core,hold_slack_ns,0.021633
gopak_core,max_delays_ns,20.4
gopak_core,multicycles,3
gopak_core,period_ns,10
gopak_core,power_mw,54.9307
gopak_core,setup_slack_ns,0.284995
gopak_core,synth_cells,98122
gopak_core,timed_endpoints,58996
gopak_core,verify_cycles_per_16_lanes,70913
gopak_core,wire_length_um,3.28909e+06
