#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import csv
import fnmatch
import math
import os
import re
import subprocess
import sys

# Arguments
parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
parser.add_argument("--def", dest="placed", default="build/pnr/3_place.def", help="placed DEF")
parser.add_argument("--floorplan", default="build/pnr/1_floorplan.def",
                    help="floorplan DEF, for the starting utilization and the density limits")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--pins", default="flow/pin_order.csv")
parser.add_argument("--chains", help="chain listing from stitching (default: reports/scan_chains.csv beside the DEF)")
args = parser.parse_args()
if args.chains is None:
    args.chains = os.path.join(os.path.dirname(args.placed), "reports", "scan_chains.csv")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def fail_and_exit(message):
    print(f"FAIL {message}")
    print(f"{sum(results)} passed, {len(results) - sum(results) + 1} failed")
    sys.exit(1)


# Read the flow settings through Tcl
dump = ("source {%s}; foreach name [lsort [info vars]] {"
        " if {![array exists $name]} { puts \"$name\\t[string map {\\n { }} [set $name]]\" } }")
try:
    tcl = subprocess.run(["tclsh"], input=dump % args.settings, capture_output=True, text=True, timeout=60)
except (OSError, subprocess.TimeoutExpired) as error:
    fail_and_exit(f"settings: tclsh could not read {args.settings} ({error})")
if tcl.returncode != 0:
    fail_and_exit(f"settings: {tcl.stderr.strip()}")
settings = dict(line.split("\t", 1) for line in tcl.stdout.splitlines() if "\t" in line)


def number(name):
    return float(settings[name])


print(f"check_floorplan: settings from {args.settings}", flush=True)


# Read cell sizes and pin directions from the LEFs
def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "block": False, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


masters = {}
for path in [settings["cell_lef"]] + settings["sram_lefs"].split():
    if not os.path.exists(path):
        fail_and_exit(f"lef: {path} is missing")
    read_lef(path, masters)


# Read a DEF into sections of statements
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        fail_and_exit(f"def: {path} is missing")
    with open(path) as text:
        tokens = text.read().split()
    layout = {"units": 1000, "die": None, "components": {}, "pins": {}, "blockages": [],
              "special": [], "wires": [], "vias": {}, "nets": {}}
    sections = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"}
    position = 0
    section = None
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if section is None:
            if token == "UNITS":
                layout["units"] = int(tokens[position + 2])
            elif token == "DIEAREA":
                values = [int(value) for value in tokens[position:position + 10] if value.lstrip("-").isdigit()]
                layout["die"] = values[:4]
            elif token in sections:
                section = token
            continue
        if token == "END" and tokens[position] == section:
            section = None
            position += 1
            continue
        if token == ";":
            if statement and statement[0] == "-":
                parse_statement(layout, section, statement[1:])
            statement = []
        else:
            statement.append(token)
    return layout


def points_of(words, index=0):
    """Turn '( x y ) ( x * )' into coordinate pairs, keeping the last value for '*'."""
    points = []
    while index < len(words) and words[index] == "(":
        x = words[index + 1]
        y = words[index + 2]
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        index += 4 if words[index + 3] == ")" else 5
    return points, index


def parse_routing(words, store, net, special):
    """Read the ROUTED part of a net: wires become boxes, vias become points."""
    index = 0
    layer = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            index += 2
            width = 0
            if index < len(words) and words[index].isdigit():
                width = int(words[index])
                index += 1
            while index < len(words) and words[index] == "+":
                index += 3 if words[index + 1] == "SHAPE" else 2
            points, index = points_of(words, index)
            # Special wires end at their points, signal wires run half a width further
            half = width // 2
            extension = 0 if special else half
            for start, end in zip(points, points[1:]):
                along_x = start[1] == end[1]
                store.append({"net": net, "layer": layer, "box": (
                    min(start[0], end[0]) - (extension if along_x else half),
                    min(start[1], end[1]) - (half if along_x else extension),
                    max(start[0], end[0]) + (extension if along_x else half),
                    max(start[1], end[1]) + (half if along_x else extension))})
            # A patch is a rectangle around the last point
            if index + 5 < len(words) and words[index] == "RECT" and points:
                left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
                x, y = points[-1]
                store.append({"net": net, "layer": layer, "box": (x + left, y + bottom, x + right, y + top)})
                index += 7
            elif index < len(words) and words[index] not in ("NEW", "+", "(") and points:
                store.append({"net": net, "via": words[index], "layer": layer, "point": points[-1]})
                index += 1
        else:
            index += 1


