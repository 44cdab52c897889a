# Layout picture of a GDS

import pya

WIDTH = 1000
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL_PREFIX = "sky130_fd_sc_hd__"
PHYSICAL_CELLS = ("fill_", "tapvpwrvgnd_", "decap_")

# Signal wires have their layer's minimum width. The grid's rails, straps
# and via stacks are wider on every layer, and would cover the picture.
SIGNAL_LAYERS = {"met1": (68, 20, 0.14), "met2": (69, 20, 0.14), "met3": (70, 20, 0.30), "met4": (71, 20, 0.30)}

# Colours, bottom to top. The cells are drawn over the wiring, which at this
# scale would hide them, so the wiring shows between the cells and the macros.
STYLES = [
    ("die", 0x181818, 0x808080),
    ("met1", 0x5f8f5f, 0x5f8f5f),
    ("met2", 0x8fb05f, 0x8fb05f),
    ("met3", 0xe0a030, 0xe0a030),
    ("met4", 0xe05030, 0xe05030),
    ("cells", 0x3f7fb0, 0x3f7fb0),
    ("macros", 0x9a9aa8, 0xe0e0e8),
]

# Read the GDS
print(f"layout_picture: reading {gds}")
source = pya.Layout()
source.read(gds)
top = source.top_cell()

# Start a picture layout with a layer for each style
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLES)}
canvas.shapes(layers["die"]).insert(top.bbox())

# Draw the macros and the logic cells as their outlines, leaving out fill,
# taps and the vias
counts = {"macros": 0, "cells": 0, "left out": 0}
for instance in top.each_inst():
    name = source.cell(instance.cell_index).name
    if name == SRAM:
        kind = "macros"
    elif name.startswith(CELL_PREFIX) and not name[len(CELL_PREFIX):].startswith(PHYSICAL_CELLS):
        kind = "cells"
    else:
        counts["left out"] += 1
        continue
    canvas.shapes(layers[kind]).insert(instance.bbox())
    counts[kind] += 1
print(f"layout_picture: {counts['macros']} macros, {counts['cells']} logic cells, "
      f"{counts['left out']} fill, tap and via instances left out")

# Copy the signal wiring of the top cell
for name, (layer, datatype, wire_width) in SIGNAL_LAYERS.items():
    limit = int(round(wire_width / source.dbu))
    index = source.find_layer(layer, datatype)
    if index is None:
        raise SystemExit(f"layout_picture: {gds} has no {name} ({layer}/{datatype})")
    kept = 0
    for shape in top.shapes(index).each():
        if shape.is_path():
            narrow = shape.path_width <= limit
        else:
            box = shape.bbox()
            narrow = min(box.width(), box.height()) <= limit
        if narrow:
            canvas.shapes(layers[name]).insert(shape)
            kept += 1
    print(f"layout_picture: {kept} {name} wires")

# Show the picture layers with their colours
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, fill, frame in STYLES:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1 if name in ("die", "macros") else 0
    view.insert_layer(view.end_layers(), properties)

# Write the picture at the die's aspect ratio, with a small margin
die = top.dbbox()
margin = die.width() * 0.005
frame = die.enlarged(margin, margin)
height = int(round(WIDTH * frame.height() / frame.width()))
view.max_hier()
view.zoom_box(frame)
view.save_image_with_options(png, WIDTH, height, 0, 2, 0, frame, False)
print(f"layout_picture: wrote {png}, {WIDTH} x {height} pixels")
