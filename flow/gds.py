# GDS of the finished block (klayout -zz -r flow/gds.py -rd def_path=X.def -rd lef_paths="..." -rd gds_paths="..." -rd layer_tech=X.lyt -rd top=gcp -rd output=X.gds)

import os
import re
import sys

import pya


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# DEF with the platform's layer map
# The .lyt names its LEF relative to the DEF's folder, and a DEF read without
# the technology LEF loses its vias with no more than a warning, so the LEF
# list is given here in full. The reader takes a relative LEF path from the
# DEF's folder too. Every macro is read as a bare name, to be filled from GDS
# below, and placement blockages, which have no mask layer, stay out.
lef_files = [os.path.abspath(path) for path in lef_paths.split()]
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.produce_placement_blockages = False
via_prefix = options.lefdef_config.via_cellname_prefix

layout = pya.Layout()
layout.read(def_path, options)
if not layout.has_cell(top):
    fail(f"{def_path} has no cell {top}")
top_cell = layout.cell(top)

# Cell and SRAM layouts
# The SRAMs' GDS share their leaf cells, which are read once.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_paths.split():
    layout.read(path, gds_options)

# Only the block's own tree is written.
block = pya.Layout()
block.dbu = layout.dbu
block_top = block.create_cell(top)
block_top.copy_tree(top_cell)

missing = sorted(cell.name for cell in block.each_cell() if cell.is_empty())
for name in missing:
    print(f"error: {name} has no GDS")
if missing:
    fail(f"{len(missing)} cells of the DEF have no GDS")

# Vias of the DEF against the vias streamed
# A via is the name after a point of a route, or after another via at that
# point, whether or not any LEF defines it, so the count holds even when a
# LEF is missing.
expected = 0
section = None
after_point = False
with open(def_path) as design:
    for line in design:
        words = line.split()
        if words[:1] in (["SPECIALNETS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
        if section is None:
            continue
        for index, word in enumerate(words):
            if word == ")":
                after_point = True
                continue
            if after_point and word not in ("(", "MASK", "RECT", "VIRTUAL", "NEW", "+", ";") and not word.isdigit():
                if words[index + 1:index + 2] == ["DO"]:
                    expected += int(words[index + 2]) * int(words[index + 4])
                else:
                    # A via may follow a via at the same point (a stack,
                    # as "( x y ) L1M1_PR_MR M1M2_PR").
                    expected += 1
                    continue
            if word != "MASK" and not word.isdigit():
                after_point = False

streamed = 0
via_shapes = {}
for instance in block_top.each_inst():
    cell = block.cell(instance.cell_index)
    if not cell.name.startswith(via_prefix):
        continue
    streamed += instance.size()
    for layer in block.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = block.get_info(layer)
            key = f"{info.layer}/{info.datatype}"
            via_shapes[key] = via_shapes.get(key, 0) + count * instance.size()

print(f"vias: {expected} in the DEF, {streamed} streamed")
for key in sorted(via_shapes):
    print(f"  via cell shapes on {key}: {via_shapes[key]}")
if expected == 0:
    fail(f"{def_path} has no vias")
if streamed != expected:
    fail(f"{expected - streamed} vias of the DEF are missing from the GDS")

# Summary
masters = {}
for instance in block_top.each_inst():
    name = block.cell(instance.cell_index).name
    if not name.startswith(via_prefix):
        masters[name] = masters.get(name, 0) + instance.size()
print(f"instances: {sum(masters.values())} of {len(masters)} cells")
for name in sorted(masters):
    if not name.startswith("sky130_fd_sc_hd__"):
        print(f"  {name}: {masters[name]}")
for layer in block.layer_indexes():
    info = block.get_info(layer)
    shapes = block_top.shapes(layer)
    texts = sum(1 for _ in shapes.each(pya.Shapes.STexts))
    if info.datatype in (5, 16) and shapes.size():
        print(f"top {info.layer}/{info.datatype}: {shapes.size() - texts} shapes, {texts} texts")

# Without timestamps, so that two builds of one layout give the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
block.write(output, options)
print(f"wrote {output}")
