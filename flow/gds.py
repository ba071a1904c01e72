#!/usr/bin/env python3
# GDS merge

import argparse
import collections
import re
import sys

import klayout.db as db


def def_vias(path, section):
    """Count the vias that the wires of one DEF section name."""
    counts = collections.Counter()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith(section + " "):
                inside = True
                continue
            if line.startswith("END " + section):
                break
            if not inside:
                continue
            tokens = line.replace(";", " ").split()
            for before, token in zip(tokens, tokens[1:]):
                if before == ")" and token not in ("(", "RECT", "MASK", "NEW", "+", "VIRTUAL", "DO"):
                    counts[token] += 1
    return counts


parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
args = parser.parse_args()

# Read the DEF with empty cells for the masters
# The LEF paths are given whole, so the vias come through wherever the DEF lies.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"gds: read {args.def_file}, top cell {top.name}")

# Fill the masters from the kit's layouts
for path in args.gds:
    layout.read(path)
    print(f"gds: merged {path}")

# Drop the kit's cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    print(f"gds: FAIL, {len(layout.top_cells())} top cells after the merge")
    sys.exit(1)

# Check that every placed master has a layout
masters = {inst.cell.name: inst.cell for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")}
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = sorted(name for name, cell in masters.items() if cell.is_empty() and not (allowed and allowed.fullmatch(name)))
if empty:
    print(f"gds: FAIL, {len(empty)} masters have no layout: {' '.join(empty[:10])}")
    sys.exit(1)

# Check that the vias came through
# A via whose definition is not found is dropped with a warning alone.
placed = collections.Counter(inst.cell.name[4:] for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
for section, kind in (("NETS", "signal"), ("SPECIALNETS", "supply")):
    expected = def_vias(args.def_file, section)
    found = sum(min(count, placed[name]) for name, count in expected.items())
    print(f"gds: {found} of {sum(expected.values())} {kind} vias of the DEF came through")
    if not expected or found < sum(expected.values()):
        print(f"gds: FAIL, {kind} vias are missing")
        sys.exit(1)

layout.write(args.out)
print(f"gds: wrote {args.out}")
