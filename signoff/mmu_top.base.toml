design = "design.json"

[files]
synth = "build/mmu_top/results/asap7/mmu_top/base/1_2_yosys.v"
odb = "build/mmu_top/results/asap7/mmu_top/base/6_final.odb"
gds = "build/mmu_top/results/asap7/mmu_top/base/6_final.gds"
