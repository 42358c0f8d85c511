#!/usr/bin/env python3
# ============================================================================
# check_cell_mix.py : SLVT share and hold buffer area
# ============================================================================
"""Hold a placed or routed design to its SLVT and hold-buffer limits.

Usage: check_cell_mix.py (--def FILE | --netlist FILE --top MODULE)
                         --lef FILE [--lef FILE ...]
                         --slvt-max-pct N --hold-max-pct N [--repair-log FILE ...]

Cells are the instances whose master has a signal pin, so taps, fillers and
decaps are left out. A cell is SLVT when its master ends in _SL. A hold
buffer is a cell named hold<N> with a buffer or delay master (BUF*, HB*),
the name that the timing repair gives the buffers that it inserts for hold.
Repair logs, when given, must account for every such cell: their lines
"Inserted N hold buffers" must add up to at least the count found. Exit
status 0 when both limits are met, 1 when one is missed, 2 when an input
cannot be read or the method does not hold.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from gate_netlist import InputError, plain, read_lef, read_netlist

SLVT = re.compile(r"_ASAP7_75t_SL$")
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
LOGGED_HOLD = re.compile(r"Inserted (\d+) hold buffers")


def def_components(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise InputError(f"{path} has no END DESIGN, so it is not whole")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    components = {}
    for statement in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        words = statement.split()
        if len(words) < 2:
            raise InputError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        components[plain(words[0]).replace("\\", "")] = words[1]
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read, "
                         f"{section.group(1)} declared")
    return components


def logged_hold_buffers(paths):
    total = 0
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read repair log {path}: {error}")
        total += sum(int(count) for count in LOGGED_HOLD.findall(text))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    parser.add_argument("--hold-max-pct", type=float, required=True)
    parser.add_argument("--repair-log", action="append", default=[])
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        if arguments.def_file:
            source = arguments.def_file
            instances = def_components(source)
        else:
            if not arguments.top:
                raise InputError("--netlist needs --top")
            source = arguments.netlist
            instances = read_netlist([source], arguments.top, macros).cells
        unknown = sorted({master for master in instances.values() if master not in macros})
        if unknown:
            raise InputError(f"no LEF macro for {', '.join(unknown[:5])}")

        cells = {name: master for name, master in instances.items()
                 if macros[master].signal_pins()}
        if not cells:
            raise InputError(f"{source} holds no cells")
        area = sum(macros[master].area for master in cells.values())
        slvt = [name for name, master in cells.items() if SLVT.search(master)]
        named_hold = {name: master for name, master in cells.items()
                      if HOLD_NAME.match(name.rsplit("/", 1)[-1])}
        odd = sorted(f"{name} ({master})" for name, master in named_hold.items()
                     if not HOLD_MASTER.match(master))
        if odd:
            raise InputError(f"cells named as hold buffers that are no buffers: {', '.join(odd[:3])}")
        hold_area = sum(macros[master].area for master in named_hold.values())

        logged = None
        if arguments.repair_log:
            logged = logged_hold_buffers(arguments.repair_log)
            if len(named_hold) > logged:
                raise InputError(f"{len(named_hold)} cells named as hold buffers, "
                                 f"the repair logs insert {logged}")
            if logged > 0 and not named_hold:
                raise InputError(f"the repair logs insert {logged} hold buffers, "
                                 "none is found by name")
    except InputError as error:
        print(f"check_cell_mix: ERROR {error}", file=sys.stderr)
        return 2

    slvt_pct = 100.0 * len(slvt) / len(cells)
    hold_pct = 100.0 * hold_area / area
    flavours = Counter(re.sub(r"^.*_ASAP7_75t_", "", master) for master in cells.values())
    print(f"check_cell_mix: {source}")
    print(f"  cells {len(cells)}, area {area:.1f} um2, by flavour "
          + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
    if logged is not None:
        print(f"  repair logs: {logged} hold buffers inserted, {len(named_hold)} in the design")

    failures = 0
    # SLVT may reach its limit; hold buffers must stay under theirs.
    for label, value, limit, passed, bound, detail in (
            ("SLVT share", slvt_pct, arguments.slvt_max_pct,
             slvt_pct <= arguments.slvt_max_pct, "at most",
             f"{len(slvt)} of {len(cells)} cells"),
            ("hold buffer area", hold_pct, arguments.hold_max_pct,
             hold_pct < arguments.hold_max_pct, "under",
             f"{len(named_hold)} buffers, {hold_area:.1f} of {area:.1f} um2")):
        failures += not passed
        print(f"  {'PASS' if passed else 'FAIL'}  {label:<17} {value:6.2f}%  "
              f"({bound} {limit:g}%)  {detail}")

    print(f"check_cell_mix: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
