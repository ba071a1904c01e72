#!/usr/bin/env python3
"""Pin compatibility of two abstract views of the block

The second LEF must be a drop-in replacement for the first: the same outline,
the same signal and supply pins with the same shapes, the same pin order along
each edge, and a keep-out square at the south-east die corner that its
obstructions cover at least as fully. The obstructions elsewhere follow each
layout's own routing and are not compared.
"""

import argparse
import csv
import decimal
import os
import re
import sys
from decimal import Decimal

# Side of the keep-out square, um: 20% of the die width rounded up to whole
# sites (flow/floorplan.tcl, keepout_fraction in flow/settings.tcl)
KEEPOUT_SIDE = "418.56"
# Area by which the candidate's keep-out cover may fall short, um2; far
# below any hole a routing layer can have
KEEPOUT_TOLERANCE = Decimal("0.001")
# Differences printed per group; the CSV holds all of them
PRINT_LIMIT = 12
GROUPS = ("outline", "signal pins", "pin order", "supply pins", "keep-out")

parser = argparse.ArgumentParser(
    description="Compare two abstract LEF views of the block and fail when the candidate is not a drop-in "
                "replacement for the reference. Exit status 0 on a match, 1 on a difference, 2 when the "
                "compare could not run.")
parser.add_argument("reference", help="LEF of the released revision")
parser.add_argument("candidate", help="LEF of the new layout")
parser.add_argument("--out", help="CSV of every difference (item, pin, reference, candidate), header alone when "
                                  "none; removed when the compare can't run")
parser.add_argument("--keepout-side", default=KEEPOUT_SIDE, help="side of the keep-out square, um")
args = parser.parse_args()


class LefError(Exception):
    pass


def stop(message):
    print(f"compare_pins: FAIL, {message}")
    # A report left from an earlier run would read as this run's result
    if args.out and os.path.isfile(args.out):
        os.remove(args.out)
        print(f"compare_pins: removed the earlier {args.out}")
    sys.exit(2)


def text(number):
    return format(number, "f")


# Read a LEF into tokens
# A token that begins with # starts a comment to the end of its line.
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def tokenize(path):
    tokens = []
    with open(path, encoding="utf-8", errors="replace") as source:
        for number, line in enumerate(source, 1):
            for match in TOKEN.finditer(line):
                word = match.group(0)
                if word.startswith("#"):
                    break
                tokens.append((word, number))
    return tokens


