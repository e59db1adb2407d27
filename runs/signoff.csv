name,figure,value
eureka_demod,bench_busy_slots,8
eureka_demod,bench_slot_cycles_per_bit,288
eureka_demod,bench_window_end_ns,1.22168e+06
eureka_demod,bench_window_start_ns,1.04501e+06
eureka_demod,cell_area_um2,1.56914e+06
eureka_demod,core_area_um2,3.30683e+06
eureka_demod,die_area_um2,3.38555e+06
eureka_demod,excepted_endpoints,20772
eureka_demod,exceptions,43
eureka_demod,hold_slack_ns,0.004361
eureka_demod,max_delays_ns,67.777
eureka_demod,period_ns,6.944
eureka_demod,power_mw,99.6775
eureka_demod,setup_slack_ns,0.18407
eureka_demod,synth_cells,129911
eureka_demod,timed_endpoints,115032
eureka_demod,wire_length_um,3.99647e+06
