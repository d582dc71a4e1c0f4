# Hand-off GDS read back in KLayout

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--handoff", required=True)
args = parser.parse_args()
level = args.level
platform = os.environ["PLATFORM_DIR"]
misses = []


def say(text):
    print(f"handoff_gds: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"missing or empty file {path}")
    return path


gds_file = need_file(os.path.join(args.handoff, level, f"{level}.gds"))
lef_file = need_file(os.path.join(args.handoff, level, f"{level}.lef"))
layer_file = need_file(os.path.join(platform, "KLayout", "asap7.lyt"))
say(f"{level}: reading {gds_file} against {lef_file}")

# Read the kit's layer map
text = open(layer_file).read()
kit_layers = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    kit_layers[name] = (int(number), int(datatype))
if "M1" not in kit_layers or "DIEAREA" not in kit_layers:
    stop(f"no layer map in {layer_file}")
kit_names = {value: key for key, value in kit_layers.items()}

# Read the abstract's outline, pins and layers
text = open(lef_file).read()
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
if not macro or macro.group(1) != level:
    stop(f"no MACRO {level} in {lef_file}")
body = macro.group(2)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
if not size:
    stop(f"no SIZE in the MACRO of {lef_file}")
origin = re.search(r"ORIGIN ([-\d.]+) ([-\d.]+) ;", body)
origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
outline = db.DBox(-origin_x, -origin_y, -origin_x + float(size.group(1)), -origin_y + float(size.group(2)))
pins = re.findall(r"^  PIN (\S+)(.*?)^  END \1", body, re.S | re.M)
pin_layers = {layer for _, pin_body in pins for layer in re.findall(r"LAYER (\S+) ;", pin_body)}
obstruction = re.search(r"^  OBS(.*?)^  END", body, re.S | re.M)
metals = {layer for layer in re.findall(r"LAYER (\S+) ;", obstruction.group(1) if obstruction else "")
          if re.fullmatch(r"M\d", layer)}
metals |= {layer for layer in pin_layers if re.fullmatch(r"M\d", layer)}
if not pins or not metals:
    stop(f"no pins or metal layers in the MACRO of {lef_file}")
say(f"LEF outline {outline.width():.3f} x {outline.height():.3f} um, {len(pins)} pins, metals {' '.join(sorted(metals))}")

# Read the layout
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    stop(f"{gds_file} could not be read: {error}")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != level:
    stop(f"top cells {[cell.name for cell in tops]}, not {level} alone")
top = tops[0]
say(f"top cell {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")


def layer_index(name):
    number, datatype = kit_layers[name]
    return layout.find_layer(number, datatype)


# Compare the drawn extent with the outline
# Half a database unit of slack covers the rounding between the two files.
tolerance = layout.dbu / 2
box = top.dbbox()
say(f"GDS extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
print(f"FIGURE handoff_gds_width_um_{level} {box.width():.3f}")
print(f"FIGURE handoff_gds_height_um_{level} {box.height():.3f}")
die = layer_index("DIEAREA")
if die is None or top.dbbox_per_layer(die).empty():
    misses.append("no die area drawn on DIEAREA")
elif not outline.inside(top.dbbox_per_layer(die).enlarged(tolerance, tolerance)) \
        or not top.dbbox_per_layer(die).inside(outline.enlarged(tolerance, tolerance)):
    misses.append(f"die area {top.dbbox_per_layer(die)} differs from the LEF outline {outline}")
if not box.inside(outline.enlarged(tolerance, tolerance)):
    beyond = []
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if not extent.empty() and not extent.inside(outline.enlarged(tolerance, tolerance)):
            info = layout.get_info(index)
            name = kit_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
            reach = max(outline.left - extent.left, outline.bottom - extent.bottom,
                        extent.right - outline.right, extent.top - outline.top)
            beyond.append(f"{name} by {reach * 1000:.0f} nm")
    misses.append(f"shapes outside the LEF outline: {', '.join(beyond)}")

# Check that every layer of the abstract is drawn
needed = set(metals)
for name in metals:
    number = int(name[1:])
    if f"M{number + 1}" in metals:
        needed.add(f"V{number}")
needed |= {f"{layer}.PIN" for layer in pin_layers if f"{layer}.PIN" in kit_layers}
absent = sorted(name for name in needed
                if layer_index(name) is None or top.dbbox_per_layer(layer_index(name)).empty())
say(f"{len(needed) - len(absent)} of {len(needed)} layers drawn: {' '.join(sorted(needed))}")
if absent:
    misses.append(f"layers not drawn: {' '.join(absent)}")

# Check that every pin has its label
labels = set()
for name, (number, datatype) in kit_layers.items():
    index = layout.find_layer(number, datatype)
    if name.endswith(".LABEL") and index is not None:
        labels |= {shape.text.string for shape in top.shapes(index).each() if shape.is_text()}
unlabelled = [name for name, _ in pins if name not in labels]
print(f"FIGURE handoff_gds_unlabelled_pins_{level} {len(unlabelled)}")
if unlabelled:
    misses.append(f"{len(unlabelled)} pins without a label: {' '.join(unlabelled[:5])}")

# List the layers outside the kit's map that the top cell draws itself
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in kit_names and not top.shapes(index).is_empty():
        extent = db.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
        say(f"NOTE layer {info.layer}/{info.datatype} is not in the kit's map and holds "
            f"{top.shapes(index).size()} shapes of the top cell within {extent}")

# Check that no kit layer enters the area outside the die polygon
if die is not None:
    outside = db.Region(outline.to_itype(layout.dbu)) - db.Region(top.begin_shapes_rec(die))
    outside = outside.sized(-1)
    if not outside.is_empty():
        say(f"the die leaves {outside.area() * layout.dbu ** 2:.1f} um2 of the outline free")
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if index == die or (info.layer, info.datatype) not in kit_names:
                continue
            shapes = db.Region()
            for part in outside.each():
                shapes += db.Region(top.begin_shapes_rec_overlapping(index, part.bbox()))
            if not (shapes & outside).is_empty():
                misses.append(f"{kit_names[(info.layer, info.datatype)]} enters the area outside the die polygon")

        # Check that the abstract leaves that area free too
        blocked = db.Region()
        shapes = obstruction.group(1) if obstruction else ""
        for values in re.findall(r"RECT\s+([-\d.\s]+);", shapes):
            left, bottom, right, top_edge = map(float, values.split())
            blocked.insert(db.DBox(left, bottom, right, top_edge).to_itype(layout.dbu))
        for values in re.findall(r"POLYGON\s+([-\d.\s]+);", shapes):
            numbers = list(map(float, values.split()))
            points = [db.DPoint(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
            blocked.insert(db.DPolygon(points).to_itype(layout.dbu))
        say(f"LEF obstructions cover {blocked.merged().area() * layout.dbu ** 2:.1f} um2")
        if not (blocked & outside).is_empty():
            misses.append("the LEF obstructs the area outside the die polygon")

# Give the verdict
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    say(f"NOTE cells without layout, to be filled by the integrating merge: {' '.join(empty)}")
for text in misses:
    say(f"MISS {text}")
if misses:
    stop(f"GDS of {level}, {len(misses)} misses")
say(f"PASS GDS of {level}")
