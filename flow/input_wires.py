#!/usr/bin/env python3
"""Input FIFOs against their pins, from a final layout.

For each input port, reports how far its FIFO's registers stand from its input
pins and the capacitance of the nets from its data pins through buffers,
inverters and delay cells to the first other cells (the FIFO entries), as
extracted in a SPEF file. With an activity file of the sign-off's power check
(activity.tcl), it also gives each port's toggle rate and the switching power
of those nets, 0.5 C V^2 per toggle.

    python3 flow/input_wires.py --netlist build/fast/pnr/6_final.v \\
      --def build/fast/pnr/final.def --spef SPEF [--activity activity.tcl]

It stops with exit status 1 where a file is missing, a port or FIFO is not
found, or a net has no capacitance in the SPEF file.
"""

import argparse
import re
import sys
from collections import defaultdict

PASS_CELLS = ("_buf_", "_inv_", "_dlygate")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


def fail(message):
    print(f"input_wires: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def fifo_ports(settings):
    text = read(settings)
    match = re.search(r"set input_fifo_ports \{(.*?)\}\n", text, re.S)
    if not match:
        fail(f"no input_fifo_ports in {settings}")
    words = match.group(1).split()
    if len(words) % 2:
        fail(f"input_fifo_ports in {settings} is not a list of pairs")
    return list(zip(words[0::2], words[1::2]))


def read_netlist(path):
    text = read(path)
    loads = defaultdict(list)
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((name, pin))
    if not cells:
        fail(f"no cells read from {path}")
    return cells, loads


def read_def(path):
    text = read(path)
    places = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        places[plain(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nPINS")
    end = text.find("END PINS")
    if not units or start < 0 or end < 0:
        fail(f"no units or PINS section in {path}")
    pins = {}
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end], re.S):
        pins[plain(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return places, pins, int(units.group(1))


def read_spef(path):
    names = {}
    caps = {}
    in_map = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], plain(fields[1]))] = float(fields[2])
    if not caps:
        fail(f"no nets read from {path}")
    return caps


def read_activity(path):
    rates = {}
    for match in re.finditer(r'set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}', read(path)):
        rates[plain(match.group(1))] = float(match.group(2))
    if not rates:
        fail(f"no activities read from {path}")
    return rates


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--volts", type=float, default=1.2, help="supply of the SPEF's corner (default 1.2)")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    places, pins, units = read_def(args.def_file)
    caps = read_spef(args.spef)
    rates = read_activity(args.activity) if args.activity else None

    print(f"input_wires: {args.def_file}, {args.spef}" + (f", {args.activity}" if rates else ""))
    header = "port     FIFO cells  distance um  nets  cap pF"
    if rates:
        header += "  toggles/us  switching mW"
    print(header)
    total_cap = 0.0
    total_power = 0.0
    for fifo, port in fifo_ports(args.settings):
        members = [places[name] for name in places if name.startswith(f"{fifo}.u_fifo.")]
        data_pins = [name for name in pins if name.startswith(f"{port}_in_data[")]
        if not members or not data_pins:
            fail(f"{port}: {len(members)} placed cells of {fifo}.u_fifo and {len(data_pins)} data pins")
        fx, fy = centre(members)
        px, py = centre([pins[name] for name in data_pins])
        distance = (abs(fx - px) + abs(fy - py)) / units
        nets = 0
        cap = 0.0
        power = 0.0
        toggles = 0.0
        for pin in data_pins:
            rate = rates.get(pin, 0.0) if rates else 0.0
            toggles += rate
            stack = [pin]
            while stack:
                net = stack.pop()
                if net != pin:
                    if net not in caps:
                        fail(f"net {net} has no capacitance in {args.spef}")
                    nets += 1
                    cap += caps[net]
                    power += 0.5 * caps[net] * 1e-12 * args.volts ** 2 * rate * 1e3
                for name, input_pin in loads.get(net, []):
                    master, connections = cells[name]
                    if input_pin == "A" and any(part in master for part in PASS_CELLS):
                        stack.extend(connections[out] for out in ("X", "Y") if out in connections)
        total_cap += cap
        total_power += power
        line = f"{port:8s} {len(members):10d} {distance:12.0f} {nets:5d} {cap:7.2f}"
        if rates:
            line += f"  {toggles / 1e6:10.1f} {power:13.3f}"
        print(line)
    line = f"{'all':8s} {'':10s} {'':12s} {'':5s} {total_cap:7.2f}"
    if rates:
        line += f"  {'':10s} {total_power:13.3f}"
    print(line)


if __name__ == "__main__":
    main()
