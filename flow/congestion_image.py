# Global-route usage map (klayout -zz -r flow/congestion_image.py -rd cells=X.csv -rd boxes=X.boxes -rd png=X.png)

import csv
import sys

import pya

layers = ["met1", "met2", "met3", "met4"]

# Colour steps of 5%, pale yellow to dark red
steps = 20
scale = [(0.0, 0xfff7d0), (0.3, 0xfed060), (0.55, 0xf88030), (0.8, 0xd42020), (1.0, 0x60001c)]


def colour(fraction):
    for (low, low_colour), (high, high_colour) in zip(scale, scale[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            channels = []
            for shift in (16, 8, 0):
                start = (low_colour >> shift) & 0xff
                end = (high_colour >> shift) & 0xff
                channels.append(round(start + weight * (end - start)))
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return scale[-1][1]


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
step_layers = [layout.layer(100 + step, 0) for step in range(steps)]
macro_layer = layout.layer(1, 0)
die_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)

# Usage of each routing cell, demand over free tracks of all four layers
# Cells inside the SRAMs have no free tracks and stay blank.
busy = 0
overflow = 0
cell_size = None
with open(cells) as source:
    for row in csv.DictReader(source):
        resource = sum(int(row[f"{name}_resource"]) for name in layers)
        demand = sum(int(row[f"{name}_demand"]) for name in layers)
        box = pya.DBox(float(row["x_min"]), float(row["y_min"]), float(row["x_max"]), float(row["y_max"]))
        cell_size = cell_size or box.width()
        if resource == 0:
            continue
        usage = demand / resource
        busy += usage >= 0.9
        overflow += any(int(row[f"{name}_demand"]) > int(row[f"{name}_resource"]) for name in layers)
        top.shapes(step_layers[min(steps - 1, int(usage * steps))]).insert(box)

die = None
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        box = pya.DBox(*(float(value) for value in corners))
        if kind == "die":
            die = box
            top.shapes(die_layer).insert(box)
        elif kind == "macro":
            top.shapes(macro_layer).insert(box)

if die is None or all(top.shapes(layer).is_empty() for layer in step_layers):
    print(f"error: no die in {boxes} or no routing cell with free tracks in {cells}")
    sys.exit(1)


# Colour bar below the die and title above it
# Text goes in as polygons, which scale with the picture as view text does not.
def write(text, x, y, size, align=0):
    glyphs = pya.TextGenerator.default_generator().text(text, layout.dbu, size / 0.8)
    box = glyphs.bbox()
    shift = pya.Vector(round(x / layout.dbu) - round(align * box.width()) - box.left, round(y / layout.dbu) - box.bottom)
    top.shapes(text_layer).insert(glyphs.moved(shift))


bar_height = die.height() * 0.035
bar_width = die.width() * 0.3
bar_top = die.bottom - bar_height
for step in range(steps):
    left = die.left + bar_width * step / steps
    top.shapes(step_layers[step]).insert(pya.DBox(left, bar_top - bar_height, left + bar_width / steps, bar_top))
for percent in (0, 25, 50, 75, 100):
    write(f"{percent}%", die.left + bar_width * percent / 100, bar_top - 2.4 * bar_height, bar_height, 0.5)
write(f"Global-route usage of met1 to met4 per {cell_size:.1f} um routing cell, wire demand over free tracks",
      die.left, die.top + bar_height, bar_height)
write(f"{busy} cells at 90% or more, {overflow} over 100%, SRAMs grey",
      die.left + bar_width + 2 * bar_height, bar_top - bar_height, bar_height)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("bitmap-oversampling", "2")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "congestion"
styles = [(100 + step, colour((step + 0.5) / steps), 0) for step in range(steps)]
styles += [(1, 0xc0c0c0, 1), (2, None, 1), (3, 0x202020, 0)]
for number, fill, frame_width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    if fill is None:
        node.dither_pattern = 1
        node.frame_color = 0x404040
    else:
        node.dither_pattern = 0
        node.fill_color = fill
        node.frame_color = 0x606060 if frame_width else fill
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()
picture_width = int(width) if "width" in globals() else 2400
extent = top.dbbox()
view.save_image(png, picture_width, round(picture_width * extent.height() / extent.width() * 1.02))
print(f"{busy} cells at 90% or more, {overflow} over 100%")
print("wrote", png)
