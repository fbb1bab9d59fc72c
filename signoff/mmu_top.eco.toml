design = "build/eco/design.json"

[files]
synth = "build/mmu_top/results/asap7/mmu_top/eco/1_2_yosys.v"
odb = "build/mmu_top/results/asap7/mmu_top/eco/6_final.odb"
gds = "build/mmu_top/results/asap7/mmu_top/eco/6_final.gds"

# A metal-only change: the spares are wired in metal and the changed nets routed again, on the signal layers of
# the top (M1 to M7) and their vias (V1 to V6). Cells, fill, pins and outline stay those of the routed base. The
# command compares the layers listed under 'layers' and fails on any change there, so the list holds the layers
# that the change may not touch: the grid's V7, M8, V8 and M9 above the signal layers.
[frozen]
start = "build/mmu_top/results/asap7/mmu_top/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the pool exhaustion interrupt is a metal-only change on the spare cells of the base"
