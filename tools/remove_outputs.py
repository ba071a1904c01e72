#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_outputs.py NETLIST COPY TOP PORT..")
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()

    # Find the top's port list
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"remove_outputs: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            sys.exit(f"remove_outputs: {top} has no port {port} in its header")
        names.remove(port)

        # Turn the declaration into a wire, so that its drivers stay legal
        body_start = header.end()
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found[1]}wire{found[2] or ''} {port};", text[body_start:], count=1)
        if count != 1:
            sys.exit(f"remove_outputs: no output declaration of {port} in {top}")
        text = text[:body_start] + body
        print(f"remove_outputs: {port} is now a wire")

    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    with open(target, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
