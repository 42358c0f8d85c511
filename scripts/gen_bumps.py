#!/usr/bin/env python3
# ============================================================================
# gen_bumps.py : writes the supply bumps of ring_top as sign-off sources
# ============================================================================
"""Write signoff/ring_top.bumps.toml, the supply bumps of ring_top.

The bumps stand on a square grid centred on the die, VDD and VSS
alternating in both directions. Each bump feeds the M9 straps of its net
under its pad, at three points along each strap. The strap positions come
from the floorplan DEF, the pitch and pad size from the level's setup.

Usage: gen_bumps.py --def FLOORPLAN.def [--setup SETUP.tcl] [--output FILE]
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYER = "M9"


# ============================================================================
# Inputs
# ============================================================================

def setup_value(text, name):
    match = re.search(rf"^set\s+{name}\s+([0-9.]+)", text, re.M)
    if not match:
        sys.exit(f"gen_bumps: {name} is not set in the setup")
    return float(match.group(1))


def read_def(path):
    """Die box and the M9 strap centre lines of each supply net, in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"gen_bumps: {path} has no units or die area")
    dbu = int(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]

    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"gen_bumps: {path} has no special nets")
    straps = {net: [] for net in SUPPLY_NETS}
    net = None
    stripe = re.compile(rf"{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for line in section.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        found = stripe.search(line)
        if not found or net not in straps:
            continue
        x1, y1, x2, y2 = found.group(2), found.group(3), found.group(4), found.group(5)
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 != x2:
            sys.exit(f"gen_bumps: {STRAP_LAYER} strap of {net} is not upright: {line.strip()}")
        low, high = sorted((int(y1) / dbu, int(y2) / dbu))
        straps[net].append((int(x1) / dbu, low, high))
    for net in SUPPLY_NETS:
        if not straps[net]:
            sys.exit(f"gen_bumps: no {STRAP_LAYER} straps of {net} in {path}")
    return die_box, straps


# ============================================================================
# Bumps
# ============================================================================

def grid(low, high, pitch, pad):
    """Bump centres along one axis, centred on the die, pads inside it."""
    count = int((high - low - pad) // pitch) + 1
    first = (low + high) / 2 - (count - 1) * pitch / 2
    return [first + index * pitch for index in range(count)]


def sources(die_box, straps, pitch, pad):
    xmin, ymin, xmax, ymax = die_box
    bumps = []
    points = {net: [] for net in SUPPLY_NETS}
    for row, y in enumerate(grid(ymin, ymax, pitch, pad)):
        for column, x in enumerate(grid(xmin, xmax, pitch, pad)):
            net = SUPPLY_NETS[(row + column) % 2]
            under = [strap for strap in straps[net]
                     if abs(strap[0] - x) <= pad / 2 and strap[1] <= y - pad / 4 and strap[2] >= y + pad / 4]
            if not under:
                sys.exit(f"gen_bumps: no {net} strap under the bump at ({x:.2f}, {y:.2f})")
            bumps.append((x, y, net, len(under)))
            for strap_x, _, _ in under:
                for offset in (-pad / 4, 0.0, pad / 4):
                    points[net].append((strap_x, y + offset))
    return bumps, points


# ============================================================================
# Output
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", default=str(ROOT / "flow" / "ring_top" / "setup.tcl"))
    parser.add_argument("--output", default=str(ROOT / "signoff" / "ring_top.bumps.toml"))
    options = parser.parse_args()

    setup = Path(options.setup).read_text()
    pitch = setup_value(setup, "bump_pitch")
    pad = setup_value(setup, "bump_pad")
    die_box, straps = read_def(options.def_file)
    bumps, points = sources(die_box, straps, pitch, pad)

    lines = [
        "# " + "=" * 76,
        "# ring_top.bumps.toml : supply bumps of ring_top as sign-off sources",
        "# " + "=" * 76,
        "# Generated by scripts/gen_bumps.py from the floorplan; edit the generator, not this file.",
        "",
        f"# {len(bumps)} bumps at {pitch:g} um pitch, pads of {pad:g} um, on a die of "
        f"{die_box[2] - die_box[0]:.3f} x {die_box[3] - die_box[1]:.3f} um",
        "#",
        "#   x (um)     y (um)   net   straps under the pad",
    ]
    for x, y, net, count in bumps:
        lines.append(f"#   {x:8.3f}  {y:8.3f}   {net:<4}  {count}")
    lines += ["", "[power]"]
    for net in SUPPLY_NETS:
        lines.append(f"sources.{net} = [")
        for x, y in points[net]:
            lines.append(f'  ["{STRAP_LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"gen_bumps: {len(bumps)} bumps, "
          + ", ".join(f"{len(points[net])} {net} points" for net in SUPPLY_NETS)
          + f" written to {options.output}")


if __name__ == "__main__":
    main()
