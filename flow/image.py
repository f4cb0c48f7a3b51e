# Layout picture from the flow's box list (klayout -zz -r flow/image.py -rd boxes=X.txt -rd png=X.png)

import pya

# Drawing order and colours, back to front
styles = [
    ("die", 0xf4f4f4, 0),
    ("partial", 0xf0d890, 0),
    ("blockage", 0xe8b860, 0),
    ("tap", 0xc8c8c8, 0),
    ("logic", 0x6a8fd0, 0),
    ("buffer", 0xe0a030, 0),
    ("register", 0x30a060, 0),
    ("clock_gate", 0xd02020, 0),
    ("macro", 0x808080, 0),
    ("pin", 0xc00000, 0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gcp")
layers = {name: layout.layer(number, 0) for number, (name, _, _) in enumerate(styles, 1)}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        if kind == "pin":
            x1, y1, x2, y2 = x1 - 4, y1 - 4, x2 + 4, y2 + 4
        top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "gcp"
for number, (name, colour, pattern) in enumerate(styles, 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()
view.save_image(png, int(width) if "width" in globals() else 2400, int(height) if "height" in globals() else 860)
print("wrote", png)
