design = "build/eco/design.json"

[files]
synth = "build/mmu_top/results/asap7/mmu_top/eco/1_2_yosys.v"
odb = "build/mmu_top/results/asap7/mmu_top/eco/6_final.odb"
gds = "build/mmu_top/results/asap7/mmu_top/eco/6_final.gds"

# A metal-only change: the spares are wired in metal and the changed nets routed again, on the signal layers of
# the top and their vias. Cells, fill, pins and outline stay those of the routed base.
[frozen]
start = "build/mmu_top/results/asap7/mmu_top/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the pool exhaustion interrupt is a metal-only change on the spare cells of the base"
