name,figure,value
dory_mus,bench_cycles,12926
dory_mus,bench_loads_spread21,34
dory_mus,bench_loads_spread42,36
dory_mus,bench_lookups_per_kcycle,1000
dory_mus,bench_updates_per_kcycle,717
dory_mus,bench_updates_per_kcycle_spread21,153
dory_mus,bench_updates_per_kcycle_spread42,42
dory_mus,bench_updates_per_kcycle_wide,14
dory_mus,cell_area_um2,1.71886e+06
dory_mus,core_area_um2,5.058e+06
dory_mus,die_area_um2,5.15793e+06
dory_mus,excepted_endpoints,624
dory_mus,exceptions,17
dory_mus,hold_slack_ns,0.039157
dory_mus,max_delays_ns,48.5
dory_mus,period_ns,8.5
dory_mus,power_mw,83.2064
dory_mus,setup_slack_ns,0.560414
dory_mus,synth_cells,59992
dory_mus,timed_endpoints,84765
dory_mus,wire_length_um,8.74876e+06
dory_mus_eco,bench_cycles,12888
dory_mus_eco,bench_loads_spread21,35
dory_mus_eco,bench_loads_spread42,43
dory_mus_eco,bench_lookups_per_kcycle,1000
dory_mus_eco,bench_updates_per_kcycle,713
dory_mus_eco,bench_updates_per_kcycle_spread21,132
dory_mus_eco,bench_updates_per_kcycle_spread42,42
dory_mus_eco,bench_updates_per_kcycle_wide,14
dory_mus_eco,cell_area_um2,1.72025e+06
dory_mus_eco,core_area_um2,5.058e+06
dory_mus_eco,die_area_um2,5.15793e+06
dory_mus_eco,excepted_endpoints,624
dory_mus_eco,exceptions,17
dory_mus_eco,hold_slack_ns,0.039256
dory_mus_eco,max_delays_ns,48.5
dory_mus_eco,period_ns,8.5
dory_mus_eco,power_mw,83.6869
dory_mus_eco,setup_slack_ns,0.538088
dory_mus_eco,synth_cells,60060
dory_mus_eco,timed_endpoints,84814
dory_mus_eco,wire_length_um,8.7849e+06
