#!/usr/bin/env python3
# Metal-only patch on spare cells

import argparse
import math
import random
import re
import sys
from collections import defaultdict

WIDTH = 8 * 1024
DENSITIES = [1, 2, 3, 4, 5, 6, 7, -2, -3, -4, -6]
MASK = (1 << WIDTH) - 1
CHECK_SEEDS = 6
FOCUS = {}


def log(text):
    print(f"metal_patch: {text}", flush=True)


# Read the cells' functions from Liberty
def groups(text, keyword):
    """Yield the name and body of each group of one kind, braces balanced."""
    for match in re.finditer(r"\b" + keyword + r'\s*\(\s*"?([\w,]+)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            opening = text.find("{", index)
            closing = text.find("}", index)
            if opening != -1 and opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        for name, body in groups(open(path).read(), "cell"):
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            outputs = {}
            inputs = []
            for pin_name, pin_body in groups(body, "pin"):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output":
                    outputs[pin_name] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin_name)
            cells.setdefault(name, {"sequential": sequential, "outputs": outputs, "inputs": inputs})
    return cells


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return compile(expression.strip(), function, "eval")


# Read a flat netlist of kit cells
def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module "):]
    ports = {}
    for kind, bus, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]*);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if bus:
                high, low = map(int, re.findall(r"\d+", bus))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, connections)
    assigns = [(left.strip().lstrip("\\").strip(), right.strip().lstrip("\\").strip())
               for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M)]
    return ports, instances, assigns


