name,figure,value
mmu_slice,bench_enqueues_per_cycle,16
mmu_slice,cell_area_um2,3609.45
mmu_slice,core_area_um2,7631.35
mmu_slice,die_area_um2,8063.85
mmu_slice,excepted_endpoints,0
mmu_slice,exceptions,3
mmu_slice,hold_slack_ns,0.006887
mmu_slice,period_ns,0.943
mmu_slice,power_mw,43.464
mmu_slice,setup_slack_ns,0.000916
mmu_slice,synth_cells,24829
mmu_slice,timed_endpoints,20943
mmu_slice,wire_length_um,194006
mmu_top-base,bench_enqueues_per_cycle,16
mmu_top-base,cell_area_um2,1710.2
mmu_top-base,core_area_um2,76905.4
mmu_top-base,die_area_um2,77026.3
mmu_top-base,excepted_endpoints,12
mmu_top-base,exceptions,8
mmu_top-base,hold_slack_ns,0.010147
mmu_top-base,max_delays_ns,0.943
mmu_top-base,period_ns,0.943
mmu_top-base,power_mw,352.077
mmu_top-base,setup_slack_ns,0.002274
mmu_top-base,synth_cells,6345
mmu_top-base,timed_endpoints,12405
mmu_top-base,wire_length_um,208022