class Reader:
    """Statements of a LEF, each a list of words up to its semicolon"""

    BLOCK_WORDS = {"END", "PIN", "PORT", "OBS", "MACRO"}
    # Keywords that begin a statement and never stand among its values, so
    # that a lost semicolon stops the read instead of joining two statements
    STATEMENT_WORDS = {"DIRECTION", "USE", "SHAPE", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS", "SIZE",
                       "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "MUSTJOIN", "NETEXPR",
                       "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "DENSITY", "SOURCE", "EEQ", "LEQ"}

    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0
        self.start = path

    def where(self):
        if self.position < len(self.tokens):
            return f"{self.path} line {self.tokens[self.position][1]}"
        return f"{self.path} at its end"

    def fail(self, message):
        """Stop on the statement last read"""
        raise LefError(f"{message} ({self.start})")

    def fail_here(self, message):
        """Stop at the word about to be read"""
        raise LefError(f"{message} ({self.where()})")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise LefError(f"file ends inside a statement ({self.where()})")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def statement(self):
        """Words up to the next semicolon; a block keyword on the way is a broken statement"""
        start = self.start = self.where()
        words = [self.take()]
        if words[0] == ";":
            raise LefError(f"semicolon without a statement ({start})")
        while True:
            word = self.take()
            if word == ";":
                return words
            if word in self.BLOCK_WORDS or (words[0] != "PROPERTY" and (
                    word in self.STATEMENT_WORDS or word.startswith("ANTENNA"))):
                raise LefError(f"unparsed statement '{' '.join(words[:8])}' runs into {word} ({start})")
            words.append(word)

    def skip_block(self, name):
        """Skip a block up to END name"""
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return


def number(reader, word):
    try:
        return Decimal(word)
    except decimal.InvalidOperation:
        reader.fail(f"'{word}' is not a number")


def points(reader, words):
    values = [number(reader, word) for word in words]
    if not values or len(values) % 2:
        reader.fail(f"odd or missing coordinates in '{' '.join(words)}'")
    return list(zip(values[0::2], values[1::2]))


def read_geometry(reader, words, state, shapes, context):
    """One geometry statement of a PORT or OBS; returns True when the words were one"""
    keyword = words[0]
    rest = words[1:]
    mask = ""
    if rest[:1] == ["MASK"]:
        mask = rest[1]
        rest = rest[2:]
    if keyword in ("RECT", "POLYGON", "PATH", "VIA") and "ITERATE" in rest:
        reader.fail(f"ITERATE in {context} is not read: '{' '.join(words)}'")
    if keyword == "LAYER":
        rules = words[2:]
        if rules[:1] == ["EXCEPTPGNET"]:
            rules = rules[1:]
        if len(words) < 2 or not (not rules or (len(rules) == 2 and rules[0] in ("SPACING", "DESIGNRULEWIDTH"))):
            reader.fail(f"LAYER statement '{' '.join(words)}' not read in {context}")
        state["layer"] = words[1]
        state["layer_rules"] = " ".join(words[2:])
        state["width"] = None
        return True
    if keyword == "WIDTH":
        state["width"] = number(reader, words[1])
        return True
    if keyword in ("RECT", "POLYGON", "PATH") and state["layer"] is None:
        reader.fail(f"{keyword} before any LAYER in {context}")
    if keyword == "RECT":
        corners = points(reader, rest)
        if len(corners) != 2:
            reader.fail(f"RECT without two corners in {context}")
        (x1, y1), (x2, y2) = corners
        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        shapes.append({"layer": state["layer"], "rules": state["layer_rules"], "kind": "RECT", "mask": mask,
                       "coords": box})
        return True
    if keyword == "POLYGON":
        corners = points(reader, rest)
        if len(corners) < 3:
            reader.fail(f"POLYGON with fewer than three points in {context}")
        shapes.append({"layer": state["layer"], "rules": state["layer_rules"], "kind": "POLYGON", "mask": mask,
                       "coords": tuple(value for corner in corners for value in corner)})
        return True
    if keyword == "PATH":
        if state["width"] is None:
            reader.fail(f"PATH without a WIDTH in {context}")
        corners = points(reader, rest)
        shapes.append({"layer": state["layer"], "rules": state["layer_rules"], "kind": "PATH", "mask": mask,
                       "width": state["width"], "coords": tuple(value for corner in corners for value in corner)})
        return True
    if keyword == "VIA":
        if len(rest) != 3:
            reader.fail(f"VIA not as x y name in {context}")
        x, y = number(reader, rest[0]), number(reader, rest[1])
        shapes.append({"layer": "VIA " + rest[2], "rules": "", "kind": "VIA", "mask": mask, "coords": (x, y)})
        return True
    return False


def describe(shape):
    words = [shape["layer"]]
    if shape["rules"]:
        words.append(shape["rules"])
    words.append(shape["kind"])
    if shape["mask"]:
        words += ["MASK", shape["mask"]]
    if "width" in shape:
        words += ["WIDTH", text(shape["width"])]
    words += [text(value) for value in shape["coords"]]
    return " ".join(words)


def read_port(reader, pin_name):
    """PORT ... END; returns the class of the port and its shapes"""
    state = {"layer": None, "layer_rules": "", "width": None}
    shapes = []
    port_class = ""
    while True:
        if reader.peek() == "END":
            reader.take()
            return port_class, shapes
        words = reader.statement()
        if words[0] == "CLASS":
            port_class = " ".join(words[1:])
        elif not read_geometry(reader, words, state, shapes, f"PORT of pin {pin_name}"):
            reader.fail(f"unparsed statement '{' '.join(words)}' in PORT of pin {pin_name}")


def at_end(reader, kind, name):
    """Take the END of a pin or macro when it comes next."""
    word = reader.peek()
    if word is None:
        reader.fail_here(f"file ends inside {kind} {name}")
    if word != "END":
        return False
    reader.take()
    end_name = reader.take()
    if end_name != name:
        reader.fail_here(f"{kind} {name} ends with END {end_name}")
    return True


def read_pin(reader, name, counts):
    pin = {"name": name, "attributes": {}, "ports": []}
    while not at_end(reader, "pin", name):
        word = reader.peek()
        if word == "PORT":
            reader.take()
            port_class, shapes = read_port(reader, name)
            pin["ports"].append((port_class, shapes))
            continue
        words = reader.statement()
        keyword = words[0]
        # Antenna figures follow each layout's own routing
        if keyword.startswith("ANTENNA"):
            counts["antenna"] += 1
            continue
        if keyword in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                       "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY", "FOREIGN"):
            pin["attributes"].setdefault(keyword, []).append(" ".join(words[1:]))
            continue
        reader.fail(f"unparsed statement '{' '.join(words)}' in pin {name}")
    pin["direction"] = " ".join(pin["attributes"].pop("DIRECTION", ["(none)"]))
    pin["use"] = " ".join(pin["attributes"].pop("USE", ["SIGNAL"])).upper()
    if pin["direction"] not in ("(none)", "INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"):
        reader.fail_here(f"DIRECTION {pin['direction']} of pin {name} not read")
    if pin["use"] not in ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"):
        reader.fail_here(f"USE {pin['use']} of pin {name} not read")
    pin["supply"] = pin["use"] in ("POWER", "GROUND")
    return pin


