name,figure,value
vmu_bank,bench_conflict_free_elements_per_kcycle,4000
vmu_bank,bench_hit_latency_cycles,11
vmu_bank,cell_area_um2,4521.52
vmu_bank,core_area_um2,12374.3
vmu_bank,die_area_um2,12615.8
vmu_bank,excepted_endpoints,0
vmu_bank,exceptions,4
vmu_bank,hold_slack_ns,0.003018
vmu_bank,period_ns,1.176
vmu_bank,power_mw,28.1311
vmu_bank,setup_slack_ns,-0.01634
vmu_bank,synth_cells,23648
vmu_bank,timed_endpoints,20732
vmu_bank,wire_length_um,215169
