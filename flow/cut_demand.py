#!/usr/bin/env python3
"""Route demand across a floorplan's cut lines, counted from a netlist.

Each flop and macro of the synthesized netlist names its unit. An unnamed
logic cell is given the unit that most of its neighbours have, passed on from
the named cells until nothing changes. Every net then joins a set of units,
and a port counts as the unit of its pin group in flow/pin_order.csv.

A plan (a CSV of unit, x, y in um) puts each unit at the centre of the region
that the floorplan gives it. A net crosses a cut line when its units lie on
both sides of it. Each cut line names the free span that the nets crossing it
must pass through (the channel between two macros, say), and its tracks are
counted from that span, the layers that cross it and the global router's
adjustments: the demand against those tracks is the planned use.

A region (a box of free core area) holds the units whose centres lie in it.
The nets whose units all lie in one region never cross a cut line, but they
take that region's tracks: each pin connection of such a net (its pins less
one) is priced at the routed wire per connection of a finished layout, and the
sum is set against the Metal2 to Metal5 track length of the region's area.
"""

import argparse
import collections
import csv
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
SKIP_PINS = {"VDD", "VSS"}


def unit_of(name):
    """The unit that a named flop or macro belongs to, or None."""
    name = name.lstrip("\\")
    if name.startswith("_"):
        return None
    match = re.match(r"(g_input|g_output|g_walker)\[(\d+)\]", name)
    if match:
        kind = {"g_input": "fifo", "g_output": "queue", "g_walker": "walker"}[match.group(1)]
        return f"{kind}{match.group(2)}"
    match = re.match(r"u_(population|axon|sparse)\.g_bank\[(\d+)\]\.u_(?:bank|sram)\.u_macro", name)
    if match:
        return f"{match.group(1)}_bank{match.group(2)}"
    match = re.match(r"u_(\w+?)[.$\[]", name + ".")
    if match:
        return match.group(1)
    return None


def read_netlist(path):
    """Cells as (name, master, {pin: [nets]}) and the ports' names."""
    cells = []
    ports = []
    current = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if current is None:
                if stripped.startswith(("input ", "output ")):
                    words = [word.rstrip(",") for word in stripped.rstrip(";").split()[1:]]
                    ports.extend(word for word in words if not word.startswith("["))
                    continue
                match = CELL.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (match.group(2), match.group(1), {})
                continue
            if stripped.startswith(");"):
                cells.append(current)
                current = None
                continue
            match = PIN.match(line)
            if match and match.group(1) not in SKIP_PINS:
                nets = [net.strip() for net in NET.findall(match.group(2))]
                current[2][match.group(1)] = [net for net in nets if not re.match(r"^\d", net)]
    return cells, ports


def port_groups(path):
    """Port name to its pin group, from the pin order."""
    groups = {}
    with open(path) as source:
        rows = [line for line in source if line.strip() and not line.startswith("#")]
    for row in csv.reader(rows[1:]):
        edge, group, names = row[0], row[1], row[2]
        for name in names.split():
            base = name.split("[")[0]
            groups[base] = group
    return groups


