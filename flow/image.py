# Placement picture by unit
# Usage: klayout -b -r flow/image.py -rd boxes=BOXES -rd image=PNG

import pya

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22",
           "#7f7f7f", "#393b79", "#637939", "#8c6d31", "#843c39"]

# Draw each unit's cells on a layer of its own, and the macros as outlines.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for line in open(boxes):
    kind, x0, y0, x1, y1 = line.split()
    if kind not in layers:
        layers[kind] = layout.layer(len(layers), 0, kind)
    top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, kind in enumerate(layers):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.name = kind
    color = 0x000000 if kind in ("die", "macro") else int(palette[number % len(palette)][1:], 16)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if kind in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 500)