def read_obs(reader):
    state = {"layer": None, "layer_rules": "", "width": None}
    shapes = []
    while True:
        if reader.peek() == "END":
            reader.take()
            return shapes
        words = reader.statement()
        if not read_geometry(reader, words, state, shapes, "OBS"):
            reader.fail(f"unparsed statement '{' '.join(words)}' in OBS")


def read_macro(reader, name, counts):
    macro = {"name": name, "statements": {}, "pins": {}, "obs": []}
    while True:
        if at_end(reader, "macro", name):
            return macro
        word = reader.peek()
        if word == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                reader.fail_here(f"pin {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name, counts)
            continue
        if word == "OBS":
            reader.take()
            macro["obs"] += read_obs(reader)
            continue
        if word == "DENSITY":
            # Layer densities follow each layout's own routing
            reader.take()
            while reader.peek() != "END":
                reader.statement()
            reader.take()
            counts["density"] += 1
            continue
        words = reader.statement()
        keyword = words[0]
        if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                       "FIXEDMASK", "POWER", "PROPERTY"):
            macro["statements"].setdefault(keyword, []).append(" ".join(words[1:]))
            continue
        reader.fail(f"unparsed statement '{' '.join(words)}' in macro {name}")


def read_lef(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    reader = Reader(path)
    counts = {"antenna": 0, "density": 0, "skipped": []}
    macros = []
    try:
        while reader.peek() is not None:
            word = reader.peek()
            if word == "MACRO":
                reader.take()
                name = reader.take()
                macros.append(read_macro(reader, name, counts))
            elif word == "END":
                reader.take()
                if reader.peek() == "LIBRARY":
                    reader.take()
                    break
                reader.fail_here("END outside any block")
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                reader.take()
                reader.skip_block(word)
            elif word in ("SITE", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE"):
                # Library definitions outside the macro, skipped and counted
                reader.take()
                name = reader.take()
                reader.skip_block(name)
                counts["skipped"].append(f"{word} {name}")
            else:
                words = reader.statement()
                if words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                                    "NOWIREEXTENSIONATPIN", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                                    "USEMINSPACING"):
                    reader.fail(f"unparsed statement '{' '.join(words)}' outside the macro")
    except LefError as error:
        stop(f"{path} could not be read: {error}")
    if not macros:
        stop(f"no MACRO found in {path}")
    if len(macros) > 1:
        stop(f"{len(macros)} MACROs in {path} ({', '.join(macro['name'] for macro in macros)}), one expected")
    macro = macros[0]
    for keyword in ("SIZE", "ORIGIN"):
        entries = macro["statements"].get(keyword, [])
        if len(entries) > 1:
            stop(f"{keyword} given {len(entries)} times in macro {macro['name']} of {path}")
    if "SIZE" not in macro["statements"]:
        stop(f"no SIZE in macro {macro['name']} of {path}")
    size = macro["statements"]["SIZE"][0].split()
    origin = macro["statements"].get("ORIGIN", ["0 0"])[0].split()
    try:
        if len(size) != 3 or size[1] != "BY" or len(origin) != 2:
            raise decimal.InvalidOperation
        width, height = Decimal(size[0]), Decimal(size[2])
        origin_x, origin_y = Decimal(origin[0]), Decimal(origin[1])
    except decimal.InvalidOperation:
        stop(f"SIZE '{' '.join(size)}' or ORIGIN '{' '.join(origin)}' not read in {path}")
    # The macro's geometry is offset by ORIGIN from the lower-left corner of its SIZE box
    macro["die"] = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    macro["counts"] = counts
    signal = sum(1 for pin in macro["pins"].values() if not pin["supply"])
    layers = sorted({shape["layer"] for shape in macro["obs"]})
    print(f"compare_pins: read {path}: macro {macro['name']}, {width} x {height} um, "
          f"{len(macro['pins'])} pins ({signal} signal, {len(macro['pins']) - signal} supply), "
          f"{len(macro['obs'])} OBS shapes on {len(layers)} layers; not compared: "
          f"{counts['antenna']} antenna statements, {counts['density']} DENSITY blocks"
          + (f", skipped {', '.join(counts['skipped'])}" if counts["skipped"] else ""), flush=True)
    return macro


reference = read_lef(args.reference)
candidate = read_lef(args.candidate)
try:
    keepout_side = Decimal(args.keepout_side)
except decimal.InvalidOperation:
    stop(f"keep-out side '{args.keepout_side}' is not a number")

differences = []
verdicts = {}


def differ(group, item, pin, ref_value, cand_value):
    differences.append({"group": group, "item": item, "pin": pin, "reference": ref_value, "candidate": cand_value})


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def verdict(group, detail):
    found = [entry for entry in differences if entry["group"] == group]
    verdicts[group] = not found
    for entry in found[:PRINT_LIMIT]:
        print(f"  {group}: {' '.join(filter(None, (entry['item'], entry['pin'])))}: "
              f"reference {entry['reference'] or '(none)'}, candidate {entry['candidate'] or '(none)'}")
    if len(found) > PRINT_LIMIT:
        print(f"  {group}: {len(found) - PRINT_LIMIT} more differences in the CSV")
    state = "PASS" if not found else f"FAIL, {plural(len(found), 'difference')}"
    print(f"compare_pins: {group} {state}; {detail}", flush=True)


# Outline
if reference["name"] != candidate["name"]:
    differ("outline", "MACRO", "", reference["name"], candidate["name"])
# A macro without ORIGIN has its origin at 0 0
for macro in (reference, candidate):
    macro["statements"].setdefault("ORIGIN", ["0 0"])
keywords = sorted(set(reference["statements"]) | set(candidate["statements"]))
for keyword in keywords:
    ref_value = " / ".join(reference["statements"].get(keyword, []))
    cand_value = " / ".join(candidate["statements"].get(keyword, []))
    if keyword in ("SIZE", "ORIGIN", "FOREIGN"):
        # Numbers compare by value, so 0 and 0.0 are the same
        def values(entries):
            return [[Decimal(word) if re.fullmatch(r"-?[0-9.]+", word) else word for word in entry.split()]
                    for entry in entries]
        same = values(reference["statements"].get(keyword, [])) == values(candidate["statements"].get(keyword, []))
    elif keyword == "SYMMETRY":
        same = (sorted(" ".join(reference["statements"].get(keyword, [])).split())
                == sorted(" ".join(candidate["statements"].get(keyword, [])).split()))
    else:
        same = ref_value == cand_value
    if not same:
        differ("outline", keyword, "", ref_value, cand_value)
verdict("outline", f"macro {reference['name']}, {len(keywords) + 1} statements compared "
                   f"({', '.join(['MACRO'] + keywords)})")


# Signal and supply pins
def compare_pins(group, supply):
    ref_pins = {name: pin for name, pin in reference["pins"].items() if pin["supply"] == supply}
    cand_pins = {name: pin for name, pin in candidate["pins"].items() if pin["supply"] == supply}
    shapes = 0
    common = sorted(set(ref_pins) & set(cand_pins))
    for name in sorted(set(ref_pins) - set(cand_pins)):
        other = candidate["pins"].get(name)
        differ(group, "pin missing", name, f"USE {ref_pins[name]['use']}",
               f"USE {other['use']}" if other else "")
    for name in sorted(set(cand_pins) - set(ref_pins)):
        other = reference["pins"].get(name)
        differ(group, "pin added", name, f"USE {other['use']}" if other else "", f"USE {cand_pins[name]['use']}")
    layers = set()
    for name in common:
        ref_pin, cand_pin = ref_pins[name], cand_pins[name]
        for item in ("direction", "use"):
            if ref_pin[item].upper() != cand_pin[item].upper():
                differ(group, item.upper(), name, ref_pin[item], cand_pin[item])
        for keyword in sorted(set(ref_pin["attributes"]) | set(cand_pin["attributes"])):
            ref_value = " / ".join(ref_pin["attributes"].get(keyword, []))
            cand_value = " / ".join(cand_pin["attributes"].get(keyword, []))
            if ref_value != cand_value:
                differ(group, keyword, name, ref_value, cand_value)
        # Each PORT as its class and sorted shapes; the ports sorted in turn
        ports = []
        for pin in (ref_pin, cand_pin):
            ports.append(sorted((port_class, tuple(sorted(describe(shape) for shape in port_shapes)))
                                for port_class, port_shapes in pin["ports"]))
        shapes += sum(len(port[1]) for port in ports[0])
        layers |= {shape["layer"] for _, port_shapes in ref_pin["ports"] for shape in port_shapes}
        if ports[0] != ports[1]:
            ref_shapes = [shape for port in ports[0] for shape in port[1]]
            cand_shapes = [shape for port in ports[1] for shape in port[1]]
            missing = [shape for shape in ref_shapes if shape not in cand_shapes]
            added = [shape for shape in cand_shapes if shape not in ref_shapes]
            if not missing and not added:
                differ(group, "ports", name, f"{len(ports[0])} ports", f"{len(ports[1])} ports, shapes grouped otherwise")
            for index in range(max(len(missing), len(added))):
                differ(group, "shape", name, missing[index] if index < len(missing) else "",
                       added[index] if index < len(added) else "")
    names = sorted(ref_pins) if supply else []
    verdict(group, f"{len(ref_pins)} reference pins{' (' + ', '.join(names) + ')' if names else ''}, "
                   f"{len(cand_pins)} candidate pins, {shapes} shapes on {', '.join(sorted(layers)) or 'no layer'} "
                   f"compared on the {len(common)} pins in both")


compare_pins("signal pins", False)


# Pin order along each edge
# A pin stands on each edge that one of its rectangles touches, at the lowest
# coordinate along that edge of the rectangles that touch it.
def edge_order(macro):
    left, bottom, right, top = macro["die"]
    edges = {"west": [], "north": [], "east": [], "south": []}
    no_edge = []
    for name, pin in macro["pins"].items():
        if pin["supply"]:
            continue
        places = {}
        for _, port_shapes in pin["ports"]:
            for shape in port_shapes:
                if shape["kind"] != "RECT":
                    continue
                x1, y1, x2, y2 = shape["coords"]
                for edge, touches, along in (("west", x1 <= left, y1), ("east", x2 >= right, y1),
                                             ("south", y1 <= bottom, x1), ("north", y2 >= top, x1)):
                    if touches:
                        places[edge] = min(places.get(edge, along), along)
        for edge, along in places.items():
            edges[edge].append((along, name))
        if not places:
            no_edge.append(name)
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}, sorted(no_edge)


