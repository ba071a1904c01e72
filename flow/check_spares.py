#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import csv
import fnmatch
import math
import os
import re
import subprocess
import sys
import time

SPARE_CELLS = {
    "inv": "sg13g2_inv_2",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "andor": "sg13g2_a21o_1",
    "mux": "sg13g2_mux2_1",
    "xor": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_2",
    "delay": "sg13g2_dlygate4sd3_1",
    "flop": "sg13g2_sdfrbpq_1",
}
TIE_CELLS = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z]+)_(\d+)")

# Flop pins that are not tied low
FLOP_PINS = {"RESET_B": "tiehi", "CLK": "clock", "SCE": "scan enable", "SCD": "scan in"}

parser = argparse.ArgumentParser(description="Check the spare cells of a layout: count, mix, tie-off and reach.")
parser.add_argument("--def", dest="layout", default="build/pnr/6_final.def", help="placed or routed DEF")
parser.add_argument("--lef", action="append", default=[], help="cell LEF, once for each file")
parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings, for the cells the count leaves out")
parser.add_argument("--map", help="spare map of the flow (default: reports/spare_map.csv beside the DEF)")
parser.add_argument("--used", help="spares put to use by a metal change, one name a line")
parser.add_argument("--reach", type=float, default=150.0, help="largest distance from a cell to a spare of each kind, um")
parser.add_argument("--min-share", type=float, default=1.0, help="fewest spares, percent of the placed cells")
parser.add_argument("--max-share", type=float, default=2.0, help="most spares, percent of the placed cells")
parser.add_argument("--tie-fanout", type=int, default=8, help="most loads on one tie net")
parser.add_argument("--clock-port", default="clk_core")
parser.add_argument("--scan-enable-port", default="scan_en")
parser.add_argument("--scan-in-ports", default="scan_in*")
parser.add_argument("--scan-out-ports", default="scan_out*")
args = parser.parse_args()
if args.map is None:
    args.map = os.path.join(os.path.dirname(args.layout), "reports", "spare_map.csv")

results = []
started = time.time()


