# Routed layout picture
# Usage: klayout -b -r flow/route_image.py -rd gds=GDS -rd image=PNG

import pya

# routing layers of the ASAP7 GDS map, lowest first, each with its colour
metals = [("M2", 20, "#9ecae1"), ("M3", 30, "#a1d99b"), ("M4", 40, "#fdae6b"), ("M5", 50, "#bcbddc"),
          ("M6", 60, "#fc9272"), ("M7", 70, "#6baed6"), ("M8", 80, "#bdbdbd"), ("M9", 90, "#969696")]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)

# Show the routing layers in colour, and nothing else.
colours = {number: int(colour[1:], 16) for _, number, colour in metals}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    if node.source_datatype == 0 and node.source_layer in colours:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 0
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(layer, node)
    layer.next()
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()

# Keep the picture about 1,600 pixels wide, with the die's aspect ratio.
box = view.active_cellview().cell.dbbox()
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print("picture: %s, %d x %d" % (image, width, height))