def common_order(first, second):
    """Longest common subsequence of two pin sequences"""
    lengths = [[0] * (len(second) + 1) for _ in range(len(first) + 1)]
    for i in range(len(first) - 1, -1, -1):
        for j in range(len(second) - 1, -1, -1):
            lengths[i][j] = (lengths[i + 1][j + 1] + 1 if first[i] == second[j]
                             else max(lengths[i + 1][j], lengths[i][j + 1]))
    kept, i, j = set(), 0, 0
    while i < len(first) and j < len(second):
        if first[i] == second[j]:
            kept.add(first[i])
            i, j = i + 1, j + 1
        elif lengths[i + 1][j] >= lengths[i][j + 1]:
            i += 1
        else:
            j += 1
    return kept


ref_edges, ref_no_edge = edge_order(reference)
cand_edges, cand_no_edge = edge_order(candidate)
for edge in ref_edges:
    first, second = ref_edges[edge], cand_edges[edge]
    if first == second:
        continue
    kept = common_order(first, second)
    for name in sorted(set(first) | set(second)):
        if name in kept:
            continue
        ref_place = f"{edge} {first.index(name) + 1} of {len(first)}" if name in first else f"not on {edge}"
        cand_place = f"{edge} {second.index(name) + 1} of {len(second)}" if name in second else f"not on {edge}"
        differ("pin order", f"{edge} edge", name, ref_place, cand_place)
