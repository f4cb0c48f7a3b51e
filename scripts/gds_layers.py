# Layer-by-layer comparison of two GDS files (klayout -zz -r scripts/gds_layers.py -rd base=X.gds -rd revised=Y.gds -rd report=Z.txt)

import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail(f"no {name} given (-rd {name}=...)")
    return value


base_path = setting("base")
revised_path = setting("revised")
report_path = setting("report")
top_name = setting("top", "gcp")
try:
    threads = int(setting("threads", "4"))
    tile_size = float(setting("tile", "200"))
except ValueError as error:
    fail(f"bad number: {error}")
if threads < 1 or tile_size <= 0:
    fail(f"threads {threads} and tile {tile_size} must be positive")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
layer_tech = setting("layer_tech", f"{pdk_root}/sky130A/libs.tech/klayout/tech/sky130A.lyt")

# A report left from an earlier run must not stand in for this one.
if os.path.exists(report_path):
    os.remove(report_path)

# Layer names
# The technology file names its layer properties file, whose entries read
# "met1.drawing - 68/20" with the source "68/20@1".
if not os.path.isfile(layer_tech):
    fail(f"{layer_tech} not found")
technology = pya.Technology()
technology.load(layer_tech)
properties_path = technology.eff_layer_properties_file()
if not properties_path or not os.path.isfile(properties_path):
    fail(f"{layer_tech} names no layer properties file that exists ({properties_path!r})")

layer_names = {}
for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
    origin = (entry.findtext("source") or "").split("@")[0].strip()
    name = (entry.findtext("name") or "").strip()
    if "/" not in origin or not name:
        continue
    try:
        layer, datatype = (int(part) for part in origin.split("/"))
    except ValueError:
        continue
    layer_names.setdefault((layer, datatype), name.split(" - ")[0].strip())
if not layer_names:
    fail(f"{properties_path} gives no layer names")


def layer_name(key):
    return layer_names.get(key, "unnamed")


def source(key):
    return f"{key[0]}/{key[1]}"


