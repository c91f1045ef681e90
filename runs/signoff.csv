name,figure,value
grafton_csync,bench_missed_chirps,0
grafton_csync,bench_resume_from_chirp_cycles,11262
grafton_csync,bench_resume_from_restart_cycles,14523
grafton_csync,bench_update_cycles,4786
grafton_csync,cell_area_um2,573445
grafton_csync,core_area_um2,4.49994e+06
grafton_csync,die_area_um2,4.59197e+06
grafton_csync,excepted_endpoints,13778
grafton_csync,exceptions,33
grafton_csync,hold_slack_ns,0.033368
grafton_csync,max_delays_ns,13.333
grafton_csync,period_ns,13.333
grafton_csync,power_mw,110.813
grafton_csync,setup_slack_ns,0.05185
grafton_csync,synth_cells,58136
grafton_csync,timed_endpoints,36430
grafton_csync,wire_length_um,3.6555e+06