if ref_no_edge != cand_no_edge:
    for name in sorted(set(ref_no_edge) ^ set(cand_no_edge)):
        differ("pin order", "off every edge", name, "off every edge" if name in ref_no_edge else "on an edge",
               "off every edge" if name in cand_no_edge else "on an edge")
verdict("pin order", ", ".join(f"{edge} {len(names)}" for edge, names in ref_edges.items())
        + f" reference pins in order, {len(ref_no_edge)} off every edge")

compare_pins("supply pins", True)


# Keep-out
# The square at the south-east die corner, taken from the reference's outline
# for both views. Each layer's cover is the area of the square under the union
# of that layer's OBS rectangles.
def clipped_rects(macro, layer, square):
    sx1, sy1, sx2, sy2 = square
    rects = []
    for shape in macro["obs"]:
        if shape["layer"] != layer:
            continue
        if shape["kind"] == "RECT":
            boxes = [shape["coords"]]
        elif shape["kind"] == "PATH":
            half = shape["width"] / 2
            corners = list(zip(shape["coords"][0::2], shape["coords"][1::2]))
            if len(corners) == 1:
                corners = corners * 2
            boxes = []
            for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
                if x1 != x2 and y1 != y2:
                    stop(f"OBS PATH on {layer} has a diagonal segment, its keep-out cover can't be measured")
                boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        else:
            # A polygon is measured by its bounding box only to know whether it reaches the square
            xs, ys = shape["coords"][0::2], shape["coords"][1::2]
            if min(xs) < sx2 and max(xs) > sx1 and min(ys) < sy2 and max(ys) > sy1:
                stop(f"OBS {shape['kind']} on {layer} reaches the keep-out, its cover can't be measured")
            continue
        for x1, y1, x2, y2 in boxes:
            x1, y1, x2, y2 = max(x1, sx1), max(y1, sy1), min(x2, sx2), min(y2, sy2)
            if x1 < x2 and y1 < y2:
                rects.append((x1, y1, x2, y2))
    return rects


