#!/usr/bin/env python3
# Design description of a patched level (ECO, metal or fast grade)

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write the ECO revision's design.json with paths from the project root")
    parser.add_argument("base", help="design.json of the patched copy, with paths from the copy")
    parser.add_argument("source", help="patched copy of the sources, relative to the project root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="set a clock's period and target, as for the fast grade")
    parser.add_argument("--sdc", action="append", default=[], help="the flow's constraint files, in place of the copy's")
    args = parser.parse_args()

    # Point the RTL, bench and model at the patched copy
    design = json.loads(Path(args.base).read_text())
    prefix = args.source.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]

    # A level of its own, with other clock periods and constraints
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            print(f"make_design: no single clock {port} to set from '{setting}'", file=sys.stderr)
            return 1
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    # Refuse a description that names a missing file
    missing = [name for name in design["files"] + design["bench"]["files"] + [design["model"]] + design["flow"]["sdc"]
               if not Path(name).is_file()]
    if missing:
        print(f"make_design: missing {' '.join(missing)}", file=sys.stderr)
        return 1

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"make_design: wrote {args.output} with {len(design['files'])} RTL files under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
