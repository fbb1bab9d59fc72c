# Run by route_changed.tcl through 'klayout -b -r', with -rd a=DEF -rd b=DEF -rd lefs="LEF ...".
#
# The routed database against the scratch session in which its changed nets were routed: every wire, special wire
# and via of the two DEFs, merged on each layer, must be the same. The scratch session held all other nets as
# special shapes, so this shows that the router saw each of their shapes where the database has it, and that the
# changed nets' wires were written back as they were routed. Prints one line for each layer and EQUAL or DIFFERENT;
# exits 1 when different or when a DEF has no shapes.
import sys
import pya

lefs = lefs.split()  # noqa: F821 (given by -rd)


def load(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_obstructions = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_net_names = False
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def layers(layout):
    # klayout names a layer after the DEF layer, with suffixes for the kinds of shapes on it; the kinds are merged.
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        name = (layout.get_info(index).name or "").split(";")[0].split(".")[0]
        if not name:
            continue
        regions.setdefault(name, pya.Region()).insert(pya.Region(top.begin_shapes_rec(index)))
    for region in regions.values():
        region.merge()
    return regions


first = layers(load(a))  # noqa: F821
second = layers(load(b))  # noqa: F821
if not first or not second:
    print("a DEF gave no shapes")
    sys.exit(1)
different = 0
for name in sorted(set(first) | set(second)):
    one = first.get(name, pya.Region())
    two = second.get(name, pya.Region())
    only_one = one - two
    only_two = two - one
    print(f"{name}: {one.count()} and {two.count()} polygons; only in the first {only_one.count()} "
          f"({only_one.area()} dbu2), only in the second {only_two.count()} ({only_two.area()} dbu2)")
    for polygon in list(only_one.each())[:3] + list(only_two.each())[:3]:
        print(f"  {polygon}")
    different += only_one.count() + only_two.count()
print("DIFFERENT" if different else "EQUAL")
sys.exit(1 if different else 0)
