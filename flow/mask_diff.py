#!/usr/bin/env python3
"""Mask layer comparison"""

import argparse
import collections
import csv
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Compare two GDS files layer by layer, by the XOR of their flattened top cells. "
                "Exit status 0 when every layer is equal, 1 when a layer differs, 2 when the compare could not run.")
parser.add_argument("first", help="GDS before the change")
parser.add_argument("second", help="GDS after the change")
parser.add_argument("--out", required=True, help="CSV of every layer")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                    help="KLayout layer properties of the kit, for the layer names")
parser.add_argument("--tile", type=float, default=250.0, help="tile size, um")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
started = time.time()


def stop(message):
    print(f"mask_diff: FAIL, {message}")
    sys.exit(2)


def elapsed():
    return f"{time.time() - started:.1f} s"


# Read the layer names of the kit
if not os.path.isfile(args.layers):
    stop(f"{args.layers} is missing")
names = {}
for entry in ElementTree.parse(args.layers).getroot().iter("properties"):
    source = (entry.findtext("source") or "").split("@")[0]
    name = entry.findtext("name") or ""
    if "/" in source and name:
        layer, datatype = source.split("/", 1)
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
if not names:
    stop(f"no layer names in {args.layers}")
print(f"mask_diff: {len(names)} layer names from {args.layers}", flush=True)

# Read both layouts
layouts = []
for path in (args.first, args.second):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} could not be read ({error})")
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
    print(f"mask_diff: read {path}, top cell {layout.top_cell().name}, {layout.cells()} cells ({elapsed()})", flush=True)
if layouts[0].top_cell().name != layouts[1].top_cell().name:
    print(f"note: top cells differ, {layouts[0].top_cell().name} and {layouts[1].top_cell().name}")


# Find the layers that hold shapes under the top cell
def used_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        if not layout.top_cell().begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


present = [used_layers(layout) for layout in layouts]
layers = sorted(set(present[0]) | set(present[1]))
if not layers:
    stop("no shapes under either top cell")

# Queue the XOR of every layer on one set of tiles
# Each tile is clipped on output, so the pieces are merged again before they
# are counted.
processor = db.TilingProcessor()
processor.dbu = min(layout.dbu for layout in layouts)
processor.tile_size(args.tile, args.tile)
processor.threads = args.threads
results = {}
for number, key in enumerate(layers):
    for side, label in ((0, "a"), (1, "b")):
        if key in present[side]:
            processor.input(f"{label}{number}", layouts[side].top_cell().begin_shapes_rec(present[side][key]))
        else:
            processor.input(f"{label}{number}", db.Region())
    results[key] = db.Region()
    processor.output(f"x{number}", results[key])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
print(f"mask_diff: XOR of {len(layers)} layers in tiles of {args.tile:g} um, {args.threads} threads", flush=True)
processor.execute("mask_diff")
print(f"mask_diff: XOR done ({elapsed()})", flush=True)


# Compare the texts of every cell on every layer
# Texts have no area and drop out of the XOR. They are compared in the cell
# that holds them, because placed cells repeat them millions of times.
def texts_of(side, key):
    layout = layouts[side]
    index = present[side].get(key)
    texts = collections.Counter()
    if index is None:
        return texts
    scale = layout.dbu / processor.dbu
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            texts[(cell.name, text.string, round(text.x * scale), round(text.y * scale), text.trans.rot)] += 1
    return texts


text_changes = {key: texts_of(0, key) != texts_of(1, key) for key in layers}

# Write one row for every layer
rows = []
for key in layers:
    region = results[key]
    region.merge()
    area = region.area() * processor.dbu * processor.dbu
    count = region.count()
    differs = count > 0 or text_changes[key]
    rows.append((key, names.get(key, ""), differs, area, count))
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["layer", "datatype", "name", "differs", "xor_area_um2"])
    for (layer, datatype), name, differs, area, _ in rows:
        writer.writerow([layer, datatype, name, int(differs), f"{area:.4f}"])

# Print the differing layers
for (layer, datatype), name, differs, area, count in rows:
    if differs:
        where = f"{count} shapes, {area:.3f} um2" + (", texts differ" if text_changes[(layer, datatype)] else "")
        print(f"differs: {layer}/{datatype} {name or '(no name)'}: {where}")
unnamed = [f"{layer}/{datatype}" for (layer, datatype), name, _, _, _ in rows if not name]
if unnamed:
    print(f"note: no name in the layer properties for {', '.join(unnamed)}")
changed = [row for row in rows if row[2]]
print(f"mask_diff: wrote {args.out}")
print(f"mask_diff: {len(changed)} of {len(rows)} layers differ ({elapsed()})" if changed else
      f"mask_diff: all {len(rows)} layers equal ({elapsed()})")
sys.exit(1 if changed else 0)
