name,figure,value
mmu_slice,bench_enqueues_per_cycle,16
mmu_slice,cell_area_um2,3570.8
mmu_slice,core_area_um2,7631.35
mmu_slice,die_area_um2,8063.85
mmu_slice,excepted_endpoints,0
mmu_slice,exceptions,3
mmu_slice,hold_slack_ns,0.006375
mmu_slice,period_ns,0.943
mmu_slice,power_mw,43.41
mmu_slice,setup_slack_ns,0.002127
mmu_slice,synth_cells,24878
mmu_slice,timed_endpoints,20895
mmu_slice,wire_length_um,193015
mmu_top,bench_enqueues_per_cycle,16
mmu_top,cell_area_um2,1561.5
mmu_top,core_area_um2,76905.4
mmu_top,die_area_um2,77026.3
mmu_top,excepted_endpoints,12
mmu_top,exceptions,8
mmu_top,hold_slack_ns,0.007933
mmu_top,max_delays_ns,0.943
mmu_top,period_ns,0.943
mmu_top,power_mw,351.366
mmu_top,setup_slack_ns,0.026103
mmu_top,synth_cells,6204
mmu_top,timed_endpoints,12183
mmu_top,wire_length_um,205483