def parse_statement(layout, section, words):
    if section == "COMPONENTS":
        name, master = unescape(words[0]), words[1]
        entry = {"master": master, "status": None, "point": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["point"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        layout["components"][name] = entry
    elif section == "PINS":
        name = unescape(words[0])
        entry = {"net": None, "shapes": [], "point": None, "orient": "N", "special": "SPECIAL" in words}
        index = 0
        layer = None
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "LAYER":
                layer = words[index + 1]
                rect, _ = points_of(words, index + 2)
                entry["shapes"].append((layer, rect[0], rect[1]))
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["point"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
                for number_index, shape in enumerate(entry["shapes"]):
                    if len(shape) == 3:
                        entry["shapes"][number_index] = shape + (entry["point"], entry["orient"])
            index += 1
        layout["pins"][name] = entry
    elif section == "BLOCKAGES":
        kind = words[0]
        layer = words[1] if kind == "LAYER" else None
        density = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else None
        rect, _ = points_of(words, words.index("RECT") + 1)
        layout["blockages"].append({"kind": kind, "layer": layer, "density": density,
                                    "box": rect[0] + rect[1]})
    elif section == "VIAS":
        layers = set(word for word in words if re.match(r"^(Metal|TopMetal|Via|TopVia)\d$", word))
        layout["vias"][words[0]] = layers
    elif section in ("SPECIALNETS", "NETS"):
        net = unescape(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        if section == "NETS":
            layout["nets"][net] = connections
        store = layout["special"] if section == "SPECIALNETS" else layout["wires"]
        parse_routing(words[index:], store, net, section == "SPECIALNETS")


def component_box(entry):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["point"]
    return (x, y, x + round(width * units), y + round(height * units))


def pin_boxes(entry):
    boxes = []
    for layer, low, high, point, orient in [shape for shape in entry["shapes"] if len(shape) == 5]:
        corners = [low, high]
        if orient in ("S", "FS"):
            corners = [(x, -y) for x, y in corners]
        if orient in ("S", "FN"):
            corners = [(-x, y) for x, y in corners]
        if orient in ("E", "W", "FE", "FW"):
            corners = [(y, x) for x, y in corners]
        xs = [point[0] + x for x, _ in corners]
        ys = [point[1] + y for _, y in corners]
        boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return boxes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def excluded(master):
    return any(fnmatch.fnmatch(master, pattern) for pattern in settings["count_exclude"].split())


print(f"check_floorplan: reading {args.placed}", flush=True)
placed = read_def(args.placed)
units = placed["units"]
die = placed["die"]
die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units
margin_x = number("core_margin_x")
margin_y = number("core_margin_y")
core_area = (die_width - 2 * margin_x) * (die_height - 2 * margin_y)
site_width = number("site_width")
keepout_side = math.ceil(die_width * number("keepout_fraction") / site_width - 1e-9) * site_width
keepout_box = (die[2] - round(keepout_side * units), die[1], die[2], die[1] + round(keepout_side * units))
keepout_in_core = (keepout_side - margin_x) * (keepout_side - margin_y)


def utilization(layout):
    area = 0.0
    for entry in layout["components"].values():
        master = masters.get(entry["master"])
        if master is None or excluded(entry["master"]):
            continue
        area += master["size"][0] * master["size"][1]
    return 100 * area / (core_area - keepout_in_core)


# Check outline and utilization
ratio = die_width / die_height
target_ratio = number("aspect_width") / number("aspect_height")
check("outline", abs(ratio / target_ratio - 1) < 0.005,
      f"die {die_width:.2f} x {die_height:.2f} um, {ratio:.4f} wide against {target_ratio:.4f}")

if "die_area_max" in settings:
    check("die area", die_width * die_height <= number("die_area_max"),
          f"{die_width * die_height:.0f} um2 against at most {number('die_area_max'):.0f} um2")

target = 100 * number("start_utilization")
print(f"check_floorplan: reading {args.floorplan}", flush=True)
floorplan = read_def(args.floorplan)
start = utilization(floorplan)
if settings.get("start_utilization_floor") == "1":
    check("utilization", target <= start <= target + 1.0,
          f"{start:.2f}% at the floorplan against at least {target:.0f}% (and within 1 point above)")
else:
    check("utilization", abs(start - target) <= 1.0,
          f"{start:.2f}% at the floorplan against {target:.0f}% (within 1 point)")
print(f"note: utilization of the placed design {utilization(placed):.2f}%, repair cells included")

# Check the keep-out
cells_inside = [name for name, entry in placed["components"].items()
                if entry["point"] and overlaps(component_box(entry), keepout_box)]
check("keep-out cells", not cells_inside,
      f"{len(cells_inside)} instances overlap the {keepout_side:.2f} um square" +
      (f", first {cells_inside[0]}" if cells_inside else ""))

pins_inside = [name for name, entry in placed["pins"].items()
               if any(overlaps(box, keepout_box) for _, box in pin_boxes(entry))]
check("keep-out pins", not pins_inside, f"{len(pins_inside)} pins in the keep-out")

grid_inside = [shape for shape in placed["special"]
               if ("box" in shape and overlaps(shape["box"], keepout_box))
               or ("point" in shape and keepout_box[0] < shape["point"][0] < keepout_box[2]
                   and keepout_box[1] < shape["point"][1] < keepout_box[3])]
check("keep-out grid", not grid_inside, f"{len(grid_inside)} supply shapes in the keep-out")

wires_inside = [shape for shape in placed["wires"] if "box" in shape and overlaps(shape["box"], keepout_box)]
check("keep-out wires", not wires_inside, f"{len(wires_inside)} signal wires in the keep-out")

blocked_layers = {blockage["layer"] for blockage in placed["blockages"]
                  if blockage["kind"] == "LAYER" and blockage["box"] == keepout_box}
needed_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
hard_blockage = any(blockage["kind"] == "PLACEMENT" and blockage["density"] is None
                    and blockage["box"] == keepout_box for blockage in placed["blockages"])
check("keep-out blockages", hard_blockage and needed_layers <= blocked_layers,
      f"placement blockage {'present' if hard_blockage else 'missing'}, "
      f"routing blockages on {', '.join(sorted(blocked_layers)) or 'no layer'}")

# Check the macros against the plan
macros = {name: entry for name, entry in placed["components"].items()
          if masters.get(entry["master"], {}).get("block")}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


banks = {table: sorted((name for name in macros if table in name), key=natural)
         for table in ("axon", "population", "sparse")}
counts_right = [len(banks["axon"]), len(banks["population"]), len(banks["sparse"])] == [2, 4, 2]
check("macro count", counts_right and len(macros) == 8,
      f"{len(banks['axon'])} axon, {len(banks['population'])} population, {len(banks['sparse'])} sparse banks")
if not counts_right:
    fail_and_exit("macro plan: the banks are not all there")

if settings.get("floorplan_plan", "base") == "compact":
    plan = {
        banks["population"][0]: ("west pair, facing east", "W"),
        banks["population"][1]: ("east pair, facing west", "E"),
        banks["population"][2]: ("west pair, facing west", "E"),
        banks["population"][3]: ("east pair, facing east", "W"),
        banks["axon"][0]: ("east edge, facing west", "E"),
        banks["axon"][1]: ("east edge, facing west", "E"),
        banks["sparse"][0]: ("under the west pair, facing south", "N"),
        banks["sparse"][1]: ("under the east pair, facing south", "N"),
    }
    wrong = [f"{name} is {macros[name]['orient']}" for name, (_, orient) in plan.items() if macros[name]["orient"] != orient]
    check("macro orientation", not wrong, "; ".join(wrong) or "population banks upright, 0 and 3 facing east, 1 and 2 "
          "facing west, axon banks upright facing west, sparse banks facing south")

    unfixed = [name for name, entry in macros.items() if entry["status"] != "FIXED"]
    check("macro status", not unfixed, f"{len(unfixed)} macros not fixed")

    box = {name: component_box(entry) for name, entry in macros.items()}
    tolerance = round(0.01 * units)
    row = round(number("row_height") * units)
    site = round(site_width * units)
    core_left = die[0] + round(margin_x * units)
    core_right = die[2] - round(margin_x * units)
    back_gap = round(number("macro_back_gap") * units)
    pair_gap = round(number("macro_pair_gap") * units)
    population = [box[name] for name in banks["population"]]
    axon = [box[name] for name in banks["axon"]]
    sparse = [box[name] for name in banks["sparse"]]
    zone_bottom = population[0][1]
    zone_top = population[0][3]
    west_strip = round(number("west_strip_width") * units)
    east_strip = round(number("east_strip_width") * units)
    rules = [
        ("population banks level", all(bank[1] == zone_bottom for bank in population)),
        ("middle zone on the first row above the keep-out", keepout_box[3] <= zone_bottom < keepout_box[3] + row),
        ("west pair after the west strip", abs(population[2][0] - core_left - west_strip) <= site),
        ("west pair back to back", abs(population[0][0] - population[2][2] - pair_gap) <= site),
        ("east pair back to back", abs(population[3][0] - population[1][2] - pair_gap) <= site),
        ("axon banks flush with the east edge", all(bank[2] == core_right for bank in axon)),
        ("east strip between the east pair and the axon banks", abs(axon[0][0] - population[3][2] - east_strip) <= site),
        ("axon banks stacked from the middle zone's foot", axon[0][1] == zone_bottom and axon[1][1] > axon[0][3]),
        ("sparse banks back to back with the pairs",
         all(abs(zone_bottom - bank[3] - back_gap) <= tolerance for bank in sparse)),
        ("sparse bank 0 at the west edge", sparse[0][0] == core_left),
        ("sparse bank 1 against the keep-out", sparse[1][2] == keepout_box[0]),
    ]
    broken = [rule for rule, kept in rules if not kept]
    check("macro rows", not broken, "; ".join(f"{rule} broken" for rule in broken) or
          f"middle zone {zone_bottom / units:.2f} to {zone_top / units:.2f} um, spine {population[0][2] / units:.2f} to "
          f"{population[1][0] / units:.2f} um, sparse row {sparse[0][1] / units:.2f} um")
    # The pins' west span and the channel limits of this floorplan
    spine_low, spine_high = zone_bottom, zone_top
    upper = [population[0], population[1]]

else:
    plan = {
        banks["population"][0]: ("upper row, west", "N"),
        banks["population"][1]: ("upper row, east", "N"),
        banks["population"][2]: ("lower row, west", "FS"),
        banks["population"][3]: ("lower row, east", "FS"),
        banks["axon"][0]: ("on the upper row, west end", "FS"),
        banks["axon"][1]: ("on the upper row, west end", "FS"),
        banks["sparse"][0]: ("under the lower row, west end", "N"),
        banks["sparse"][1]: ("under the lower row, west end", "N"),
    }
    wrong = [f"{name} is {macros[name]['orient']}" for name, (_, orient) in plan.items() if macros[name]["orient"] != orient]
    check("macro orientation", not wrong, "; ".join(wrong) or "population 0 and 1 face down, 2 and 3 and the axon banks "
          "face up, sparse banks face down")

    unfixed = [name for name, entry in macros.items() if entry["status"] != "FIXED"]
    check("macro status", not unfixed, f"{len(unfixed)} macros not fixed")

    box = {name: component_box(entry) for name, entry in macros.items()}
    tolerance = round(0.01 * units)
    row = round(number("row_height") * units)
    core_left = die[0] + round(margin_x * units)
    core_right = die[2] - round(margin_x * units)
    back_gap = round(number("macro_back_gap") * units)
    spine = round(number("spine_height") * units)
    upper = [box[name] for name in banks["population"][:2]]
    lower = [box[name] for name in banks["population"][2:]]
    rules = [
        ("upper row level", upper[0][1] == upper[1][1]),
        ("lower row level", lower[0][1] == lower[1][1]),
        ("west banks flush with the core", abs(upper[0][0] - core_left) <= tolerance and abs(lower[0][0] - core_left) <= tolerance),
        ("east banks flush with the core", abs(upper[1][2] - core_right) <= tolerance and abs(lower[1][2] - core_right) <= tolerance),
        ("lower row on the keep-out", keepout_box[3] <= lower[1][1] < keepout_box[3] + row),
        ("spine height", 0 <= upper[0][1] - lower[0][3] - spine < row),
        ("axon banks back to back with the upper row",
         all(abs(box[name][1] - upper[0][3] - back_gap) <= tolerance for name in banks["axon"])),
        ("sparse banks back to back with the lower row",
         all(abs(lower[0][1] - box[name][3] - back_gap) <= tolerance for name in banks["sparse"])),
        ("axon and sparse banks at the west end",
         min(box[name][0] for name in banks["axon"] + banks["sparse"]) == core_left
         and max(box[name][2] for name in banks["axon"] + banks["sparse"]) < (core_left + core_right) / 2),
    ]
    broken = [rule for rule, kept in rules if not kept]
    check("macro rows", not broken, "; ".join(f"{rule} broken" for rule in broken) or
          f"sparse, lower, upper and axon rows at {box[banks['sparse'][0]][1] / units:.2f}, "
          f"{lower[0][1] / units:.2f}, {upper[0][1] / units:.2f} and {box[banks['axon'][0]][1] / units:.2f} um")
    spine_low, spine_high = lower[0][3], upper[0][1]

# Check that nothing stands in front of a pin row
depth = round(20 * units)
covered = []
for name, entry in macros.items():
    left, bottom, right, top = box[name]
    front = {
        "N": (left, bottom - depth, right, bottom), "FN": (left, bottom - depth, right, bottom),
        "S": (left, top, right, top + depth), "FS": (left, top, right, top + depth),
        "W": (right, bottom, right + depth, top), "FW": (left - depth, bottom, left, top),
        "E": (left - depth, bottom, left, top), "FE": (right, bottom, right + depth, top),
    }[entry["orient"]]
    covered += [f"{other} before {name}" for other in macros if other != name and overlaps(box[other], front)]
check("macro pin rows", not covered, "; ".join(covered) or "20 um clear in front of every pin row")

# Check the density in the channel and the ECO reserve
# The limits are partial blockages of the floorplan, which placement drops
# before legalizing, so the placed cells are measured against them.
def cell_density(region):
    area = 0
    for entry in placed["components"].values():
        master = masters.get(entry["master"])
        if entry["point"] is None or master is None or master["block"] or excluded(entry["master"]):
            continue
        cell = component_box(entry)
        width = min(cell[2], region[2]) - max(cell[0], region[0])
        height = min(cell[3], region[3]) - max(cell[1], region[1])
        if width > 0 and height > 0:
            area += width * height
    return area / ((region[2] - region[0]) * (region[3] - region[1]))


limits = [blockage for blockage in floorplan["blockages"]
          if blockage["kind"] == "PLACEMENT" and blockage["density"] is not None]
channel = [limit for limit in limits if settings.get("channel_max_density", "") != ""
           and limit["density"] == number("channel_max_density")
           and limit["box"][0] >= upper[0][2] and limit["box"][2] <= upper[1][0]]
densities = [100 * cell_density(limit["box"]) for limit in channel]
if settings.get("floorplan_plan", "base") == "compact":
    print("note: no channel density limit is checked, because the compact derivative's spine has no macro channel")
elif settings.get("channel_max_density", "") == "":
    check("channel density", not channel,
          f"no channel limit set, {len(channel)} found; the large-table derivative's channel is "
          f"{(upper[1][0] - upper[0][2]) / units:.0f} um wide")
else:
    check("channel density", len(channel) == 2 and max(densities) <= number("channel_max_density"),
          f"{len(channel)} channel limits, cells at {', '.join(f'{value:.1f}%' for value in densities)} "
          f"against {number('channel_max_density'):.0f}%")

reserve = [limit for limit in limits if limit["density"] == number("eco_reserve_max_density")]
cells = [entry for entry in placed["components"].values()
         if entry["master"] in masters and not masters[entry["master"]]["block"] and not excluded(entry["master"])]
mean_area = sum(masters[entry["master"]]["size"][0] * masters[entry["master"]]["size"][1] for entry in cells) / max(len(cells), 1)
if settings.get("floorplan_plan", "base") == "compact":
    print("note: no ECO reserve is checked, because the compact derivative's floorplan has none: "
          "its RTL already holds the ECO and metal functions")
elif len(reserve) == 1:
    region = reserve[0]["box"]
    free = (1 - cell_density(region)) * (region[2] - region[0]) * (region[3] - region[1]) / units ** 2
    needed = 2 * number("eco_cells") * mean_area
    check("ECO reserve", free >= needed,
          f"{free:.0f} um2 free at the walkers, {needed:.0f} um2 needed for {number('eco_cells'):.0f} cells at twice their area")
else:
    check("ECO reserve", False, f"{len(reserve)} reserve regions in the floorplan")

# Check the pin sides and order
edges = {}
with open(args.pins) as order:
    for record in csv.DictReader(line for line in order if not line.startswith("#")):
        for port in record["ports"].split():
            match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
            if match:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if first <= last else -1
                edges.setdefault(record["edge"], []).extend(
                    f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step))
            else:
                edges.setdefault(record["edge"], []).append(port)

signal_pins = {name: entry for name, entry in placed["pins"].items() if not entry["special"]}
listed = [name for names in edges.values() for name in names]
check("pin list", sorted(listed) == sorted(signal_pins),
      f"{len(listed)} ports listed, {len(signal_pins)} in the layout")

misplaced = []
for edge, names in edges.items():
    positions = []
    for name in names:
        boxes = [shape for _, shape in pin_boxes(signal_pins.get(name, {"shapes": []}))]
        if not boxes:
            misplaced.append(f"{name} not placed")
            continue
        pin = boxes[0]
        center = ((pin[0] + pin[2]) // 2, (pin[1] + pin[3]) // 2)
        on_edge = {
            "north": pin[3] == die[3],
            "south": pin[1] == die[1] and pin[2] <= keepout_box[0],
            "west": pin[0] == die[0] and spine_low <= center[1] <= spine_high,
        }.get(edge, False)
        if not on_edge:
            misplaced.append(f"{name} off the {edge} edge")
        positions.append(center[1] if edge == "west" else center[0])
    if positions != sorted(positions):
        misplaced.append(f"{edge} edge out of order")
check("pin sides", not misplaced, "; ".join(misplaced[:5]) + (" ..." if len(misplaced) > 5 else "")
      if misplaced else "north core ports, south link ports west of the keep-out, west ports at the spine")

# Check layers
allowed_signal = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
pin_layers = {layer for entry in signal_pins.values() for layer, _ in pin_boxes(entry)}
wire_layers = {shape["layer"] for shape in placed["wires"]}
for shape in placed["wires"]:
    if "via" in shape:
        wire_layers |= {layer for layer in placed["vias"].get(shape["via"], set()) if layer.startswith(("Metal", "TopMetal"))}
check("signal layers", pin_layers <= allowed_signal and wire_layers <= allowed_signal,
      f"pins on {', '.join(sorted(pin_layers))}; wires on {', '.join(sorted(wire_layers)) or 'no layer yet'}")

grid_layers = {shape["layer"] for shape in placed["special"] if "box" in shape}
grid_vias = set()
for shape in placed["special"]:
    if "via" in shape:
        grid_vias |= placed["vias"].get(shape["via"], set())
supply_pins = {layer for name, entry in placed["pins"].items() if entry["special"] for layer, _ in pin_boxes(entry)}
check("grid layers", {"Metal1", "Metal5", "TopMetal1"} <= grid_layers <= {"Metal1", "Metal4", "Metal5", "TopMetal1"}
      and supply_pins == {"TopMetal1"},
      f"straps on {', '.join(sorted(grid_layers))}, supply pins on {', '.join(sorted(supply_pins)) or 'no layer'}")

used = pin_layers | wire_layers | grid_layers | grid_vias | supply_pins | {b["layer"] for b in placed["blockages"] if b["layer"]}
check("TopMetal2 unused", not {"TopMetal2", "TopVia2"} & used, "no shape, via or blockage on TopMetal2")

# Check the scan flops
flops = {name for name, entry in placed["components"].items()
         if "CLK" in masters.get(entry["master"], {}).get("pins", {})
         and "GCLK" not in masters[entry["master"]]["pins"]
         and not masters[entry["master"]]["block"]}
scan_masters = set(settings["scan_masters"].split())
plain = sorted(name for name in flops if placed["components"][name]["master"] not in scan_masters)
check("scan flops", flops and not plain,
      f"{len(flops)} flops, {len(plain)} without scan" + (f", first {plain[0]}" if plain else ""))

# Trace every chain from scan_in[k] to scan_out[k]
loads = {}
outputs = {}
for net, connections in placed["nets"].items():
    for instance, pin in connections:
        if instance == "PIN":
            loads.setdefault(net, []).append(("PIN", pin))
            continue
        master = masters.get(placed["components"].get(instance, {}).get("master"), {"pins": {}})
        if master["pins"].get(pin) == "OUTPUT":
            outputs.setdefault(instance, []).append((pin, net))
        else:
            loads.setdefault(net, []).append((instance, pin))


def passes_through(instance):
    entry = placed["components"].get(instance)
    if entry is None or instance in flops:
        return False
    pins = masters[entry["master"]]["pins"]
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    return len(inputs) == 1 and sum(direction == "OUTPUT" for direction in pins.values()) == 1


def next_targets(net):
    """Follow buffers and inverters from a net to the scan inputs and ports it reaches."""
    targets = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads.get(current, []):
            if instance == "PIN":
                targets.append(("PIN", pin))
            elif instance in flops and pin == "SCD":
                targets.append((instance, pin))
            elif passes_through(instance):
                pending += [output_net for _, output_net in outputs.get(instance, [])]
    return targets


pin_nets = {name: entry["net"] for name, entry in placed["pins"].items()}
patterns = settings["sync_first_stage"].split()
chain_count = int(number("scan_chains_core") + number("scan_chains_reg"))
stitched = set()
lengths = []
chain_names = []
faults = []
for k in range(chain_count):
    net = pin_nets.get(f"scan_in[{k}]")
    chain = []
    while net is not None:
        targets = [target for target in next_targets(net) if target[0] != "PIN" or target[1].startswith("scan_out")]
        flop_targets = [target for target in targets if target[0] != "PIN"]
        if len(flop_targets) > 1:
            faults.append(f"chain {k} forks after {chain[-1] if chain else 'scan_in'}")
            break
        if flop_targets:
            flop = flop_targets[0][0]
            if flop in stitched:
                faults.append(f"chain {k} loops at {flop}")
                break
            chain.append(flop)
            stitched.add(flop)
            net = next((output_net for pin, output_net in outputs.get(flop, []) if pin == "Q"), None)
            continue
        if ("PIN", f"scan_out[{k}]") not in targets:
            faults.append(f"chain {k} stops after {len(chain)} flops")
        net = None
    if chain:
        end = chain[-1]
        names = [end] + [output_net for pin, output_net in outputs.get(end, []) if pin == "Q"]
        if any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in patterns):
            faults.append(f"chain {k} ends on the synchronizer stage {end}")
    lengths.append(len(chain))
    chain_names.append(chain)

check("scan chains", not faults and len(lengths) == chain_count and all(lengths),
      "; ".join(faults[:4]) if faults else f"{chain_count} chains of {', '.join(map(str, lengths))} flops")
# Compare each traced chain with the listing that test patterns follow
traced = {}
listed = {}
try:
    with open(args.chains) as listing:
        rows = list(csv.DictReader(listing))
    for row in rows:
        listed.setdefault(int(row["chain"]), []).append((int(row["position"]), unescape(row["instance"])))
except (OSError, KeyError, ValueError) as error:
    rows = None
    order_faults = [error]
    order_detail = f"listing {args.chains} unreadable: {error}"
if rows is not None:
    order_faults = []
    for k in range(chain_count):
        expected = [name for _, name in sorted(listed.get(k, []))]
        found = chain_names[k] if k < len(chain_names) else []
        if expected != found:
            first = next((i for i, (a, b) in enumerate(zip(expected, found)) if a != b), min(len(expected), len(found)))
            order_faults.append(f"chain {k} differs from the listing at position {first}")
    order_detail = "; ".join(order_faults[:4]) if order_faults else f"{len(rows)} flops in the listed order"
check("chain order", bool(rows) and not order_faults, order_detail)

core_lengths = lengths[:int(number("scan_chains_core"))]
check("chain balance", core_lengths and max(core_lengths) - min(core_lengths) <= 1,
      f"clk_core chains from {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")
unchained = len(flops - stitched)
check("flops in chains", unchained == 0, f"{len(stitched)} of {len(flops)} flops on a chain")

# Summary
failed = len(results) - sum(results)
print(f"{sum(results)} passed, {failed} failed")
sys.exit(1 if failed else 0)
