name,figure,value
dory_mus,bench_cycles,12888
dory_mus,bench_loads_spread21,33
dory_mus,bench_loads_spread42,38
dory_mus,bench_lookups_per_kcycle,1000
dory_mus,bench_updates_per_kcycle,675
dory_mus,bench_updates_per_kcycle_spread21,159
dory_mus,bench_updates_per_kcycle_spread42,34
dory_mus,bench_updates_per_kcycle_wide,22
dory_mus,cell_area_um2,1.82392e+06
dory_mus,core_area_um2,5.058e+06
dory_mus,die_area_um2,5.15793e+06
dory_mus,excepted_endpoints,640
dory_mus,exceptions,17
dory_mus,hold_slack_ns,0.063938
dory_mus,max_delays_ns,52.75
dory_mus,period_ns,8.5
dory_mus,power_mw,89.71
dory_mus,setup_slack_ns,0.616549
dory_mus,synth_cells,64832
dory_mus,timed_endpoints,90181
dory_mus,wire_length_um,9.14939e+06
dory_mus_eco,bench_cycles,12846
dory_mus_eco,bench_loads_spread21,33
dory_mus_eco,bench_loads_spread42,38
dory_mus_eco,bench_lookups_per_kcycle,1000
dory_mus_eco,bench_updates_per_kcycle,695
dory_mus_eco,bench_updates_per_kcycle_spread21,159
dory_mus_eco,bench_updates_per_kcycle_spread42,34
dory_mus_eco,bench_updates_per_kcycle_wide,22
dory_mus_eco,cell_area_um2,1.82531e+06
dory_mus_eco,core_area_um2,5.058e+06
dory_mus_eco,die_area_um2,5.15793e+06
dory_mus_eco,excepted_endpoints,640
dory_mus_eco,exceptions,17
dory_mus_eco,hold_slack_ns,0.064007
dory_mus_eco,max_delays_ns,52.75
dory_mus_eco,period_ns,8.5
dory_mus_eco,power_mw,90.2438
dory_mus_eco,setup_slack_ns,0.742758
dory_mus_eco,synth_cells,65074
dory_mus_eco,timed_endpoints,90230
dory_mus_eco,wire_length_um,9.20325e+06
