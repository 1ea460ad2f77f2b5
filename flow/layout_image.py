# Placement picture
# Run as: klayout -zz -r flow/layout_image.py -rd def_file=X.def -rd lefs="A.lef B.lef" -rd image=X.png [-rd width=N]

import os
import re
import pya

# Draw 1800 pixels wide unless -rd width=N asks for another size
image_width = int(globals().get("width", 1800))

# Read the placed design, with every cell's outline from its LEF
# KLayout looks up relative LEF paths from the DEF's folder, so give it absolute ones.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
design = pya.Layout()
design.read(def_file, options)
design_top = design.top_cell()

# Draw each instance as a box of its class, in a flat picture
classes = [
    ("macro", re.compile(r"^(fakeram|fakeregfile|gxb_)"), 0xa0a0a0),
    ("flop", re.compile(r"^(SDF|DFF|ASYNC)"), 0x3060e0),
    ("clock_gate", re.compile(r"^ICG"), 0xff8000),
    ("tap", re.compile(r"^TAPCELL"), 0xd0d0d0),
    ("buffer", re.compile(r"^(BUF|HB)"), 0xe0b000),
    ("logic", re.compile(r"."), 0x30a040),
]
picture = pya.Layout()
picture.dbu = design.dbu
top = picture.create_cell(design_top.name)
colors = {}
layers = {}
for number, (name, pattern, color) in enumerate(classes):
    layers[name] = picture.layer(pya.LayerInfo(100 + number, 0, name))
    colors[(100 + number, 0)] = (color, 0, 0)
counts = {name: 0 for name, _, _ in classes}
for instance in design_top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    for name, pattern, color in classes:
        if pattern.match(instance.cell.name):
            top.shapes(layers[name]).insert(instance.bbox())
            counts[name] += 1
            break
print("image: " + ", ".join("%d %s" % (counts[name], name) for name, _, _ in classes))

# Copy the signal pins, supply straps, regions and blockages of the top cell
# Supply pins are whole straps, so only short pin shapes are drawn as pins.
pin_layer = picture.layer(pya.LayerInfo(120, 0, "pins"))
colors[(120, 0)] = (0xe00000, 0, 2)
pin_limit = int(2.0 / design.dbu)
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.name.endswith(".PIN"):
        for shape in design_top.shapes(index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) > 0 and max(box.width(), box.height()) < pin_limit:
                top.shapes(pin_layer).insert(box)
        continue
    if info.name in ("M4", "M5", "M6", "M7", "M8", "M9"):
        style = (0x9040a0, 3, 0)
    elif info.name in ("REGIONS", "PLACEMENT_BLK"):
        style = (0xff00ff, 1, 2)
    else:
        continue
    top.shapes(picture.layer(info)).insert(design_top.shapes(index))
    colors[(info.layer, info.datatype)] = style

# Show each layer in its colour and write the picture
view = pya.LayoutView()
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(picture)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    key = (properties.source_layer, properties.source_datatype)
    if key in colors:
        color, dither, width = colors[key]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        properties.width = width
        view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = top.bbox()
height = max(200, int(image_width * box.height() / box.width()))
view.save_image(image, image_width, height)
print("image: wrote " + image)
