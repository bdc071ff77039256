name,figure,value
vcs_chip,bench_departure_mcells_per_s,27.221
vcs_chip,bench_idle_end_ns,587350
vcs_chip,bench_idle_start_ns,565350
vcs_chip,bench_load_end_ns,521220
vcs_chip,bench_load_start_ns,440400
vcs_chip,cell_area_um2,762756
vcs_chip,core_area_um2,3.23784e+06
vcs_chip,die_area_um2,6.4516e+06
vcs_chip,excepted_endpoints,5883
vcs_chip,exceptions,29
vcs_chip,hold_slack_ns,0.102578
vcs_chip,max_delays_ns,77.348
vcs_chip,period_ns,51.44
vcs_chip,setup_slack_ns,0.277073
vcs_chip,synth_cells,30477
vcs_chip,timed_endpoints,57242
vcs_chip,wire_length_um,2.77934e+06
vcs_chip-eco1,bench_departure_mcells_per_s,27.221
vcs_chip-eco1,bench_idle_end_ns,587350
vcs_chip-eco1,bench_idle_start_ns,565350
vcs_chip-eco1,bench_load_end_ns,521220
vcs_chip-eco1,bench_load_start_ns,440400
vcs_chip-eco1,cell_area_um2,761288
vcs_chip-eco1,core_area_um2,3.23784e+06
vcs_chip-eco1,die_area_um2,6.4516e+06
vcs_chip-eco1,excepted_endpoints,5878
vcs_chip-eco1,exceptions,29
vcs_chip-eco1,hold_slack_ns,0.087099
vcs_chip-eco1,max_delays_ns,77.348
vcs_chip-eco1,period_ns,51.44
vcs_chip-eco1,setup_slack_ns,0.11439
vcs_chip-eco1,synth_cells,30384
vcs_chip-eco1,timed_endpoints,57161
vcs_chip-eco1,wire_length_um,2.73557e+06
