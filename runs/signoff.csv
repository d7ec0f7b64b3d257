name,figure,value
dory_mus,bench_cycles,13140
dory_mus,bench_loads_spread21,31
dory_mus,bench_loads_spread42,32
dory_mus,bench_lookups_per_kcycle,1000
dory_mus,bench_updates_per_kcycle,699
dory_mus,bench_updates_per_kcycle_spread21,122
dory_mus,bench_updates_per_kcycle_spread42,31
dory_mus,bench_updates_per_kcycle_wide,19
dory_mus,cell_area_um2,1.71626e+06
dory_mus,core_area_um2,5.058e+06
dory_mus,die_area_um2,5.15793e+06
dory_mus,excepted_endpoints,624
dory_mus,exceptions,17
dory_mus,hold_slack_ns,0.065832
dory_mus,max_delays_ns,52.75
dory_mus,period_ns,8.5
dory_mus,power_mw,83.0653
dory_mus,setup_slack_ns,0.581285
dory_mus,synth_cells,59842
dory_mus,timed_endpoints,84856
dory_mus,wire_length_um,9.07113e+06
dory_mus_eco,bench_cycles,13088
dory_mus_eco,bench_loads_spread21,31
dory_mus_eco,bench_loads_spread42,32
dory_mus_eco,bench_lookups_per_kcycle,1000
dory_mus_eco,bench_updates_per_kcycle,707
dory_mus_eco,bench_updates_per_kcycle_spread21,122
dory_mus_eco,bench_updates_per_kcycle_spread42,31
dory_mus_eco,bench_updates_per_kcycle_wide,19
dory_mus_eco,cell_area_um2,1.71811e+06
dory_mus_eco,core_area_um2,5.058e+06
dory_mus_eco,die_area_um2,5.15793e+06
dory_mus_eco,excepted_endpoints,624
dory_mus_eco,exceptions,17
dory_mus_eco,hold_slack_ns,0.019783
dory_mus_eco,max_delays_ns,52.75
dory_mus_eco,period_ns,8.5
dory_mus_eco,power_mw,83.153
dory_mus_eco,setup_slack_ns,0.574909
dory_mus_eco,synth_cells,60119
dory_mus_eco,timed_endpoints,84905
dory_mus_eco,wire_length_um,9.119e+06
