import os
import re
import sys

import pya

SLICES = 8
failures = []
folder = os.environ.get("RB_DIR", "")
if not os.path.isdir(folder):
    print(f"readback gds: no folder '{folder}'")
    print("HANDOFF READBACK FAIL gds")
    sys.exit(1)

for level in ("mmu_slice", "mmu_top"):
    lef_path = os.path.join(folder, f"{level}.lef")
    gds_path = os.path.join(folder, f"{level}.gds")
    try:
        with open(lef_path) as lef:
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.M)
        layout = pya.Layout()
        layout.read(gds_path)
    except (OSError, RuntimeError) as error:
        failures.append(f"{level}: {error}")
        continue
    if not size:
        failures.append(f"{level}: no SIZE in {lef_path}")
        continue
    width, height = float(size.group(1)), float(size.group(2))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        failures.append(f"{level}: top cells {tops}, not [{level}]")
        continue
    box = layout.top_cell().dbbox()
    print(f"readback gds {level}: top cell {level}, extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} "
          f"{box.top:.3f} um; abstract SIZE {width:.3f} BY {height:.3f}")
    step = layout.dbu / 2
    if abs(box.left) > step or abs(box.bottom) > step or abs(box.right - width) > step or abs(box.top - height) > step:
        failures.append(f"{level}: GDS extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} is not "
                        f"the abstract's 0 0 {width:.3f} {height:.3f}")
    if level == "mmu_top":
        slice_cell = layout.cell("mmu_slice")
        placed = 0
        if slice_cell is not None:
            placed = sum(inst.cell_inst.size() for inst in layout.top_cell().each_inst()
                         if inst.cell_index == slice_cell.cell_index())
        slice_shapes = 0 if slice_cell is None else sum(
            slice_cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"readback gds mmu_top: mmu_slice placed {placed} times, {slice_shapes} shapes of its own")
        if placed != SLICES or slice_shapes == 0:
            failures.append(f"mmu_top: mmu_slice placed {placed} times with {slice_shapes} shapes of its own, "
                            f"not {SLICES} times with its layout")

for failure in failures:
    print(f"readback gds: {failure}")
print("HANDOFF READBACK " + ("FAIL" if failures else "PASS") + " gds")
sys.exit(1 if failures else 0)