class Simulation:
    """Random simulation of the combinational logic between registers."""

    def __init__(self, ports, instances, assigns, cells, free_seed, overrides=None, aliases=None):
        self.cells = cells
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            info = cells[cell] if cell in cells else {"sequential": True, "outputs": {}, "inputs": []}
            for pin, net in pins.items():
                if pin in info["outputs"] or (cell.startswith("RM_") and pin.startswith(("A_DOUT", "B_DOUT"))):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.assigns = dict(assigns)
        self.ports = ports
        self.free_seed = free_seed
        self.overrides = overrides or {}
        self.aliases = aliases or {}
        self.value = {}
        self.code = {}

    def free(self, key):
        # Hold a focused register near its value in the lower half of the
        # vectors, each bit flipped in one vector of 32, so that the value and
        # its neighbours one bit away are all met
        for prefix, value in FOCUS.items():
            match = re.match(r"reg:" + re.escape(prefix) + r"\[(\d+)\]\$\w+:Q$", self.aliases.get(key, key))
            if match:
                generator = random.Random(f"{self.free_seed}:{key}")
                half = (1 << (WIDTH // 2)) - 1
                held = half if value >> int(match.group(1)) & 1 else 0
                flips = half
                for _ in range(5):
                    flips &= generator.getrandbits(WIDTH)
                return (generator.getrandbits(WIDTH) & ~half | (held ^ flips)) & MASK

        # Draw each stretch of vectors with its own density of ones, so that
        # wide decodes such as one register address are hit too.
        generator = random.Random(f"{self.free_seed}:{self.aliases.get(key, key)}")
        value = 0
        stretch = WIDTH // len(DENSITIES)
        for index, depth in enumerate(DENSITIES):
            word = generator.getrandbits(stretch)
            for _ in range(abs(depth) - 1):
                word = word & generator.getrandbits(stretch) if depth > 0 else word | generator.getrandbits(stretch)
            value |= word << (index * stretch)
        return value

    def net(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.overrides:
                self.value[current] = self.overrides[current](self)
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.value[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.value[current] = MASK
                stack.pop()
                continue
            if current in self.assigns:
                source = self.assigns[current]
                if source not in self.value:
                    stack.append(source)
                    continue
                self.value[current] = self.value[source]
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.free(f"net:{current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            info = self.cells.get(cell)
            if info is None or info["sequential"] or info["outputs"].get(pin) is None:
                self.value[current] = self.free(f"reg:{name}:{pin}")
                stack.pop()
                continue
            function = info["outputs"][pin]
            names = [n for n in re.findall(r"[A-Za-z_]\w*", function)]
            missing = [pins[n] for n in names if pins.get(n) is not None and pins[n] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            if function not in self.code:
                self.code[function] = compile_function(function)
            scope = {n: (self.value[pins[n]] if pins.get(n) is not None else 0) for n in names}
            self.value[current] = eval(self.code[function], {}, scope) & MASK
            stack.pop()
        return self.value[net]


# Read the places of the components from a DEF
def read_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, cell, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


# List the points that the two netlists must agree on
def compare_points(instances, ports, cells):
    points = {}
    for name, (cell, pins) in instances.items():
        info = cells.get(cell)
        if cell.startswith("RM_"):
            for pin, net in pins.items():
                if not pin.startswith(("A_DOUT", "B_DOUT")) and "CLK" not in pin:
                    points[f"{name}/{pin}"] = net
        elif info and info["sequential"]:
            for pin in ("D", "GATE", "RESET_B"):
                if pin in pins:
                    points[f"{name}/{pin}"] = pins[pin]
    for port, kind in ports.items():
        if kind == "output" and not port.startswith("scan_out"):
            points[f"port:{port}"] = port
    return points


def fan_in(simulation, net, depth):
    found = {}
    front = [(net, 0)]
    while front:
        current, level = front.pop()
        if current in found or level > depth or current not in simulation.driver:
            continue
        found[current] = level
        name, _ = simulation.driver[current]
        cell, pins = simulation.instances[name]
        info = simulation.cells.get(cell)
        if info is None or info["sequential"]:
            continue
        for pin, source in pins.items():
            if pin not in info["outputs"]:
                front.append((source, level + 1))
    return found


def fan_out_points(simulation, net, points_of):
    seen = set()
    front = [net]
    found = []
    while front:
        current = front.pop()
        if current in seen:
            continue
        seen.add(current)
        found += points_of.get(current, [])
        for name, _ in simulation.loads.get(current, []):
            cell, pins = simulation.instances[name]
            info = simulation.cells.get(cell)
            if info is None or info["sequential"]:
                continue
            front += [pins[pin] for pin in info["outputs"] if pin in pins]
    return found


def main():
    parser = argparse.ArgumentParser(description="Design the metal-only patch of the metal revision on spare cells")
    parser.add_argument("--netlist", required=True, help="the ECO revision's routed netlist")
    parser.add_argument("--reference", required=True, help="the metal revision's synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO revision's routed DEF, for places")
    parser.add_argument("--register", default="u_reg_file.age_check_off", help="the new register of the reference")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--focus", action="append", default=[],
                        help="REGISTER=VALUE, a register held at a value in half of the vectors")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for focus in args.focus:
        name, value = focus.split("=")
        FOCUS[name] = int(value, 0)
    cells = read_liberty(args.liberty)
    ports, netlist, assigns = read_netlist(args.netlist)
    _, reference, reference_assigns = read_netlist(args.reference)
    places = read_places(args.def_file)
    log(f"{len(netlist)} cells in the netlist, {len(reference)} in the reference, {len(places)} placed")

    # Find the new register in the reference
    registers = [name for name in reference if name.startswith(args.register + "$")]
    if len(registers) != 1:
        log(f"FAIL, {len(registers)} registers named {args.register} in the reference")
        return 1
    register = registers[0]

    # Pick the cluster nearest the register file's read data
    # It gives the flop, its write multiplexer and the read-back gates.
    spares = defaultdict(dict)
    for name in netlist:
        match = re.match(r"spare_(\d+)_(\w+?)_(\d+)$", name)
        if match:
            spares[int(match.group(1))][f"{match.group(2)}_{match.group(3)}"] = name

    def nearest_cluster(anchor, needed, taken):
        best = None
        for cluster, members in spares.items():
            if cluster in taken or any(kind not in members for kind in needed):
                continue
            x, y = places[members[needed[0]]]
            distance = math.hypot(x - anchor[0], y - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, cluster)
        return best

    read_flop = next(name for name in netlist if name.startswith("u_reg_file.read_data[1]$"))
    distance, home = nearest_cluster(places[read_flop], ["flop_0", "mux_0", "inv_0", "nor_0", "andor_0"], set())
    flop = spares[home]["flop_0"]
    log(f"cluster {home} takes the register, {distance:.0f} um from {read_flop}")

    # Simulate both netlists on shared register values
    aliases = {f"reg:{flop}:Q": f"reg:{register}:Q"}
    simulation = Simulation(ports, netlist, assigns, cells, 1, aliases=aliases)
    golden = Simulation(ports, reference, reference_assigns, cells, 1)
    points = compare_points(netlist, ports, cells)
    golden_points = compare_points(reference, ports, cells)
    common = sorted(set(points) & set(golden_points))
    expected = {key: golden.net(golden_points[key]) for key in common}
    differing = [key for key in common if simulation.net(points[key]) != expected[key]]
    log(f"{len(common)} points compared, {len(differing)} differ before the patch: {' '.join(differing)}")
    bit = golden.free(f"reg:{register}:Q")
    points_of = defaultdict(list)
    for key in common:
        points_of[points[key]].append(key)

    # Find the net that gates the age drop
    # Forcing it to 1, or to 0, while the bit is set must mend every
    # difference outside the read data.
    read_point = f"{read_flop}/D"
    outside = [key for key in differing if key != read_point]
    candidates = set()
    for key in outside:
        candidates |= set(fan_in(simulation, points[key], 12))
    gate = None
    for net in sorted(candidates):
        value = simulation.net(net)
        for mode, forced in (("or", value | bit), ("and", value & ~bit & MASK)):
            trial = Simulation(ports, netlist, assigns, cells, 1, overrides={net: lambda s, v=forced: v}, aliases=aliases)
            checked = set(fan_out_points(simulation, net, points_of)) | set(outside)
            if all(trial.net(points[key]) == expected[key] for key in checked if key != read_point):
                gate = (net, mode)
                break
        if gate:
            break
    if gate is None:
        log("FAIL, no single net gates the age drop")
        return 1
    log(f"the age drop is gated on net {gate[0]} ({gate[1]} with the bit), driven by {simulation.driver[gate[0]][0]}")

    # Find the read-back's select, one net and the inverse of another
    old_read = simulation.net(points[read_point])
    target = expected[read_point]
    enable_flop = next(name for name in netlist if name.startswith("u_reg_file.routing_enable$"))
    cone = set()
    for key in (read_point, read_point.replace("read_data[1]", "read_data[0]"), f"{enable_flop}/D"):
        cone |= set(fan_in(simulation, points[key], 16))
    values = {net: simulation.net(net) for net in sorted(cone)}
    needed = target & ~old_read
    pairs = []
    for first in sorted(values):
        if values[first] & needed != needed:
            continue
        for second in sorted(values):
            if second == first or (~values[second] & MASK) & needed != needed:
                continue
            chosen = values[first] & ~values[second] & MASK
            if (old_read | (chosen & bit)) == target:
                pairs.append((first, second))

    # Keep the first pair that holds on fresh vectors too
    # A select that is right on one draw can still miss a rare address.
    select = None
    for seed in range(2, 2 + CHECK_SEEDS):
        fresh = Simulation(ports, netlist, assigns, cells, seed, aliases=aliases)
        fresh_golden = Simulation(ports, reference, reference_assigns, cells, seed)
        fresh_bit = fresh_golden.free(f"reg:{register}:Q")
        fresh_old = fresh.net(points[read_point])
        fresh_target = fresh_golden.net(golden_points[read_point])
        pairs = [(first, second) for first, second in pairs
                 if (fresh_old | (fresh.net(first) & ~fresh.net(second) & fresh_bit & MASK)) == fresh_target]
    if pairs:
        select = pairs[0]
    if select is None:
        log("FAIL, no pair of nets selects CONTROL for the read-back")
        return 1
    log(f"the read-back selects on {select[0]} and not {select[1]}")

    # Find the write enable and the data bit
    data_flop = next(name for name in netlist if name.startswith("u_reg_file.access_data[1]$"))
    data = netlist[data_flop][1]["Q"]
    write_target = golden.net(golden_points[f"{register}/D"])
    enable = None
    for net in sorted(fan_in(simulation, netlist[enable_flop][1]["D"], 12)):
        value = simulation.net(net)
        for polarity in (1, 0):
            select_value = value if polarity else ~value & MASK
            if ((select_value & simulation.net(data)) | (~select_value & bit)) & MASK == write_target:
                enable = (net, polarity)
                break
        if enable:
            break
    if enable is None:
        log("FAIL, no net enables the CONTROL write")
        return 1
    log(f"the write is enabled by {'' if enable[1] else 'the inverse of '}{enable[0]}, data from {data}")

    # Take the reset from the reset tree near the flop, within the fanout limit
    reset_value = simulation.net(netlist[enable_flop][1]["RESET_B"])
    flop_place = places[flop]
    reset = None
    for net in sorted(simulation.value):
        if simulation.value[net] != reset_value or net not in simulation.driver:
            continue
        if len(simulation.loads[net]) >= args.max_fanout:
            continue
        driver = simulation.driver[net][0]
        if driver not in places:
            continue
        x, y = places[driver]
        distance = math.hypot(x - flop_place[0], y - flop_place[1])
        if reset is None or distance < reset[0]:
            reset = (distance, net)
    if reset is None:
        log("FAIL, no reset net with room for another load")
        return 1
    log(f"the reset comes from {reset[1]}, driven {reset[0]:.0f} um away")

    # Pick the cluster for the age gate
    # An OR with the bit takes its AND-OR gate, an AND with the inverse its
    # MUX2, whose other data input stays on the tie-low net.
    gate_driver = simulation.driver[gate[0]][0]
    gate_kind = "andor_0" if gate[1] == "or" else "mux_0"
    distance, remote = nearest_cluster(places[gate_driver], [gate_kind, "buf_0"], {home})
    log(f"cluster {remote} gates the age drop, {distance:.0f} um from {gate_driver}")

    # Write the connections
    # Every pin named here leaves its tie or old net for the one given.
    cluster = spares[home]
    far = spares[remote]
    bit_net = netlist[flop][1]["Q"]
    connections = [
        [flop, "D", f"metal_{flop}_d"],
        [flop, "RESET_B", reset[1]],
        [cluster["mux_0"], "X", f"metal_{flop}_d"],
        [cluster["mux_0"], "S", enable[0]],
        [cluster["mux_0"], "A1" if enable[1] else "A0", data],
        [cluster["mux_0"], "A0" if enable[1] else "A1", bit_net],
        [cluster["inv_0"], "A", select[0]],
        [cluster["inv_0"], "Y", f"metal_{home}_select_n"],
        [cluster["nor_0"], "A", f"metal_{home}_select_n"],
        [cluster["nor_0"], "B", select[1]],
        [cluster["nor_0"], "Y", f"metal_{home}_select"],
        [cluster["andor_0"], "A1", f"metal_{home}_select"],
        [cluster["andor_0"], "A2", bit_net],
        [cluster["andor_0"], "B1", points[read_point]],
        [cluster["andor_0"], "X", f"metal_{home}_read"],
        [read_flop, "D", f"metal_{home}_read"],
        [far["buf_0"], "A", bit_net],
        [far["buf_0"], "X", f"metal_{remote}_bit"],
    ]
    gated = f"metal_{remote}_gated"
    if gate[1] == "or":
        connections += [[far["andor_0"], "A1", f"metal_{remote}_bit"], [far["andor_0"], "A2", f"metal_{remote}_bit"],
                        [far["andor_0"], "B1", gate[0]], [far["andor_0"], "X", gated]]
    else:
        connections += [[far["mux_0"], "S", f"metal_{remote}_bit"], [far["mux_0"], "A0", gate[0]],
                        [far["mux_0"], "X", gated]]
    for name, pin in simulation.loads[gate[0]]:
        connections.append([name, pin, gated])

    # Check the patched netlist against the reference, on fresh vectors too
    patched = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.items()}
    for name, pin, net in connections:
        patched[name][1][pin] = net
    patched_points = compare_points(patched, ports, cells)
    mismatches = []
    new_register = True
    for seed in range(1, 1 + CHECK_SEEDS):
        trial = Simulation(ports, patched, assigns, cells, seed, aliases=aliases)
        fresh_golden = Simulation(ports, reference, reference_assigns, cells, seed)
        mismatches += [key for key in common if trial.net(patched_points[key]) != fresh_golden.net(golden_points[key])]
        new_register &= trial.net(patched_points[f"{flop}/D"]) == fresh_golden.net(golden_points[f"{register}/D"])
    used = sorted({name for name, _, _ in connections if name.startswith("spare_")})
    if mismatches or not new_register:
        log(f"FAIL, the patched netlist differs from the reference at {' '.join(mismatches) or flop + '/D'}")
        return 1
    log(f"PASS, the patched netlist equals the reference at all {len(common)} points and at {flop}/D, "
        f"on {CHECK_SEEDS} draws of {WIDTH} vectors")
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/metal_patch.py from {args.netlist} and {args.reference}\n")
        handle.write(f"register {flop}\n")
        for name in used:
            handle.write(f"used {name}\n")
        for name, pin, net in connections:
            handle.write(f"connect {name} {pin} {net}\n")
    log(f"{len(used)} spare cells used, {len(connections)} pins connected, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
