name,figure,value
proustite_cpe,bench_frame_cycles,6199
proustite_cpe,bench_points_per_cycle,4
proustite_cpe,bench_power_from_ns,170206
proustite_cpe,bench_power_to_ns,1.02465e+06
proustite_cpe,cell_area_um2,822292
proustite_cpe,core_area_um2,7.49009e+06
proustite_cpe,die_area_um2,7.53704e+06
proustite_cpe,excepted_endpoints,1048
proustite_cpe,exceptions,16
proustite_cpe,frame_cycles_margin,23
proustite_cpe,hold_slack_ns,0.104348
proustite_cpe,max_delays_ns,10
proustite_cpe,period_ns,10
proustite_cpe,power_mw,35.6826
proustite_cpe,setup_slack_ns,0.253142
proustite_cpe,synth_cells,100438
proustite_cpe,timed_endpoints,21657
proustite_cpe,wire_length_um,3.37997e+06
proustite_cpe_eco,bench_frame_cycles,6199
proustite_cpe_eco,bench_points_per_cycle,4
proustite_cpe_eco,bench_power_from_ns,170206
proustite_cpe_eco,bench_power_to_ns,1.02465e+06
proustite_cpe_eco,cell_area_um2,824875
proustite_cpe_eco,core_area_um2,7.49009e+06
proustite_cpe_eco,die_area_um2,7.53704e+06
proustite_cpe_eco,excepted_endpoints,1048
proustite_cpe_eco,exceptions,16
proustite_cpe_eco,frame_cycles_margin,23
proustite_cpe_eco,hold_slack_ns,0.106426
proustite_cpe_eco,max_delays_ns,10
proustite_cpe_eco,period_ns,10
proustite_cpe_eco,power_mw,36.1152
proustite_cpe_eco,setup_slack_ns,0.252934
proustite_cpe_eco,synth_cells,100438
proustite_cpe_eco,timed_endpoints,21657
proustite_cpe_eco,wire_length_um,3.46161e+06
