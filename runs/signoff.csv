name,figure,value
vmu_bank,bench_conflict_free_elements_per_kcycle,4000
vmu_bank,bench_hit_latency_cycles,11
vmu_bank,cell_area_um2,3768.94
vmu_bank,core_area_um2,12016.5
vmu_bank,die_area_um2,12254.5
vmu_bank,excepted_endpoints,0
vmu_bank,exceptions,4
vmu_bank,hold_slack_ns,0.002603
vmu_bank,period_ns,1.176
vmu_bank,power_mw,27.7339
vmu_bank,setup_slack_ns,0.015073
vmu_bank,synth_cells,22867
vmu_bank,timed_endpoints,19692
vmu_bank,wire_length_um,206596
