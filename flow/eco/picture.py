import pya

# Draw a window of a routed DEF: every cell as a grey box, the spares that a change took in red and the free ones
# in orange, and the wires of the change's new nets in blue. Variables from the command line (-rd): layout (the
# DEF), lefs (space separated, technology first), used (a file of the spare names taken, one a line), window
# (x0 y0 x1 y1 in um), png and width (pixels).
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.net_property_name = "net"
options.lefdef_config.instance_property_name = "name"
source = pya.Layout()
source.read(layout, options)
top = source.top_cell()
taken = set(line.split()[0] for line in open(used) if line.strip() and not line.startswith("#"))
x0, y0, x1, y1 = (float(value) for value in window.split())
box = pya.DBox(x0, y0, x1, y1)

# PICTURE LAYERS
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
styles = [("cells", "#808080", "#d0d0d0"), ("free", "#c06000", "#f0b060"), ("taken", "#c00000", "#ff4040"),
          ("wires", "#0040c0", "#0040c0")]
layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, (name, _, _) in enumerate(styles)}

# CELLS
for instance in top.each_inst():
    name = instance.cell.name
    placed = instance.dbbox()
    if not placed.overlaps(box):
        continue
    inst_name = instance.property("name")
    kind = "cells"
    label = str(inst_name or "")
    if label.startswith("spare_") and "_tie_" not in label:
        kind = "taken" if label in taken else "free"
    cell.shapes(layers[kind]).insert(placed)

# WIRES OF THE CHANGE
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if not info.name or not info.name.startswith("M") or "PIN" in info.name:
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is not None and str(net).startswith("eco_net_") and shape.dbbox().overlaps(box):
            cell.shapes(layers["wires"]).insert(shape.dbbox())

# DRAW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
for number, (name, frame, fill) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box)
pixels = int(width)
view.save_image(png, pixels, max(int(pixels * box.height() / box.width()), 1))
