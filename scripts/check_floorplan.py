#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : holds a placed DEF to the floorplan targets
# ============================================================================
"""Check a placed DEF against the floorplan and scan settings of its level.

Usage: check_floorplan.py --def PLACED.def --setup SETUP.tcl
                          --pin-order PIN_ORDER.tcl --lef FILE [--lef FILE ...]

Checked: utilization, aspect and long side, the side, layer and order of
every signal pin, layers of pins and supply wiring, and the scan chains.
Exit status 0 when every check passes, 1 on a failed check, 2 when an input
cannot be read.
"""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path


class InputError(Exception):
    pass


# ============================================================================
# Settings
# ============================================================================

def tcl_variables(path, names):
    """Values of the named variables after sourcing a Tcl file, as lists."""
    script = f"source {{{path}}}\n"
    for name in names:
        script += f'if {{[info exists {name}]}} {{ puts "{name}\\t[join ${name} \\x1f]" }}\n'
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"tclsh cannot read {path}: {error}")
    if result.returncode != 0:
        raise InputError(f"tclsh cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split("\x1f") if value else []
    missing = [name for name in names if name not in values]
    if missing:
        raise InputError(f"{path} does not set {', '.join(missing)}")
    return values


SETTINGS = [
    "core_utilization", "utilization_tolerance", "core_aspect", "pin_side",
    "pin_layers", "top_layer", "supply_pin_layer", "scan_in_port",
    "scan_out_port", "scan_chain_limit", "chain_balance", "scan_exclude",
]


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Routing layer order, site sizes and the size and pins of each macro."""
    layers, sites, macros = [], {}, {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            if re.search(r"TYPE ROUTING", match.group(2)) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise InputError(f"macro {match.group(1)} in {path} has no size")
            pins = set(re.findall(r"^\s*PIN (\S+)", body, re.M))
            macros[match.group(1)] = (float(size.group(1)) * float(size.group(2)), pins)
    if not layers or not macros:
        raise InputError("the LEF files give no routing layers or no macros")
    return layers, sites, macros


# ============================================================================
# DEF
# ============================================================================

def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise InputError(f"the DEF has no {name} section")
    return match.group(1)


def statements(body):
    """Statements of a DEF section, each starting with '- '."""
    return [part for part in re.split(r"^\s*- ", body, flags=re.M)[1:]]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")

    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path} has no units or die area")
    dbu = int(units.group(1))
    design["dbu"] = dbu
    design["die"] = [int(value) for value in die.groups()]

    design["rows"] = [
        (match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)))
        for match in re.finditer(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1", text, re.M)
    ]
    if not design["rows"]:
        raise InputError(f"{path} has no rows")

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        components[unescape(words[0])] = (words[1], placed is not None)
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = unescape(statement.split()[0])
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "shape": [int(value) for value in layer.groups()[1:]] if layer else None,
            "place": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in statements(section(text, "NETS")):
        name = unescape(statement.split()[0])
        head = statement.split(" + ")[0].split(";")[0]
        nets[name] = [(unescape(component), pin) for component, pin in
                      re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = set()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if match:
        special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+) \d+", match.group(1)))
    design["special_layers"] = special_layers
    return design


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {figure}")
        if not passed:
            self.failures += 1


def pin_edge(pin, die):
    """Die edge that a pin's shape touches."""
    x, y = pin["place"]
    x0, y0, x1, y1 = pin["shape"]
    left, bottom, right, top = x + x0, y + y0, x + x1, y + y1
    edges = []
    if left <= die[0]:
        edges.append("west")
    if right >= die[2]:
        edges.append("east")
    if bottom <= die[1]:
        edges.append("south")
    if top >= die[3]:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "none"


def check_outline(design, settings, macros, sites, report):
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    aspect_limit = float(settings["core_aspect"][0])
    report.result("aspect", height >= width and height / width <= aspect_limit + 1e-9,
                  f"{width:.3f} x {height:.3f} um, {height / width:.3f} (north-south "
                  f"over east-west, limit {aspect_limit})")

    core_area = 0.0
    for site, _, _, count in design["rows"]:
        if site not in sites:
            raise InputError(f"site {site} is in no LEF")
        site_width, site_height = sites[site]
        core_area += count * site_width * site_height

    cell_area = 0.0
    unplaced = []
    for name, (master, placed) in design["components"].items():
        if master not in macros:
            raise InputError(f"cell {master} of {name} is in no LEF")
        cell_area += macros[master][0]
        if not placed:
            unplaced.append(name)
    target = float(settings["core_utilization"][0])
    tolerance = float(settings["utilization_tolerance"][0])
    utilization = cell_area / core_area
    report.result("utilization", abs(utilization - target) <= tolerance + 1e-9,
                  f"{100 * utilization:.2f}% of {core_area:.1f} um2 "
                  f"(target {100 * target:.0f} +- {100 * tolerance:.0f}%)")
    report.result("placed", not unplaced,
                  f"{len(design['components']) - len(unplaced)} of "
                  f"{len(design['components'])} cells placed")


def check_pins(design, settings, pin_order, layers, report):
    die = design["die"]
    side = settings["pin_side"][0]
    allowed = set(settings["pin_layers"])
    signal = {name: pin for name, pin in design["pins"].items()
              if pin["use"] not in ("POWER", "GROUND")}

    unplaced = [name for name, pin in signal.items() if not pin["place"] or not pin["shape"]]
    report.result("pins placed", not unplaced,
                  f"{len(signal) - len(unplaced)} of {len(signal)} signal pins"
                  + (f", not placed: {', '.join(sorted(unplaced)[:5])}" if unplaced else ""))
    placed = {name: pin for name, pin in signal.items() if name not in unplaced}

    wrong_side = sorted(name for name, pin in placed.items() if pin_edge(pin, die) != side)
    report.result("pin side", not wrong_side,
                  f"{len(placed) - len(wrong_side)} on the {side} edge"
                  + (f", elsewhere: {', '.join(wrong_side[:5])}" if wrong_side else ""))

    wrong_layer = sorted(name for name, pin in placed.items() if not pin["layers"] <= allowed)
    report.result("pin layers", not wrong_layer,
                  f"all on {' '.join(sorted(allowed))}" if not wrong_layer
                  else f"off {' '.join(sorted(allowed))}: {', '.join(wrong_layer[:5])}")

    # Order along the edge: north to south on a vertical edge, else west to east.
    if side in ("west", "east"):
        along = sorted(placed, key=lambda name: -placed[name]["place"][1])
    else:
        along = sorted(placed, key=lambda name: placed[name]["place"][0])
    missing = [name for name in pin_order if name not in signal]
    unplanned = [name for name in signal if name not in set(pin_order)]
    mismatch = next((index for index, (got, want) in
                     enumerate(zip(along, [name for name in pin_order if name in placed]))
                     if got != want), None)
    passed = not missing and not unplanned and mismatch is None
    figure = f"{len(pin_order)} pins in the planned order"
    if missing or unplanned:
        figure = f"not ports: {missing[:3]}, not planned: {unplanned[:3]}"
    elif mismatch is not None:
        figure = f"order breaks at position {mismatch}: {along[mismatch]}"
    report.result("pin order", passed, figure)

    top = settings["top_layer"][0]
    supply_layer = settings["supply_pin_layer"][0]
    if top not in layers:
        raise InputError(f"top layer {top} is not a routing layer")
    limit = layers.index(top)
    used = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    used |= design["routed_layers"]
    used |= {layer for layer in design["special_layers"] if layer in layers}
    above = sorted(layer for layer in used if layer in layers and layers.index(layer) > limit)
    report.result("routing layers", not above,
                  f"pins and wires on {' '.join(sorted(used & set(layers)))}, top {top}"
                  + (f", above it: {' '.join(above)}" if above else ""))

    supply = {name: pin for name, pin in design["pins"].items()
              if pin["use"] in ("POWER", "GROUND")}
    wrong_supply = sorted(name for name, pin in supply.items()
                          if pin["layers"] != {supply_layer})
    report.result("supply pins", bool(supply) and not wrong_supply,
                  f"{len(supply)} supply nets with pins on {supply_layer}"
                  + (f", other layers: {', '.join(wrong_supply)}" if wrong_supply else ""))


BUFFER_CELL = re.compile(r"^(BUF|INV|HB)\w*")


def check_scan(design, settings, macros, report):
    components = design["components"]
    limit = int(settings["scan_chain_limit"][0])
    balance = int(settings["chain_balance"][0])
    exclude = settings["scan_exclude"]
    scan_in = settings["scan_in_port"][0]
    scan_out = settings["scan_out_port"][0]

    scan_flops = {name for name, (master, _) in components.items()
                  if {"SI", "SE"} <= macros[master][1]}
    plain_flops = {name for name, (master, _) in components.items()
                   if master.startswith("DFF") and name not in scan_flops}
    unswapped = sorted(name for name in plain_flops
                       if not any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude))
    report.result("scan cells", not unswapped,
                  f"{len(scan_flops)} scan flops, {len(plain_flops) - len(unswapped)} "
                  f"flops left out by rule"
                  + (f", not scan: {', '.join(unswapped[:5])}" if unswapped else ""))

    pin_net = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            loads[net].append((component, pin))

    def reached(net):
        """SI pins and ports that a net reaches through buffers and inverters."""
        found, seen, queue = [], {net}, deque([net])
        while queue:
            current = queue.popleft()
            for component, pin in loads[current]:
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and component in scan_flops:
                    found.append((component, pin))
                elif BUFFER_CELL.match(components.get(component, ("",))[0]) and pin == "A":
                    output = pin_net.get((component, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    chain_ports = sorted(int(match.group(1)) for name in design["pins"]
                         for match in [re.fullmatch(rf"{re.escape(scan_in)}\[(\d+)\]", name)]
                         if match)
    lengths, on_chain, broken = [], set(), []
    for chain in chain_ports:
        net = pin_net.get(("PIN", f"{scan_in}[{chain}]"))
        length = 0
        while True:
            if net is None:
                broken.append(f"chain {chain} open after {length} flops")
                break
            targets = [target for target in reached(net) if target[0] != "PIN"]
            ends = [target for target in reached(net)
                    if target == ("PIN", f"{scan_out}[{chain}]")]
            if len(targets) == 1 and not ends:
                flop = targets[0][0]
                if flop in on_chain:
                    broken.append(f"chain {chain} meets {flop} twice")
                    break
                on_chain.add(flop)
                length += 1
                net = pin_net.get((flop, "QN"))
            elif not targets and ends:
                break
            else:
                broken.append(f"chain {chain} forks or ends wrong after {length} flops")
                break
        lengths.append(length)

    report.result("scan chains", bool(chain_ports) and not broken,
                  f"{len(chain_ports)} chains traced" + (f"; {'; '.join(broken[:3])}" if broken else ""))
    if lengths:
        report.result("chain length", max(lengths) <= limit,
                      f"longest {max(lengths)} flops (limit {limit})")
        report.result("chain balance", max(lengths) - min(lengths) <= balance,
                      f"{min(lengths)} to {max(lengths)} flops (within {balance})")
    off_chain = sorted(scan_flops - on_chain)
    report.result("flops on chains", not off_chain,
                  f"{len(on_chain)} of {len(scan_flops)} scan flops"
                  + (f", off: {', '.join(off_chain[:5])}" if off_chain else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        settings = tcl_variables(arguments.setup, SETTINGS)
        pin_order = tcl_variables(arguments.pin_order, ["pin_order"])["pin_order"]
        layers, sites, macros = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        print(f"check_floorplan: {arguments.def_file}")
        report = Report()
        check_outline(design, settings, macros, sites, report)
        check_pins(design, settings, pin_order, layers, report)
        check_scan(design, settings, macros, report)
    except InputError as error:
        print(f"check_floorplan: ERROR {error}", file=sys.stderr)
        return 2

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
