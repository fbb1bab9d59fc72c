import pya

# Draw a placed or routed DEF to a PNG as boxes: standard cells, macros, supply straps and pins. Variables from
# the command line (-rd): layout (the DEF), lefs (space separated, technology first), png, width (pixels), macros
# (master name prefixes drawn as macros), straps (the two strap layers, the upper one first) and strap_pattern
# (KLayout's dither pattern for the straps: 0 solid, 3 sparse dots for a dense grid).
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# PICTURE LAYERS
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
upper_strap, lower_strap = straps.split()
# Later layers are drawn over earlier ones, so the straps and pins stay visible over the macros.
styles = [
    ("outline", "#000000", "#ffffff", 1),
    ("cells", "#4a78b0", "#9cbce0", 0),
    ("macros", "#a04000", "#f0a060", 0),
    (lower_strap, "#208020", "#208020", int(strap_pattern)),
    (upper_strap, "#c02020", "#c02020", int(strap_pattern)),
    ("pins", "#000000", "#000000", 0),
]
layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, (name, _, _, _) in enumerate(styles)}

cell.shapes(layers["outline"]).insert(top.bbox())
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA")):
        continue
    kind = "macros" if child.name.startswith(tuple(macros.split())) else "cells"
    cell.shapes(layers[kind]).insert(instance.bbox())
for name in (lower_strap, upper_strap):
    index = source.find_layer(pya.LayerInfo(name))
    if index is not None:
        cell.shapes(layers[name]).insert(top.shapes(index))
# The M6 straps are supply pins too, so signal pins are taken from M4 and M5 alone.
for name in ("M4.PIN", "M5.PIN"):
    index = source.find_layer(pya.LayerInfo(name))
    if index is not None:
        cell.shapes(layers["pins"]).insert(top.shapes(index))

# RENDER
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
for number, (name, frame, fill, pattern) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = picture.top_cell().dbbox()
pixels = int(width)
view.save_image(png, pixels, max(int(pixels * box.height() / box.width()), 1))
