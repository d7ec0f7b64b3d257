name,figure,value
dory_mus,bench_cycles,12165
dory_mus,bench_lookups_per_kcycle,1000
dory_mus,bench_updates_per_kcycle,750
dory_mus,bench_updates_per_kcycle_wide,12
dory_mus,cell_area_um2,1.66339e+06
dory_mus,core_area_um2,5.058e+06
dory_mus,die_area_um2,5.15793e+06
dory_mus,excepted_endpoints,624
dory_mus,exceptions,17
dory_mus,hold_slack_ns,0.057321
dory_mus,max_delays_ns,48.5
dory_mus,period_ns,8.5
dory_mus,power_mw,81.6027
dory_mus,setup_slack_ns,0.03998
dory_mus,synth_cells,55640
dory_mus,timed_endpoints,81732
dory_mus,wire_length_um,8.33218e+06
