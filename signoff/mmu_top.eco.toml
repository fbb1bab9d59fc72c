design = "build/eco/design.json"

[files]
synth = "build/eco/mmu_top/results/asap7/mmu_top/base/1_2_yosys.v"
odb = "build/eco/final/mmu_top.odb"
gds = "build/eco/final/mmu_top.gds"