# Layouts
def load(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    top = layout.cell(top_name)
    if not top.is_top():
        fail(f"{path}: {top_name} is not a top cell")
    if top.bbox().empty():
        fail(f"{path}: {top_name} is empty")
    return layout, top


started = time.time()
base, base_top = load(base_path)
revised, revised_top = load(revised_path)
if abs(base.dbu - revised.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} in {base_path}, {revised.dbu} in {revised_path}")
dbu = base.dbu
print(f"read both files in {time.time() - started:.1f} s")

keys = set()
for layout in (base, revised):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
keys = sorted(keys)

# A layer found in one file only is made in the other, empty, so that both
# sides of every comparison exist.
for layout in (base, revised):
    for layer, datatype in keys:
        layout.layer(pya.LayerInfo(layer, datatype))


# Flat shape and text counts
# Each cell's shapes are counted once and weighted by how often the cell
# appears in the flattened top, which avoids flattening the top.
def placements(layout, top):
    count = collections.defaultdict(int)
    count[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        weight = count.get(index, 0)
        if weight == 0:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += weight * instance.size()
    return count


def flat_counts(layout, top):
    weights = placements(layout, top)
    shapes = collections.defaultdict(int)
    texts = collections.defaultdict(int)
    for layer, datatype in keys:
        index = layout.find_layer(layer, datatype)
        for cell_index, weight in weights.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            size = cell_shapes.size()
            if size == 0:
                continue
            text_count = sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
            shapes[(layer, datatype)] += weight * (size - text_count)
            texts[(layer, datatype)] += weight * text_count
    return shapes, texts


base_shapes, base_texts = flat_counts(base, base_top)
revised_shapes, revised_texts = flat_counts(revised, revised_top)
print(f"counted shapes in {time.time() - started:.1f} s")


# Shapes by tiles
class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0
        self.tiles = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += int(value)
        self.tiles += 1


def xor_area(key):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    processor.input("a", base, base_top.cell_index(), base.find_layer(*key))
    processor.input("b", revised, revised_top.cell_index(), revised.find_layer(*key))
    area = AreaSum()
    processor.output("area", area)
    # Shapes reach into a tile unclipped, so the area is taken inside the
    # tile's box to count each part once.
    processor.queue("_output(area, (a ^ b).area(_tile.bbox))")
    processor.execute(f"XOR {source(key)}")
    return area


results = {}
errors = []
for key in keys:
    if base_shapes[key] == 0 and revised_shapes[key] == 0:
        results[key] = 0
        continue
    layer_started = time.time()
    try:
        area = xor_area(key)
    except Exception as error:
        errors.append(f"{source(key)} {layer_name(key)} cannot be compared: {error}")
        continue
    if area.tiles == 0:
        errors.append(f"{source(key)} {layer_name(key)} was compared in no tile")
        continue
    results[key] = area.total
    print(f"{source(key)} {layer_name(key)}: {area.tiles} tiles, xor {area.total * dbu * dbu:.6f} um2,"
          f" {time.time() - layer_started:.1f} s")


# Labels
def flat_texts(layout, top, key):
    iterator = pya.RecursiveShapeIterator(layout, top, layout.find_layer(*key))
    iterator.shape_flags = pya.Shapes.STexts
    for _ in iterator:
        text = iterator.shape().text.transformed(iterator.trans())
        yield (text.string, text.x, text.y)


label_results = {}
for key in keys:
    if base_texts[key] == 0 and revised_texts[key] == 0:
        continue
    layer_started = time.time()
    balance = collections.Counter(flat_texts(base, base_top, key))
    balance.subtract(flat_texts(revised, revised_top, key))
    unmatched = sum(abs(count) for count in balance.values())
    label_results[key] = unmatched
    del balance
    print(f"{source(key)} {layer_name(key)}: {unmatched} texts unmatched, {time.time() - layer_started:.1f} s")

if errors:
    for message in errors:
        print(f"error: {message}")
    fail(f"{len(errors)} layers could not be compared, no report written")


# Classes of the mask layers
# Only drawn and mask-adjusting purposes make mask data. Marker, pin, label
# and boundary layers are reported but are not masks.
metal_families = {"li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5",
                  "capm", "capm2", "rdl", "pad", "ubm", "bump"}
marker_families = {"areaid", "prBoundary", "boundary", "overlap", "text", "prune", "padCenter", "target",
                   "blanking"}
mask_purposes = {"drawing", "mask", "maskAdd", "maskDrop"}


def layer_class(key):
    name = layer_name(key)
    family, _, purpose = name.partition(".")
    if name == "unnamed" or family in marker_families or (purpose and purpose not in mask_purposes):
        return "other"
    return "metal" if family in metal_families else "front"


# Report
lines = [f"Generated by scripts/gds_layers.py in {time.time() - started:.0f} s",
         f"base     {os.path.abspath(base_path)}",
         f"revised  {os.path.abspath(revised_path)}",
         f"top cell {top_name} flattened, dbu {dbu} um, layer names from {properties_path}",
         "",
         "Shapes: XOR of the merged layers",
         f"{'layer':<8} {'name':<22} {'base shapes':>12} {'revised shapes':>15} {'xor area um2':>16}  result"]
differing = {"front": [], "metal": [], "other": []}
for key in keys:
    area = results[key]
    verdict = "differs" if area else "same"
    if area:
        differing[layer_class(key)].append(key)
    lines.append(f"{source(key):<8} {layer_name(key):<22} {base_shapes[key]:>12} "
                 f"{revised_shapes[key]:>15} {area * dbu * dbu:>16.6f}  {verdict}")

lines += ["", "Labels: texts matched by string and position",
          f"{'layer':<8} {'name':<22} {'base texts':>12} {'revised texts':>15} {'unmatched':>16}  result"]
label_differing = []
for key, unmatched in sorted(label_results.items()):
    if unmatched:
        label_differing.append(key)
    lines.append(f"{source(key):<8} {layer_name(key):<22} {base_texts[key]:>12} "
                 f"{revised_texts[key]:>15} {unmatched:>16}  {'differs' if unmatched else 'same'}")
if not label_results:
    lines.append("no texts in either file")


def listing(selection):
    if not selection:
        return "none"
    return ", ".join(f"{layer_name(key)} {source(key)}" for key in selection)


mask_count = sum(1 for key in keys if layer_class(key) != "other")
lines += ["",
          f"Mask layers that differ, front end: {listing(differing['front'])}",
          f"Mask layers that differ, contact and metal: {listing(differing['metal'])}",
          f"Other layers that differ (no mask of their own): {listing(differing['other'])}",
          f"Label layers that differ: {listing(label_differing)}",
          f"Mask layers that differ: {len(differing['front']) + len(differing['metal'])} of {mask_count}"]

os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path + ".part", "w") as report:
    report.write("\n".join(lines) + "\n")
os.replace(report_path + ".part", report_path)
print("\n".join(lines[-5:]))
print(f"wrote {report_path}")
