name,figure,value
eureka_demod,bench_busy_slots,8
eureka_demod,bench_slot_cycles_per_bit,288
eureka_demod,bench_window_end_ns,1.0315e+06
eureka_demod,bench_window_start_ns,527917
eureka_demod,cell_area_um2,1.54195e+06
eureka_demod,core_area_um2,3.19407e+06
eureka_demod,die_area_um2,3.27145e+06
eureka_demod,excepted_endpoints,19254
eureka_demod,exceptions,41
eureka_demod,hold_slack_ns,-2.73322
eureka_demod,max_delays_ns,67.777
eureka_demod,period_ns,6.944
eureka_demod,power_mw,108.119
eureka_demod,setup_slack_ns,-2.26697
eureka_demod,synth_cells,121851
eureka_demod,timed_endpoints,107920
eureka_demod,wire_length_um,3.92822e+06