def union_area(rects):
    """Area of a union of rectangles, by a sweep over x"""
    if not rects:
        return Decimal(0)
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = Decimal(0)
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= x1 and rect[2] >= x2)
        covered, low, high = Decimal(0), None, None
        for y1, y2 in spans:
            if high is None or y1 > high:
                if high is not None:
                    covered += high - low
                low, high = y1, y2
            else:
                high = max(high, y2)
        if high is not None:
            covered += high - low
        area += covered * (x2 - x1)
    return area


def percent(area):
    """Share of the square, never rounded up to a full cover"""
    if area == square_area:
        return "100%"
    if area == 0:
        return "0%"
    share = (100 * area / square_area).quantize(Decimal("0.001"), rounding=decimal.ROUND_DOWN)
    return f"{share}%"


left, bottom, right, top = reference["die"]
square = (right - keepout_side, bottom, right, bottom + keepout_side)
square_area = keepout_side * keepout_side
obs_layers = sorted({shape["layer"] for macro in (reference, candidate) for shape in macro["obs"]})
covers = []
for layer in obs_layers:
    ref_area = union_area(clipped_rects(reference, layer, square))
    cand_area = union_area(clipped_rects(candidate, layer, square))
    if ref_area == 0 and cand_area == 0:
        continue
    covers.append(f"{layer} {percent(ref_area)}/{percent(cand_area)}")
    if ref_area < square_area:
        print(f"compare_pins: note, the reference's OBS on {layer} covers {percent(ref_area)} of the keep-out")
    if cand_area < ref_area - KEEPOUT_TOLERANCE:
        differ("keep-out", f"{layer} cover", "", f"{text(ref_area)} um2 ({percent(ref_area)})",
               f"{text(cand_area)} um2 ({percent(cand_area)}), {text(ref_area - cand_area)} um2 less")
verdict("keep-out", f"{text(keepout_side)} um square from ({text(square[0])}, {text(square[1])}) "
                    f"to ({text(square[2])}, {text(square[3])}), covered reference/candidate: "
                    f"{', '.join(covers) if covers else 'on no layer'}")

# Report
if args.out:
    folder = os.path.dirname(args.out)
    try:
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(args.out, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["item", "pin", "reference", "candidate"])
            for entry in differences:
                writer.writerow([f"{entry['group']}: {entry['item']}", entry["pin"], entry["reference"],
                                 entry["candidate"]])
    except OSError as error:
        stop(f"{args.out} could not be written ({error})")
    print(f"compare_pins: wrote {args.out} with {plural(len(differences), 'difference')}")

failed = [group for group in GROUPS if not verdicts[group]]
if failed:
    pins = sorted({entry["pin"] for entry in differences if entry["pin"]})
    print(f"compare_pins: FAIL, {len(failed)} of {len(GROUPS)} groups differ ({', '.join(failed)}), "
          f"{plural(len(differences), 'difference')}"
          + (f", pins {', '.join(pins[:6])}{' and more' if len(pins) > 6 else ''}" if pins else ""))
    sys.exit(1)
print(f"compare_pins: PASS, {len(GROUPS)} groups equal ({', '.join(GROUPS)}); "
      f"{args.candidate} can replace {args.reference}")
