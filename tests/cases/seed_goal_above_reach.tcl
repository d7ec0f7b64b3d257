# a lookup goal above one a cycle, which no seed can reach; seed_rates must report every workload run as a miss
dict set goals lookups_per_kcycle 1001
