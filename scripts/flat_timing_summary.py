#!/usr/bin/env python3
# ============================================================================
# flat_timing_summary.py : verdict of the flat timing runs
# ============================================================================

import argparse
import re
import sys

# Checks of each corner: setup at the slow one, hold at both
CORNER_CHECKS = {
    "slow": ["setup", "hold", "unconstrained"],
    "fast": ["hold", "unconstrained"],
}

SLACK_LINE = re.compile(
    r"^(?P<mode>\S+)\s+(?P<corner>\S+)\s+(?P<check>setup|hold)\s+"
    r"wns\s+(?P<wns>-?[0-9.]+) ps\s+tns\s+(?P<tns>-?[0-9.]+) ps\s+"
    r"(?P<verdict>PASS|FAIL)\s+from \S+ to \S+$")
COUNT_LINE = re.compile(
    r"^(?P<mode>\S+)\s+(?P<corner>\S+)\s+(?P<check>unconstrained)\s+"
    r"count (?P<count>\d+)\s+(?P<verdict>PASS|FAIL)$")


def judge(match):
    if match["check"] == "unconstrained":
        return "PASS" if int(match["count"]) == 0 else "FAIL"
    return "PASS" if float(match["wns"]) >= 0 else "FAIL"


def read_result(directory, mode, corner):
    """Lines of one run and whether all of them pass."""
    name = f"{mode}_{corner}"
    try:
        with open(f"{directory}/{name}.result") as result:
            text = result.read().splitlines()
    except OSError:
        return [f"{mode:<8} {corner:<5} {'run':<13} no result, see {directory}/{name}.log  FAIL"], False

    lines = []
    passed = True
    found = []
    for line in text:
        match = SLACK_LINE.match(line) or COUNT_LINE.match(line)
        if not match or (match["mode"], match["corner"]) != (mode, corner):
            lines.append(f"{mode:<8} {corner:<5} {'run':<13} unread line in {name}.result: {line}  FAIL")
            passed = False
            continue
        if judge(match) != match["verdict"]:
            lines.append(f"{mode:<8} {corner:<5} {'run':<13} verdict does not follow the figures: {line}  FAIL")
            passed = False
            continue
        found.append(match["check"])
        lines.append(line)
        passed = passed and match["verdict"] == "PASS"

    if sorted(found) != sorted(CORNER_CHECKS[corner]):
        lines.append(f"{mode:<8} {corner:<5} {'run':<13} checks {' '.join(found) or 'none'}, "
                     f"expected {' '.join(CORNER_CHECKS[corner])}  FAIL")
        passed = False
    return lines, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    summary = []
    passed = True
    for mode in args.modes:
        for corner in args.corners:
            if corner not in CORNER_CHECKS:
                summary.append(f"{mode:<8} {corner:<5} {'run':<13} unknown corner  FAIL")
                passed = False
                continue
            lines, run_passed = read_result(args.dir, mode, corner)
            summary.extend(lines)
            passed = passed and run_passed

    summary.append(f"flat timing: {'PASS' if passed else 'FAIL'}")
    with open(args.out, "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
