#!/usr/bin/env python3
# ============================================================================
# check_cell_mix.py : SLVT share and hold buffer area
# ============================================================================
"""Hold a placed or routed design to its SLVT and hold-buffer limits.

Usage: check_cell_mix.py (--def FILE | --netlist FILE --top MODULE)
                         --lef FILE [--lef FILE ...] [--macro NAME ...]
                         --slvt-max-pct N --hold-max-pct N [--repair-log FILE ...]

Cells are the instances whose master has a signal pin, so taps, fillers and
decaps are left out. Instances of a --macro master (the tiles at the top)
are left out as well, since each macro is held to the limits by its own
level's check, and neither share of the whole can then exceed the larger
of the two levels' shares. A cell is SLVT when its master ends in _SL.

A hold buffer is a buffer or delay cell (BUF*, HB*) that the flow places
for hold, known by the name that it gets:

  hold<N>            timing repair for hold
  tile_hold<N>       the top's hold stage, at a tile's input
  port_hold<N>       the top's hold stage, behind an input port
  input<N>           a port buffer with a delay master (HB*)
  scan_in_<N>_delay<M>  the delay cells behind a scan input of the top

Repair logs, when given, must account for every such cell: their lines
"Inserted N hold buffers", "hold paths: N tile inputs padded", "hold paths:
N data pins, M delay cells", "scan stitch: N delay cells behind the scan
inputs" and "Inserted N CELL input buffers" must add up to at least the
counts found. Exit status 0 when both limits
are met, 1 when one is missed, 2 when an input cannot be read or the
method does not hold.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from gate_netlist import InputError, plain, read_lef, read_netlist

SLVT = re.compile(r"_ASAP7_75t_SL$")
HOLD_NAME = re.compile(r"^(tile_|port_)?hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
LOGGED_HOLD = re.compile(r"Inserted (\d+) hold buffers|hold paths: (\d+) tile inputs padded"
                         r"|hold paths: \d+ data pins, (\d+) delay cells")
SCAN_DELAY_NAME = re.compile(r"^scan_in_\d+_delay\d+$")
LOGGED_SCAN_DELAY = re.compile(r"scan stitch: (\d+) delay cells behind the scan inputs")
INPUT_NAME = re.compile(r"^input\d+$")
DELAY_MASTER = re.compile(r"^HB")
LOGGED_INPUT = re.compile(r"Inserted (\d+) \S+ input buffers")


def def_components(path):
    """Master of every component. The DEF is read line by line, since a
    routed one runs to hundreds of megabytes."""
    components, declared, closed, whole = {}, None, False, False
    statement = ""

    def add(text):
        words = text.split()
        if len(words) < 2:
            raise InputError(f"{path}: cannot read component '{text.strip()[:60]}'")
        components[plain(words[0]).replace("\\", "")] = words[1]

    try:
        with open(path) as lines:
            for line in lines:
                if declared is None:
                    match = re.match(r"COMPONENTS (\d+) ;", line)
                    if match:
                        declared = int(match.group(1))
                    continue
                if line.startswith("END COMPONENTS"):
                    if statement:
                        add(statement)
                    closed = True
                    break
                if line.lstrip().startswith("- "):
                    if statement:
                        add(statement)
                    statement = line.lstrip()[2:]
                else:
                    statement += line
            whole = any(line.startswith("END DESIGN") for line in lines)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    if declared is None or not closed:
        raise InputError(f"{path} has no whole COMPONENTS section")
    if not whole:
        raise InputError(f"{path} has no END DESIGN, so it is not whole")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def logged_buffers(paths, pattern):
    total = 0
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read repair log {path}: {error}")
        total += sum(int(next(group for group in match.groups() if group))
                     for match in pattern.finditer(text))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[],
                        help="master of a macro that its own level checks")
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
        counted = Counter(instances.values())
        absent = [macro for macro in arguments.macro if not counted[macro]]
        if absent:
            raise InputError(f"{source} holds no instance of the macro {', '.join(absent)}")
        left_out = {macro: counted[macro] for macro in arguments.macro}
        instances = {name: master for name, master in instances.items()
                     if master not in left_out}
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
        port_hold = {name: master for name, master in cells.items()
                     if INPUT_NAME.match(name.rsplit("/", 1)[-1]) and DELAY_MASTER.match(master)}
        scan_delay = {name: master for name, master in cells.items()
                      if SCAN_DELAY_NAME.match(name.rsplit("/", 1)[-1])}
        odd = sorted(f"{name} ({master})" for name, master in scan_delay.items()
                     if not DELAY_MASTER.match(master))
        if odd:
            raise InputError(f"cells named as scan input delay cells that are no delay cells: {', '.join(odd[:3])}")
        hold_area = sum(macros[master].area
                        for master in list(named_hold.values()) + list(port_hold.values())
                        + list(scan_delay.values()))

        logged = logged_inputs = logged_scan = None
        if arguments.repair_log:
            logged = logged_buffers(arguments.repair_log, LOGGED_HOLD)
            logged_inputs = logged_buffers(arguments.repair_log, LOGGED_INPUT)
            logged_scan = logged_buffers(arguments.repair_log, LOGGED_SCAN_DELAY)
            if len(named_hold) > logged:
                raise InputError(f"{len(named_hold)} cells named as hold buffers, "
                                 f"the repair logs insert {logged}")
            if logged > 0 and not named_hold:
                raise InputError(f"the repair logs insert {logged} hold buffers, "
                                 "none is found by name")
            if len(port_hold) > logged_inputs:
                raise InputError(f"{len(port_hold)} delay cells named as input buffers, "
                                 f"the repair logs insert {logged_inputs} input buffers")
            if len(scan_delay) > logged_scan:
                raise InputError(f"{len(scan_delay)} delay cells named as scan input delays, "
                                 f"the logs insert {logged_scan}")
            if logged_scan > 0 and not scan_delay:
                raise InputError(f"the logs insert {logged_scan} scan input delay cells, "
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
    if left_out:
        print("  macros left out, each checked at its own level: "
              + ", ".join(f"{count} {macro}" for macro, count in left_out.items()))
    if logged is not None:
        print(f"  repair logs: {logged} hold buffers inserted, {len(named_hold)} in the design, "
              f"{logged_inputs} input buffers inserted, {logged_scan} scan input delay cells inserted")
    if port_hold:
        print(f"  {len(port_hold)} input port buffers are delay cells ("
              + ", ".join(f"{count} {master}" for master, count in sorted(Counter(port_hold.values()).items()))
              + "), counted as hold buffers since they are placed for hold")

    if scan_delay:
        print(f"  {len(scan_delay)} delay cells behind scan inputs ("
              + ", ".join(f"{count} {master}" for master, count in sorted(Counter(scan_delay.values()).items()))
              + "), counted as hold buffers since they are placed for hold")

    failures = 0
    # SLVT may reach its limit; hold buffers must stay under theirs.
    for label, value, limit, passed, bound, detail in (
            ("SLVT share", slvt_pct, arguments.slvt_max_pct,
             slvt_pct <= arguments.slvt_max_pct, "at most",
             f"{len(slvt)} of {len(cells)} cells"),
            ("hold buffer area", hold_pct, arguments.hold_max_pct,
             hold_pct < arguments.hold_max_pct, "under",
             f"{len(named_hold)} from hold repair and hold stages, {len(port_hold)} input port "
             f"buffers, {len(scan_delay)} behind scan inputs, "
             f"{hold_area:.1f} of {area:.1f} um2")):
        failures += not passed
        print(f"  {'PASS' if passed else 'FAIL'}  {label:<17} {value:6.2f}%  "
              f"({bound} {limit:g}%)  {detail}")

    print(f"check_cell_mix: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
