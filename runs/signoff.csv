name,figure,value
proustite_cpe,bench_frame_cycles,6199
proustite_cpe,bench_points_per_cycle,4
proustite_cpe,bench_power_from_ns,170206
proustite_cpe,bench_power_to_ns,1.02457e+06
proustite_cpe,cell_area_um2,852654
proustite_cpe,core_area_um2,7.49009e+06
proustite_cpe,die_area_um2,7.53704e+06
proustite_cpe,excepted_endpoints,1040
proustite_cpe,exceptions,16
proustite_cpe,frame_cycles_margin,23
proustite_cpe,hold_slack_ns,0.048987
proustite_cpe,max_delays_ns,10
proustite_cpe,period_ns,10
proustite_cpe,power_mw,46.348
proustite_cpe,setup_slack_ns,0.024629
proustite_cpe,synth_cells,92698
proustite_cpe,timed_endpoints,21513
proustite_cpe,wire_length_um,3.20629e+06
