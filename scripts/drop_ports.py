#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : netlist copy without the named output ports
# ============================================================================
"""Copy a flat Verilog netlist and turn the named output ports into wires.

Usage: drop_ports.py IN.v OUT.v PORT [PORT ...]

The equivalence proof compares a netlist with a reference from which the
same ports were removed. Each named port must be an output of the netlist's
module; the net keeps its drivers and loads. Exit status 0 on success, 2 when
the netlist cannot be read or a port is not an output.
"""

import re
import sys


def drop_ports(text, ports):
    for port in ports:
        name = re.escape(port)
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{name}\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            raise ValueError(f"{port} is not declared once as an output")
        text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)

        header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
        if header is None:
            raise ValueError("no module header")
        names = [entry.strip() for entry in header.group(1).split(",")]
        if port not in names:
            raise ValueError(f"{port} is not in the module header")
        names.remove(port)
        listed = ",\n    ".join(names)
        text = text[:header.start(1)] + listed + text[header.end(1):]
    return text


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        with open(source) as handle:
            text = handle.read()
        text = drop_ports(text, ports)
    except (OSError, ValueError) as error:
        print(f"drop_ports: {source}: {error}", file=sys.stderr)
        return 2
    with open(target, "w") as handle:
        handle.write(text)
    print(f"drop_ports: {target} without {' '.join(ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
