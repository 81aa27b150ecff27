import pya

# BOXES
# Each line is a kind and a box in microns, as picture_boxes.tcl writes them.
colours = {"strap:M5": 0x3060ff, "strap:M6": 0xff3030, "pin": 0x00a000, "cell:other": 0xb8b8b8}
for number, entry in enumerate(groups.split(",") if groups else []):
    pattern, colour = entry.split("=")
    colours["cell:" + pattern] = int(colour, 16)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = list(colours)
layers = {kind: layout.layer(100 + index, 0) for index, kind in enumerate(kinds)}
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if kind == "die":
            outline = box
        elif kind in layers:
            top.shapes(layers[kind]).insert(box)

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, kind in enumerate(kinds):
    node = pya.LayerPropertiesNode()
    node.source = f"{100 + index}/0@1"
    node.frame_color = 0xff000000 | colours[kind]
    node.fill_color = 0xff000000 | colours[kind]
    node.dither_pattern = 0 if kind.startswith("cell") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# PICTURE
width = int(pixels)
height = int(width * outline.height() / outline.width())
view.zoom_box(outline)
view.save_image(out, width, height)
