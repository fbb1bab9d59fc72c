import os
import re
import sys

import pya

good = os.environ["RB_DIR"]
bad = os.environ["RB_BAD"]
os.makedirs(bad, exist_ok=True)


def read(name):
    with open(os.path.join(good, name)) as source:
        return source.read()


def write(name, text, was):
    if text == was:
        sys.exit(f"readback bad: the edit of {name} changed nothing")
    with open(os.path.join(bad, name), "w") as target:
        target.write(text)


# UNCHANGED FILES
for name in os.listdir(good):
    if os.path.isfile(os.path.join(good, name)) and name not in ("mmu_top.lef", "mmu_top_ss.lib", "mmu_slice.gds"):
        link = os.path.join(bad, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(good, name), link)

# FAULTS
# A pin missing from the abstract and a pin off the outline, an input without arcs, a shape outside the outline
lef = read("mmu_top.lef")
edited = re.sub(r"^  PIN admit_accept\[0\]\n.*?^  END admit_accept\[0\]\n", "", lef, count=1, flags=re.M | re.S)
edited = re.sub(r"(^  PIN irq\n.*?^\s+RECT)[^;]*;", r"\1  50.000 50.000 50.024 50.240 ;", edited, count=1, flags=re.M | re.S)
write("mmu_top.lef", edited, lef)

liberty = read("mmu_top_ss.lib")
edited = re.sub(r'(^\s*pin\("enq_valid\[5\]"\) \{\n.*?capacitance : [0-9.]+;\n)(.*?)(^    \}\n)',
                r"\1\3", liberty, count=1, flags=re.M | re.S)
write("mmu_top_ss.lib", edited, liberty)

layout = pya.Layout()
layout.read(os.path.join(good, "mmu_slice.gds"))
layout.top_cell().shapes(layout.layer(19, 0)).insert(pya.DBox(-1.0, -1.0, 0.0, 0.0))
layout.write(os.path.join(bad, "mmu_slice.gds"))
print(f"readback bad: {bad} written")
