name,figure,value
grafton_csync,bench_missed_chirps,0
grafton_csync,bench_resume_from_chirp_cycles,11256
grafton_csync,bench_resume_from_restart_cycles,14523
grafton_csync,bench_update_cycles,4780
grafton_csync,cell_area_um2,514351
grafton_csync,core_area_um2,3.25987e+06
grafton_csync,die_area_um2,3.33826e+06
grafton_csync,excepted_endpoints,13036
grafton_csync,exceptions,33
grafton_csync,hold_slack_ns,-0.066291
grafton_csync,max_delays_ns,13.333
grafton_csync,period_ns,13.333
grafton_csync,power_mw,105.266
grafton_csync,setup_slack_ns,-0.812062
grafton_csync,synth_cells,50736
grafton_csync,timed_endpoints,34138
grafton_csync,wire_length_um,3.03863e+06
