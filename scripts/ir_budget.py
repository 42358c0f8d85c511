#!/usr/bin/env python3
# ============================================================================
# ir_budget.py : tile plus top static drop at the heavier load
# ============================================================================
"""Hold the static drop of each rail, tile plus top, at 1.25 times the
heavier of the workload and the shift load, to 3% of the supply.

The workload drops are the sign-off reports' figures, the shift drops those
of ir_shift_load.tcl. Exit status 0 when every rail is within the budget,
1 when a rail is over it, 2 when the budget cannot be judged.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LEVELS = ("ring_tile", "ring_top")
LOADS = ("workload", "shift")
DROP_ITEM = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV")
CORNER_TEXT = re.compile(r"\bcorner (\w+)\s*$")
SHIFT_ROW = re.compile(r"^(\w+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(.*)$")


class InputError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_workload(path, level):
    """Drop in % of the supply per rail, the corner, and the input hashes of a sign-off report."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the sign-off report {path}: {error}")
    if report.get("top") != level:
        raise InputError(f"{path}: a sign-off report of {report.get('top')}, not of {level}")
    checks = report.get("checks", {})
    ir = checks.get("ir", {})
    if ir.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the ir check did not run ({ir.get('status', 'missing')})")
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = DROP_ITEM.match(item.get("text", ""))
        if not found:
            raise InputError(f"{path}: cannot read the item {item.get('name')}: '{item.get('text')}'")
        drops[item["name"][len("drop/"):]] = float(found.group(1))
    if not drops:
        raise InputError(f"{path}: the ir check has no drop per rail")
    corner = None
    for item in checks.get("power", {}).get("items", []):
        if item.get("name") == "total":
            found = CORNER_TEXT.search(item.get("text", ""))
            corner = found.group(1) if found else None
    if not corner:
        raise InputError(f"{path}: the power check does not name its corner")
    return drops, corner, report.get("inputs", {})


def read_shift(path, level):
    """Drop in % of the supply per rail, the corner, and the layout that the run read."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read the shift report {path}: {error}")
    fields = dict(re.findall(r"^(level|mode|corner)\s+(\S+)\s*$", text, re.M))
    if fields.get("level") != level or fields.get("mode") != "shift" or "corner" not in fields:
        raise InputError(f"{path}: not a shift report of {level}")
    table = text.split("\nnet ", 1)
    if len(table) != 2:
        raise InputError(f"{path}: no table of rails")
    drops = {}
    for line in table[1].splitlines()[1:]:
        if not line.strip():
            continue
        found = SHIFT_ROW.match(line)
        if not found:
            raise InputError(f"{path}: cannot read '{line}'")
        drops[found.group(1)] = float(found.group(4))
    if not drops:
        raise InputError(f"{path}: the table of rails is empty")

    stamp = Path(path).parent / "layout.sha256"
    try:
        digest, layout = stamp.read_text().split()
    except (OSError, ValueError):
        raise InputError(f"{stamp}: cannot read the layout that the shift run read")
    return drops, fields["corner"], layout, digest


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Budget
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile-workload", required=True, help="sign-off report.json of ring_tile")
    parser.add_argument("--top-workload", required=True, help="sign-off report.json of ring_top")
    parser.add_argument("--tile-shift", required=True, help="shift_drop.rpt of ring_tile")
    parser.add_argument("--top-shift", required=True, help="shift_drop.rpt of ring_top")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    options = parser.parse_args()

    paths = {("ring_tile", "workload"): options.tile_workload, ("ring_top", "workload"): options.top_workload,
             ("ring_tile", "shift"): options.tile_shift, ("ring_top", "shift"): options.top_shift}
    drops, corners, faults = {}, {}, []
    layouts = {level: {} for level in LEVELS}
    for (level, load), path in paths.items():
        try:
            if load == "workload":
                drops[level, load], corners[level, load], layouts[level]["workload"] = read_workload(path, level)
            else:
                drops[level, load], corners[level, load], layout, digest = read_shift(path, level)
                layouts[level]["shift"] = (layout, digest)
        except InputError as error:
            faults.append(str(error))

    # Both loads of a level must be measured on one layout and at one corner.
    for level in LEVELS:
        if "workload" in layouts[level] and "shift" in layouts[level]:
            layout, digest = layouts[level]["shift"]
            signed = layouts[level]["workload"].get(layout)
            if signed is None:
                faults.append(f"{level}: the sign-off report did not read {layout}")
            elif signed != digest:
                faults.append(f"{level}: the sign-off run and the shift run read different versions of {layout}")
            elif not Path(layout).is_file() or file_digest(layout) != digest:
                faults.append(f"{level}: {layout} has changed since both runs")
        if (level, "workload") in corners and (level, "shift") in corners \
                and corners[level, "workload"] != corners[level, "shift"]:
            faults.append(f"{level}: workload at corner {corners[level, 'workload']}, "
                          f"shift at {corners[level, 'shift']}")

    rails = sorted({rail for rails in drops.values() for rail in rails})
    for key, rails_found in drops.items():
        if set(rails_found) != set(rails):
            faults.append(f"{key[0]} {key[1]}: rails {', '.join(sorted(rails_found))}, "
                          f"expected {', '.join(rails)}")

    print(f"ir budget: {options.factor:g} times the heavier load per level, tile plus top, "
          f"at most {options.limit_pct:g}% per rail")
    print()
    print(f"{'rail':<5} {'level':<10} {'workload_pct':>12} {'shift_pct':>10} {'heavier':>9} {'scaled_pct':>10}")
    over = []
    for rail in rails:
        total, whole = 0.0, True
        for level in LEVELS:
            known = {load: drops[level, load][rail] for load in LOADS
                     if rail in drops.get((level, load), {})}
            whole = whole and len(known) == len(LOADS)
            workload = f"{known['workload']:12.4f}" if "workload" in known else f"{'missing':>12}"
            shift = f"{known['shift']:10.4f}" if "shift" in known else f"{'missing':>10}"
            if known:
                heavier = max(known, key=known.get)
                scaled = options.factor * known[heavier]
                total += scaled
                print(f"{rail:<5} {level:<10} {workload} {shift} {heavier:>9} {scaled:10.4f}")
            else:
                print(f"{rail:<5} {level:<10} {workload} {shift} {'':>9} {'missing':>10}")
        if total > options.limit_pct:
            over.append(rail)
            verdict = f"FAIL: {'at least ' if not whole else ''}{total:.4f}% over {options.limit_pct:g}%"
        elif not whole:
            verdict = f"FAIL: not judged, at least {total:.4f}% of {options.limit_pct:g}%"
        else:
            verdict = f"PASS: {total:.4f}% within {options.limit_pct:g}%"
        print(f"{rail:<5} {'sum':<10} {'':>12} {'':>10} {'':>9} {total:10.4f}   {verdict}")
    print()

    for fault in faults:
        print(f"ir budget: FAIL input: {fault}")
    if over:
        print(f"ir budget: FAIL, over the budget on {', '.join(over)}")
        return 1
    if faults or not rails:
        print("ir budget: FAIL, the budget cannot be judged")
        return 2
    print("ir budget: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