def label_cells(cells):
    """Unit of every cell, named ones first, the rest by their neighbours."""
    labels = {}
    net_cells = collections.defaultdict(list)
    for index, (name, _, pins) in enumerate(cells):
        unit = unit_of(name)
        if unit:
            labels[index] = unit
        for nets in pins.values():
            for net in nets:
                net_cells[net].append(index)
    # Pass labels to unnamed cells until none changes, by majority of neighbours
    for _ in range(50):
        changed = 0
        for index, (name, _, pins) in enumerate(cells):
            if unit_of(name):
                continue
            votes = collections.Counter()
            for nets in pins.values():
                for net in nets:
                    if len(net_cells[net]) > 32:
                        continue
                    for other in net_cells[net]:
                        if other != index and other in labels:
                            votes[labels[other]] += 1
            if votes:
                best = votes.most_common(1)[0][0]
                if labels.get(index) != best:
                    labels[index] = best
                    changed += 1
        if changed == 0:
            break
    return labels, net_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--pins", default="flow/pin_order.csv")
    parser.add_argument("--plan", help="CSV of floorplan,unit,x,y (um): each unit's region centre")
    parser.add_argument("--cuts", help="CSV of floorplan,name,axis,at,span_from,span_to,layers,pitch_um")
    parser.add_argument("--floorplan", action="append", default=[], help="floorplans of the CSVs to count")
    parser.add_argument("--adjustment", default="Metal2=0.65,Metal3=0.5,Metal4=0.15,Metal5=0.15")
    parser.add_argument("--pairs", type=int, default=40, help="unit pairs to print")
    parser.add_argument("--out", help="CSV of the cut lines' demand")
    parser.add_argument("--regions", help="CSV of floorplan,region,x0,y0,x1,y1 (um): boxes of free core area")
    parser.add_argument("--wire-per-connection", type=float,
                        help="routed wire per pin connection (um) of a finished layout, for the regions")
    parser.add_argument("--region-out", help="CSV of the regions' demand")
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    if not cells:
        print("cut_demand: FAIL, no cell read from the netlist")
        return 2
    labels, net_cells = label_cells(cells)
    unlabelled = len(cells) - len(labels)
    groups = port_groups(args.pins)
    port_unit = {}
    for port in ports:
        base = port.split("[")[0]
        if base not in groups:
            print(f"cut_demand: FAIL, port {port} is in no pin group")
            return 2
        port_unit[base] = "pins_" + groups[base]

    # Units of every net
    net_units = {}
    for net, members in net_cells.items():
        units = {labels[index] for index in members if index in labels}
        base = net.lstrip("\\").split("[")[0]
        if base in port_unit:
            units.add(port_unit[base])
        if len(units) > 1:
            net_units[net] = units
    pairs = collections.Counter()
    for units in net_units.values():
        ordered = sorted(units)
        for i, first in enumerate(ordered):
            for second in ordered[i + 1:]:
                pairs[(first, second)] += 1

    # Count pin connections, every net's pins less one
    connections = collections.Counter()
    for net, members in net_cells.items():
        base = net.lstrip("\\").split("[")[0]
        pins = len(members) + (1 if base in port_unit else 0)
        if pins < 2:
            continue
        units = frozenset(labels[index] for index in members if index in labels)
        if base in port_unit:
            units = units | {port_unit[base]}
        connections[units] += pins - 1
    print(f"cut_demand: {sum(connections.values())} pin connections in all")

    print(f"cut_demand: {len(cells)} cells, {len(cells) - unlabelled} given a unit, {unlabelled} left without")
    print(f"cut_demand: {len(net_units)} nets join two or more units")
    print(f"{'unit':<24} {'unit':<24} {'nets':>6}")
    for (first, second), count in pairs.most_common(args.pairs):
        print(f"{first:<24} {second:<24} {count:>6}")

    if not args.plan:
        return 0
    plans = {}
    with open(args.plan) as source:
        for row in csv.DictReader(line for line in source if not line.startswith("#")):
            plans.setdefault(row["floorplan"], {})[row["unit"]] = (float(row["x"]), float(row["y"]))
    with open(args.cuts) as source:
        cut_rows = [row for row in csv.DictReader(line for line in source if not line.startswith("#"))]
    names = args.floorplan or list(plans)
    adjustment = {}
    for item in args.adjustment.split(","):
        layer, value = item.split("=")
        adjustment[layer] = float(value)
    units = {unit for group in net_units.values() for unit in group}
    rows = []
    for name in names:
        plan = plans.get(name)
        if plan is None:
            print(f"cut_demand: FAIL, no floorplan {name} in {args.plan}")
            return 2
        missing = sorted(units - set(plan))
        if missing:
            print(f"cut_demand: FAIL, floorplan {name} places no {' '.join(missing)}")
            return 2
        cuts = [cut for cut in cut_rows if cut["floorplan"] == name]
        if not cuts:
            print(f"cut_demand: FAIL, floorplan {name} has no cut line")
            return 2
        print(f"floorplan {name}")
        for cut in cuts:
            side = 1 if cut["axis"] == "y" else 0
            at = float(cut["at"])
            span = float(cut["span_to"]) - float(cut["span_from"])
            demand = 0
            by_pair = collections.Counter()
            for group in net_units.values():
                below = [unit for unit in group if plan[unit][side] < at]
                above = [unit for unit in group if plan[unit][side] >= at]
                if below and above:
                    demand += 1
                    by_pair[(min(below), min(above))] += 1
            tracks = sum(span / float(cut["pitch_um"]) * (1.0 - adjustment.get(layer, 0.0))
                         for layer in cut["layers"].split())
            use = demand / tracks if tracks else float("inf")
            rows.append({"floorplan": name, "cut": cut["name"], "demand": demand, "span_um": round(span, 1),
                         "tracks": round(tracks), "use_pct": round(100 * use, 1)})
            top = ", ".join(f"{a}/{b} {n}" for (a, b), n in by_pair.most_common(4))
            print(f"  cut {cut['name']}: {demand} nets over {span:.0f} um, {tracks:.0f} tracks after adjustment, "
                  f"{100 * use:.0f}% used ({top})")
    if args.regions:
        if not args.wire_per_connection:
            print("cut_demand: FAIL, regions need --wire-per-connection")
            return 2
        with open(args.regions) as source:
            boxes = [row for row in csv.DictReader(line for line in source if not line.startswith("#"))]
        region_rows = []
        for name in names:
            plan = plans[name]
            regions = [box for box in boxes if box["floorplan"] == name]
            if not regions:
                print(f"cut_demand: FAIL, floorplan {name} has no region")
                return 2
            print(f"floorplan {name}, nets inside each region")
            for box in regions:
                x0, y0, x1, y1 = (float(box[key]) for key in ("x0", "y0", "x1", "y1"))
                inside = {unit for unit, (x, y) in plan.items() if x0 <= x < x1 and y0 <= y < y1}
                count = sum(number for units, number in connections.items() if units and units <= inside)
                demand = count * args.wire_per_connection
                area = (x1 - x0) * (y1 - y0)
                track_length = sum(area / pitch * (1.0 - adjustment.get(layer, 0.0))
                                   for layer, pitch in (("Metal2", 0.48), ("Metal3", 0.42), ("Metal4", 0.48), ("Metal5", 0.42)))
                use = demand / track_length
                region_rows.append({"floorplan": name, "region": box["region"], "units": " ".join(sorted(inside)),
                                    "connections": count, "demand_um": round(demand), "tracks_um": round(track_length),
                                    "use_pct": round(100 * use, 1)})
                print(f"  region {box['region']}: {count} connections of {len(inside)} units, "
                      f"{demand / 1000:.0f} mm of wire in {track_length / 1000:.0f} mm of tracks, {100 * use:.0f}% used")
        if args.region_out:
            with open(args.region_out, "w", newline="") as target:
                writer = csv.DictWriter(target, fieldnames=list(region_rows[0]))
                writer.writeheader()
                writer.writerows(region_rows)

    if args.out:
        with open(args.out, "w", newline="") as target:
            writer = csv.DictWriter(target, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
