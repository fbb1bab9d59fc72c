include = "signoff/mmu_slice.limits.toml"
design = "designs/mmu_slice.json"
patience = 3

[files]
synth = "build/mmu_slice/results/asap7/mmu_slice/base/1_synth.v"
odb = "build/mmu_slice/results/asap7/mmu_slice/base/6_final.odb"
gds = "build/mmu_slice/results/asap7/mmu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmu_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mmu_slice_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mmu_slice_mbist.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"