def check(name, passed, detail):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def finish():
    failed = [name for name, passed in results if not passed]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    seconds = time.time() - started
    if failed:
        print(f"check_spares: FAIL {', '.join(failed)} ({seconds:.1f} s)")
        sys.exit(1)
    print(f"check_spares: PASS {len(results)} items ({seconds:.1f} s)")
    sys.exit(0)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def listing(items, limit=5):
    items = sorted(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


# Read the cells that the count leaves out
script = ("source {%s}; puts \"count_exclude\\t[set count_exclude]\"; puts \"spare_cells\\t[list {*}$spare_cells]\""
          % args.settings)
try:
    tcl = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    settings = dict(line.split("\t", 1) for line in tcl.stdout.splitlines() if "\t" in line)
    read = tcl.returncode == 0 and "count_exclude" in settings
    detail = f"{args.settings} read" if read else tcl.stderr.strip() or "count_exclude missing"
except (OSError, subprocess.TimeoutExpired) as error:
    read, detail = False, str(error)
check("settings", read, detail)
if not read:
    finish()
exclude_patterns = settings["count_exclude"].split() + ["*tap*"]

# Keep the kinds that the layout's settings lay, the derivative's fewer
listed = settings.get("spare_cells", "").split()
laid = dict(zip(listed[0::2], listed[1::2]))
SPARE_CELLS = {kind: cell for kind, cell in SPARE_CELLS.items() if kind in laid}
check("kinds", bool(SPARE_CELLS) and all(laid.get(kind) == cell for kind, cell in SPARE_CELLS.items()),
      f"{len(SPARE_CELLS)} kinds laid: {' '.join(SPARE_CELLS)}")

# Read class, size and signal pins of every master
masters = {}
if not args.lef:
    check("lef", False, "no LEF file given")
    finish()
for path in args.lef:
    if not os.path.isfile(path):
        check("lef", False, f"{path} is missing")
        finish()
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                pin = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "INOUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        masters[name]["inputs"].append(pin["name"])
                    elif pin["direction"] in ("OUTPUT", "INOUT"):
                        masters[name]["outputs"].append(pin["name"])
                pin = None
            elif words[0] == "END" and words[1:] == [name]:
                name = None
print(f"check_spares: {len(masters)} masters from {len(args.lef)} LEF files", flush=True)

# Read components, pins and net connections of the DEF
# The routing of a net is skipped line by line: only the connections before
# its first "+" are needed, and a routed DEF is mostly wiring.
if not os.path.isfile(args.layout):
    check("def", False, f"{args.layout} is missing")
    finish()
print(f"check_spares: reading {args.layout}", flush=True)
units = None
components = {}
ports = {}
nets = {}
declared = {}
ended = set()
unparsed = []
with open(args.layout) as text:
    section = None
    statement = []
    net = None
    header = False
    for line in text:
        if section is None:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words and words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                section = words[0]
                declared[section] = int(words[1])
            continue
        if line.startswith("END ") and line.split()[:2] == ["END", section]:
            ended.add(section)
            section = None
            continue
        if section == "NETS":
            if net is not None and not header:
                if line.rstrip().endswith(";"):
                    net = None
                continue
            words = line.split()
            if net is None:
                if words[:1] != ["-"] or len(words) < 2:
                    unparsed.append(line.strip()[:60])
                    continue
                net = words[1].replace("\\", "")
                nets[net] = []
                header = True
                words = words[2:]
            index = 0
            while index < len(words) and header:
                word = words[index]
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    nets[net].append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
                    index += 4
                elif word == ";":
                    net = None
                    header = False
                elif word == "+":
                    header = False
                    if words[-1] == ";":
                        net = None
                else:
                    unparsed.append(f"{net} {word}")
                    index += 1
            continue
        for word in line.split():
            if word != ";":
                statement.append(word)
                continue
            if section == "COMPONENTS":
                status = next((token for token in statement if token in ("PLACED", "FIXED", "COVER")), None)
                place = statement[statement.index(status) + 1:statement.index(status) + 6] if status else []
                if (len(statement) >= 3 and statement[0] == "-" and statement.count("-") == 1 and len(place) == 5
                        and place[0] == "(" and place[3] == ")"
                        and all(value.lstrip("-").isdigit() for value in place[1:3])):
                    components[statement[1].replace("\\", "")] = (statement[2], int(place[1]), int(place[2]), place[4])
                elif len(statement) >= 3 and statement[0] == "-" and statement.count("-") == 1 and status is None:
                    components[statement[1].replace("\\", "")] = (statement[2], None, None, None)
                else:
                    unparsed.append(" ".join(statement[:8]))
            elif section == "PINS" and statement[:1] == ["-"]:
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INOUT"
                ports[statement[1].replace("\\", "")] = direction
            statement = []
read_counts = {"COMPONENTS": len(components), "PINS": len(ports), "NETS": len(nets)}
problems = [f"{section} {read_counts[section]} read, {declared.get(section)} declared"
            for section in read_counts if read_counts[section] != declared.get(section)]
problems += [f"END {section} missing" for section in read_counts if section not in ended]
problems += [f"{plural(len(unparsed), 'statement')} unparsed, first '{unparsed[0]}'"] if unparsed else []
problems += ["UNITS missing"] if units is None else []
check("def", not problems, "; ".join(problems) or
      f"{len(components)} components, {len(ports)} pins and {len(nets)} nets read, {units} units a micron")
if problems:
    finish()

unknown = sorted({master for master, _, _, _ in components.values() if master not in masters})
check("masters", not unknown, f"{plural(len(unknown), 'master')} not in the LEF files" + (f", {listing(unknown)}" if unknown else ""))
if unknown:
    finish()

# Index the pins of every net
net_of = {}
for net, connections in nets.items():
    for connection in connections:
        net_of[connection] = net


def is_driver(instance, pin):
    if instance == "PIN":
        return ports.get(pin) in ("INPUT", "INOUT")
    return pin in masters[components[instance][0]]["outputs"]


def drivers_of(net):
    return [connection for connection in nets[net] if is_driver(*connection)]


def loads_of(net):
    return [connection for connection in nets[net] if not is_driver(*connection)]


# Sort the instances into spares, spare ties, placed logic cells and the rest
spares = {}
ties = {}
misnamed = []
logic = []
left_out = 0
for name, (master, x, y, orient) in components.items():
    master_class = masters[master]["class"]
    if name.startswith("spare_"):
        match = SPARE_NAME.fullmatch(name)
        kind = match.group(2) if match else None
        if kind in SPARE_CELLS and master == SPARE_CELLS[kind]:
            spares[name] = {"cluster": int(match.group(1)), "kind": kind}
        elif kind in TIE_CELLS and master == TIE_CELLS[kind][0]:
            ties[name] = {"cluster": int(match.group(1)), "kind": kind}
        else:
            misnamed.append(f"{name} ({master})")
    elif master_class.startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")):
        left_out += 1
    elif any(fnmatch.fnmatch(master, pattern) for pattern in exclude_patterns):
        left_out += 1
    else:
        logic.append(name)

unplaced = sorted(name for name in list(spares) + list(ties) + logic if components[name][1] is None)
check("naming", not misnamed and not unplaced,
      f"{len(spares)} spares and {len(ties)} spare ties named and placed as agreed" if not misnamed and not unplaced else
      "; ".join(([f"{len(misnamed)} spare instances off the convention, {listing(misnamed)}"] if misnamed else []) +
                ([f"{len(unplaced)} unplaced, {listing(unplaced)}"] if unplaced else [])))
if unplaced:
    finish()

# Compare the flow's spare map with the DEF
if not os.path.isfile(args.map):
    check("map", False, f"{args.map} is missing")
else:
    with open(args.map, newline="") as table:
        reader = csv.DictReader(table)
        columns = reader.fieldnames or []
        rows = list(reader)
    if columns != ["name", "cluster", "kind", "cell", "x_um", "y_um"]:
        check("map", False, f"{args.map} has columns {','.join(columns)}")
    else:
        mapped = {row["name"]: row for row in rows}
        differing = []
        for row in rows:
            name = row["name"]
            entry = spares.get(name) or ties.get(name)
            if entry is None:
                differing.append(f"{name} not in the DEF")
                continue
            master, x, y, _ = components[name]
            try:
                same = (int(row["cluster"]) == entry["cluster"] and row["kind"] == entry["kind"] and row["cell"] == master
                        and abs(float(row["x_um"]) - x / units) < 0.0005 and abs(float(row["y_um"]) - y / units) < 0.0005)
            except ValueError:
                same = False
            if not same:
                differing.append(f"{name} differs")
        differing += [f"{name} not in the map" for name in spares if name not in mapped]
        check("map", not differing, f"{len(rows)} rows of {args.map} agree with the DEF" if not differing else
              f"{plural(len(differing), 'difference')}, {listing(differing)}")

# Read the list of spares in use
used = set()
if args.used:
    if not os.path.isfile(args.used):
        check("used", False, f"{args.used} is missing")
        finish()
    with open(args.used) as listed:
        for line in listed:
            name = line.split("#", 1)[0].strip().replace("\\", "")
            if name:
                used.add(name)

# Count the spares against the placed logic cells
share = 100 * len(spares) / len(logic) if logic else 0.0
check("count", bool(logic) and args.min_share <= share <= args.max_share,
      f"{len(spares)} spares against {len(logic)} placed logic cells, {share:.2f}% "
      f"({args.min_share:g}% to {args.max_share:g}% allowed), {len(ties)} spare ties and {left_out} fill, decap, "
      f"antenna and macro cells left out")

# Check the mix of every cluster
clusters = {}
for name, entry in spares.items():
    clusters.setdefault(entry["cluster"], {kind: 0 for kind in SPARE_CELLS})[entry["kind"]] += 1
for entry in ties.values():
    clusters.setdefault(entry["cluster"], {kind: 0 for kind in SPARE_CELLS})
print()
print(f"{'kind':<8}{'cell':<22}{'spares':>7}")
for kind, cell in SPARE_CELLS.items():
    print(f"{kind:<8}{cell:<22}{sum(counts[kind] for counts in clusters.values()):>7}")
print()
short = [f"cluster {cluster} without {', '.join(kind for kind, count in counts.items() if not count)}"
         for cluster, counts in sorted(clusters.items()) if not all(counts.values())]
check("mix", bool(clusters) and not short, "no spare clusters" if not clusters else f"{len(clusters)} clusters" +
      (f", {plural(len(short), 'cluster')} short of a kind: {'; '.join(short[:5])}" if short else ", each with every kind"))


# Trace a net back through buffers, inverters and clock gates to its source
def source_of(net):
    gated = False
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = drivers_of(net)
        if len(drivers) != 1:
            return None, gated, f"{len(drivers)} drivers on {net}"
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin, gated, None
        inputs = masters[components[instance][0]]["inputs"]
        if "GCLK" in masters[components[instance][0]]["outputs"] and "CLK" in inputs:
            gated = True
            net = net_of.get((instance, "CLK"))
        elif len(inputs) == 1:
            net = net_of.get((instance, inputs[0]))
        else:
            return None, gated, f"{net} driven by {instance} ({components[instance][0]})"
    return None, gated, "a loop" if net is not None else "an input left open on the way"


# Follow a flop output to the next scan inputs or a scan-out port
# Buffers and delay cells on the way are taken as the chain's own, as hold
# repair puts them between a flop and the next scan input.
def scan_loads_only(net, depth=0):
    loads = loads_of(net)
    if not loads:
        return ["Q drives nothing"]
    problems = []
    for instance, pin in loads:
        if instance == "PIN":
            if not fnmatch.fnmatch(pin, args.scan_out_ports):
                problems.append(f"Q drives port {pin}")
            continue
        master = components[instance][0]
        if pin == "SCD" and master.startswith("sg13g2_sdf"):
            continue
        inputs, outputs = masters[master]["inputs"], masters[master]["outputs"]
        output_net = net_of.get((instance, outputs[0])) if len(inputs) == 1 and len(outputs) == 1 else None
        if output_net is None or depth >= 8 or scan_loads_only(output_net, depth + 1):
            problems.append(f"Q loads {instance}/{pin}")
    return problems


# Trace a scan input back through buffers to a scan flop or a scan-in port
def scan_source(net):
    for _ in range(8):
        drivers = drivers_of(net)
        if len(drivers) != 1:
            return False
        instance, pin = drivers[0]
        if instance == "PIN":
            return fnmatch.fnmatch(pin, args.scan_in_ports)
        master = components[instance][0]
        if pin == "Q" and master.startswith("sg13g2_sdf"):
            return True
        inputs = masters[master]["inputs"]
        net = net_of.get((instance, inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return False
    return False


def tie_of(net, kind):
    drivers = drivers_of(net)
    if len(drivers) != 1 or drivers[0][0] == "PIN":
        return False
    instance, pin = drivers[0]
    return components[instance][0] == TIE_CELLS[kind][0] and pin == TIE_CELLS[kind][1]


# Check the tie-off of one spare, returning its problems
gated_flops = []


def tie_off_problems(name):
    kind = spares[name]["kind"]
    master = masters[SPARE_CELLS[kind]]
    problems = []
    for pin in master["inputs"]:
        net = net_of.get((name, pin))
        if net is None:
            problems.append(f"{pin} floating")
            continue
        rule = FLOP_PINS.get(pin, "tielo") if kind == "flop" else "tielo"
        if rule in TIE_CELLS:
            if not tie_of(net, rule):
                problems.append(f"{pin} on {net}, not driven by a {rule} alone")
        elif rule == "clock":
            port, gated, reason = source_of(net)
            if port != args.clock_port:
                problems.append(f"CLK on {net}, not on the {args.clock_port} tree ({reason or 'from port ' + port})")
            elif gated:
                gated_flops.append(name)
        elif rule == "scan enable":
            port, _, reason = source_of(net)
            if port != args.scan_enable_port:
                problems.append(f"SCE on {net}, not on the {args.scan_enable_port} tree ({reason or 'from port ' + port})")
        elif rule == "scan in" and not scan_source(net):
            problems.append(f"SCD on {net}, not in a scan chain")
    for pin in master["outputs"]:
        net = net_of.get((name, pin))
        if net is None:
            if kind == "flop":
                problems.append(f"{pin} not in a scan chain")
            continue
        if kind == "flop":
            problems += scan_loads_only(net)
        elif len(nets[net]) > 1:
            problems.append(f"{pin} on {net} with {plural(len(nets[net]) - 1, 'other pin')}")
    return problems


# Check the tie-off of every spare not in use
untied = {}
for name in sorted(spares):
    problems = tie_off_problems(name)
    if problems:
        untied[name] = problems
failing = {name: problems for name, problems in untied.items() if name not in used}
for name, problems in list(failing.items())[:10]:
    print(f"check_spares: {name} ({spares[name]['kind']}): {'; '.join(problems)}")
floating = sum(1 for problems in failing.values() if any(problem.endswith("floating") for problem in problems))
check("tie-off", not failing,
      f"{len(spares) - len(untied)} spares tied off, {len(used & set(untied))} in use" if not failing else
      f"{plural(len(failing), 'spare')} not tied off and not listed as used ({floating} with a floating input)")
if gated_flops:
    print(f"note: {len(gated_flops)} spare flops are clocked through a clock gate, first {gated_flops[0]}")

# Check the fanout of every spare tie
crowded = []
tie_loads = 0
for name, entry in sorted(ties.items()):
    net = net_of.get((name, TIE_CELLS[entry["kind"]][1]))
    loads = len(loads_of(net)) if net else 0
    tie_loads += loads
    if loads > args.tie_fanout:
        crowded.append(f"{net} drives {loads}")
check("tie fanout", not crowded, f"{len(ties)} spare ties drive {tie_loads} pins, at most {args.tie_fanout} each" +
      (f", {len(crowded)} over: {listing(crowded)}" if crowded else ""))

# Report the spares in use
if args.used:
    not_spares = sorted(name for name in used if name not in spares)
    still_tied = sorted(name for name in used if name in spares and name not in untied)
    for name in sorted(used & set(untied)):
        print(f"used: {name} ({SPARE_CELLS[spares[name]['kind']]}), {'; '.join(untied[name])}")
    check("used", not not_spares and not still_tied,
          f"{plural(len(used), 'spare')} listed in {args.used}, {len(used & set(untied))} connected" +
          (f", {len(not_spares)} not spares of the DEF ({listing(not_spares)})" if not_spares else "") +
          (f", {len(still_tied)} still tied off ({listing(still_tied)})" if still_tied else ""))


# Find the centre of an instance in DEF units
def centre(name):
    master, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width * units / 2, y + height * units / 2


# Measure each cell's distance to the nearest spare of every kind
# Cells are binned on a grid. For each bin, only the spares that can be the
# nearest to some point of the bin are tried on its cells.
step = max(args.reach / 2, 10.0) * units
cells = [(name,) + centre(name) for name in logic]
bins = {}
for index, (_, x, y) in enumerate(cells):
    bins.setdefault((int(x // step), int(y // step)), []).append(index)

print(f"{'kind':<8}{'spares':>7}{'beyond':>8}{'worst um':>10}  cell")
worst = {}
for kind in SPARE_CELLS:
    points = [centre(name) for name, entry in spares.items() if entry["kind"] == kind]
    worst[kind] = (math.inf, "")
    if not points:
        print(f"{kind:<8}{0:>7}{len(cells):>8}{'none':>10}")
        continue
    largest = 0.0
    largest_cell = ""
    limit = (args.reach * units) ** 2
    outside = 0
    for (column, row), members in bins.items():
        left, bottom = column * step, row * step
        right, top = left + step, bottom + step
        far = []
        near = []
        for x, y in points:
            dx_far = max(abs(x - left), abs(x - right))
            dy_far = max(abs(y - bottom), abs(y - top))
            dx_near = max(left - x, 0.0, x - right)
            dy_near = max(bottom - y, 0.0, y - top)
            far.append(dx_far * dx_far + dy_far * dy_far)
            near.append(dx_near * dx_near + dy_near * dy_near)
        bound = min(far)
        candidates = [point for point, distance in zip(points, near) if distance <= bound]
        for index in members:
            _, x, y = cells[index]
            nearest = min((x - spare_x) ** 2 + (y - spare_y) ** 2 for spare_x, spare_y in candidates)
            outside += nearest > limit
            if nearest > largest:
                largest = nearest
                largest_cell = cells[index][0]
    worst[kind] = (math.sqrt(largest) / units, largest_cell)
    print(f"{kind:<8}{len(points):>7}{outside:>8}{worst[kind][0]:>10.1f}  {largest_cell}")
print()
beyond = [kind for kind, (distance, _) in worst.items() if distance > args.reach]
farthest = max(worst, key=lambda kind: worst[kind][0])
check("reach", bool(cells) and not beyond,
      f"{len(cells)} cells within {args.reach:g} um of every kind, farthest {worst[farthest][0]:.1f} um ({farthest})"
      if not beyond else
      f"{plural(len(beyond), 'kind')} beyond {args.reach:g} um: " +
      ", ".join(f"{kind} {worst[kind][0]:.1f} um at {worst[kind][1]}" if worst[kind][1] else f"{kind} none placed"
                for kind in beyond))
finish()
