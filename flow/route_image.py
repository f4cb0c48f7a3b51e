# Routed layout picture from the GDS (klayout -zz -r flow/route_image.py -rd gds=X.gds -rd png=X.png)

import sys

import pya

source = pya.Layout()
source.read(gds)
block = source.top_cell()
die = block.dbbox()
picture_width = int(width) if "width" in globals() else 2400
scale = picture_width / die.width()
picture_height = round(die.height() * scale)

# Cells by kind
# Fill and tap cells mark the rows, the rest is the placed logic. Vias are
# cells of their own in the GDS and stay out.
kinds = {}
for cell in source.each_cell():
    if cell.name.startswith("sky130_sram_"):
        kinds[cell.cell_index()] = "macro"
    elif cell.name.startswith(("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tapvpwrvgnd_")):
        kinds[cell.cell_index()] = "row"
    elif cell.name.startswith("sky130_fd_sc_hd__"):
        kinds[cell.cell_index()] = "logic"
boxes = {"row": [], "logic": [], "macro": []}
for instance in block.each_inst():
    kind = kinds.get(instance.cell_index)
    if kind:
        boxes[kind].append(instance.dbbox())


# Wiring of the block's own nets
# Only the top cell's shapes count, so the SRAMs' own metal stays out. The
# met4 supply straps are 1.6 um wide against 0.3 um for signal wires. met1,
# with the rails and the short pin hookups, and met5, which has only straps,
# stay out.
def wiring(layer, datatype):
    region = pya.Region(block.shapes(source.layer(layer, datatype)))
    region.merged_semantics = False
    return region


met4 = wiring(71, 20)
straps = met4.with_bbox_min(round(1 / source.dbu), None, False)
wires = [
    ("met2", wiring(69, 20), (40, 90, 200)),
    ("met3", wiring(70, 20), (20, 150, 70)),
    ("met4", met4 - straps, (220, 80, 20)),
]
missing = [name for name, region, _ in wires if region.is_empty()] + [kind for kind in boxes if not boxes[kind]]
if missing:
    print(f"error: {gds} has no {', '.join(missing)} in its top cell {block.name}")
    sys.exit(1)

image = pya.QImage(picture_width, picture_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setPen(pya.Qt.NoPen)


def draw(box, minimum=0.0):
    left = (box.left - die.left) * scale
    top = (die.top - box.top) * scale
    painter.drawRect(pya.QRectF(left, top, max(box.width() * scale, minimum), max(box.height() * scale, minimum)))


# Rows, logic and SRAMs
for kind, colour in (("row", (240, 240, 240)), ("logic", (205, 205, 205)), ("macro", (190, 190, 190))):
    painter.setBrush(pya.QBrush(pya.QColor(*colour)))
    for box in boxes[kind]:
        draw(box)
painter.setBrush(pya.QBrush(pya.QColor(220, 205, 190)))
for polygon in straps.each():
    draw(polygon.bbox() * source.dbu)

# Wires at low opacity, at least half a pixel wide to stay visible
for name, region, colour in wires:
    painter.setBrush(pya.QBrush(pya.QColor(*colour, 150)))
    for polygon in region.each():
        draw(polygon.bbox() * source.dbu, 0.5)
    print(f"{name}: {region.count()} wires")

painter.setBrush(pya.Qt.NoBrush)
outline = pya.QPen()
outline.setColor(pya.QColor(70, 70, 70))
outline.setWidthF(1.5)
painter.setPen(outline)
for box in boxes["macro"]:
    draw(box)
painter.drawRect(pya.QRectF(0.5, 0.5, picture_width - 1, picture_height - 1))
painter.end()
if not image.save(png):
    print(f"error: cannot write {png}")
    sys.exit(1)
print("wrote", png)
