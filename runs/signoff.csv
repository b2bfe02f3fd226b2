name,figure,value
gyor_vmu,bench_conflict_free_elements_per_kcycle,4000
gyor_vmu,bench_conflict_free_store_elements_per_kcycle,2000
gyor_vmu,bench_hit_latency_cycles,11
gyor_vmu,cell_area_um2,4281.65
gyor_vmu,core_area_um2,101966
gyor_vmu,die_area_um2,102458
gyor_vmu,excepted_endpoints,1964
gyor_vmu,exceptions,16
gyor_vmu,hold_slack_ns,0.008032
gyor_vmu,max_delays_ns,11.176
gyor_vmu,period_ns,1.176
gyor_vmu,power_mw,126.888
gyor_vmu,setup_slack_ns,0.052625
gyor_vmu,synth_cells,20421
gyor_vmu,timed_endpoints,22080
gyor_vmu,wire_length_um,459160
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
