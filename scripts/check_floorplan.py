#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : holds a placed DEF to the floorplan targets
# ============================================================================
"""Check a placed DEF against the floorplan and scan settings of its level.

Usage: check_floorplan.py --def PLACED.def --setup SETUP.tcl
                          --pin-order PIN_ORDER.tcl --lef FILE [--lef FILE ...]
                          [--floorplan FLOORPLAN.tcl --channel-max UM
                           --aspect-max RATIO --chain-balance N --scan-group N]

A level whose setup names a tile master is checked as the top, with its
tiles as macros, and takes the options in brackets: the floorplan script
that sets the tile orientation, and the limits that its settings do not
hold. The tile's LEF is the one that the setup names.

A level whose setup sets scan_domain_clocks keeps each chain on one of
those clocks, found by tracing every flop's clock pin back to the ports,
and the chain balance holds among the chains of each clock. Without it,
all chains are balanced together. Exit status 0 when every check passes,
1 on a failed check, 2 when an input cannot be read.
"""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import Counter, defaultdict, deque, namedtuple
from pathlib import Path


class InputError(Exception):
    pass


# ============================================================================
# Settings
# ============================================================================

def tcl_variables(path, lists, strings=()):
    """Variables that a Tcl file sets: lists split into words, strings as
    written. Variables that the file leaves unset are left out. The file's
    tool commands are skipped, since only its settings are read."""
    script = "rename unknown tcl_unknown\nproc unknown {args} {}\n"
    script += f"if {{[catch {{source {{{path}}}}} message]}} {{ puts stderr $message; exit 1 }}\n"
    for name in lists:
        script += f'if {{[info exists {{{name}}}]}} {{ puts "{name}\\t[join ${{{name}}} \\x1f]" }}\n'
    for name in strings:
        script += f'if {{[info exists {{{name}}}]}} {{ puts "{name}\\t${{{name}}}" }}\n'
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"tclsh cannot read {path}: {error}")
    if result.returncode != 0:
        raise InputError(f"tclsh cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, tab, value = line.partition("\t")
        if not tab or name not in set(lists) | set(strings) or name in values:
            raise InputError(f"{path}: cannot read the value line '{line[:60]}'")
        values[name] = value if name in strings else (value.split("\x1f") if value else [])
    return values


def require(values, names, path):
    missing = [name for name in names if name not in values]
    if missing:
        raise InputError(f"{path} does not set {', '.join(missing)}")


SETTINGS = [
    "core_utilization", "utilization_tolerance", "core_aspect", "pin_side",
    "pin_layers", "top_layer", "supply_pin_layer", "scan_in_port",
    "scan_out_port", "scan_chain_limit", "chain_balance", "scan_exclude",
]

TOP_SETTINGS = [
    "tile_master", "tile_lef", "stop_rows", "spine_width", "tile_channel",
    "east_margin", "tile_halo_x", "tile_halo_y", "pin_layers_north",
    "north_scan_span", "north_ctrl_span", "south_scan_span", "signal_layers",
    "top_layer", "supply_pin_layer", "place_density", "scan_in_port",
    "scan_out_port", "scan_chain_limit", "scan_exclude", "scan_first_chain",
    "scan_last_chain",
]
TOP_STRINGS = ["tile_instance"]

# Settings that a level may leave out
OPTIONAL_SETTINGS = ["scan_domain_clocks"]


# ============================================================================
# LEF
# ============================================================================

class Macro:
    def __init__(self, width, height, kind):
        self.width = width
        self.height = height
        self.kind = kind
        self.pins = {}
        self.supply = set()
        self.shapes = {}

    @property
    def area(self):
        return self.width * self.height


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
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            macro = Macro(float(size.group(1)), float(size.group(2)),
                          kind.group(1) if kind else "CORE")
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                macro.pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    macro.supply.add(pin.group(1))
                shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)",
                                  pin.group(2))
                if shape:
                    macro.shapes[pin.group(1)] = (shape.group(1),
                                                  *[float(value) for value in shape.groups()[1:]])
            macros[match.group(1)] = macro
    if not layers or not macros:
        raise InputError("the LEF files give no routing layers or no macros")
    return layers, sites, macros


# ============================================================================
# DEF
# ============================================================================

Component = namedtuple("Component", "master status x y orient")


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
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            components[unescape(words[0])] = Component(
                words[1], placed.group(1), int(placed.group(2)), int(placed.group(3)),
                placed.group(4))
        else:
            components[unescape(words[0])] = Component(words[1], "UNPLACED", None, None, None)
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = unescape(statement.split()[0])
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INOUT",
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


def pin_box(pin):
    x, y = pin["place"]
    x0, y0, x1, y1 = pin["shape"]
    return x + x0, y + y0, x + x1, y + y1


def pin_edge(pin, die):
    """Die edge that a pin's shape touches."""
    left, bottom, right, top = pin_box(pin)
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
    for name, component in design["components"].items():
        if component.master not in macros:
            raise InputError(f"cell {component.master} of {name} is in no LEF")
        cell_area += macros[component.master].area
        if component.status not in ("PLACED", "FIXED"):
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


# ============================================================================
# Scan
# ============================================================================

BUFFER_CELL = re.compile(r"^(BUF|INV|HB)\w*")


class Netlist:
    """Connections of the DEF's nets, with the driver of each net."""

    def __init__(self, design, macros):
        self.components = design["components"]
        self.macros = macros
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
                self.loads[net].append((component, pin))
                if component == "PIN":
                    driving = design["pins"].get(pin, {}).get("direction") == "INPUT"
                else:
                    driving = self.pins(component).get(pin) == "OUTPUT"
                if driving:
                    self.drivers[net].append((component, pin))

    def pins(self, component):
        return self.macros[self.components[component].master].pins

    def block(self, component):
        return self.macros[self.components[component].master].kind == "BLOCK"

    def master(self, component):
        return self.components[component].master if component in self.components else ""


def scan_flops(design, macros, exclude):
    """Scan flops, plain flops left out by a scan_exclude pattern, and plain
    flops that should have been swapped."""
    components = design["components"]
    scan = {name for name, component in components.items()
            if {"SI", "SE"} <= macros[component.master].pins.keys()}
    plain = {name for name, component in components.items()
             if component.master.startswith("DFF") and name not in scan}
    unswapped = sorted(name for name in plain
                       if not any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude))
    return scan, plain, unswapped


def trace_chains(netlist, scan_flops_found, scan_in, scan_out, chain_ports):
    """Flops of each chain from its scan input port to its scan output port."""

    def reached(net):
        """SI pins and ports that a net reaches through buffers and inverters."""
        found, seen, queue = [], {net}, deque([net])
        while queue:
            current = queue.popleft()
            for component, pin in netlist.loads[current]:
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and component in scan_flops_found:
                    found.append((component, pin))
                elif BUFFER_CELL.match(netlist.master(component)) and pin == "A":
                    output = netlist.pin_net.get((component, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    chains, on_chain, broken = {}, set(), []
    for chain in chain_ports:
        net = netlist.pin_net.get(("PIN", f"{scan_in}[{chain}]"))
        flops = []
        while True:
            if net is None:
                broken.append(f"chain {chain} open after {len(flops)} flops")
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
                flops.append(flop)
                net = netlist.pin_net.get((flop, "QN"))
            elif not targets and ends:
                break
            else:
                broken.append(f"chain {chain} forks or ends wrong after {len(flops)} flops")
                break
        chains[chain] = flops
    return chains, on_chain, broken


def check_scan(design, settings, macros, report):
    exclude = settings["scan_exclude"]
    scan_in = settings["scan_in_port"][0]
    scan_out = settings["scan_out_port"][0]

    scan, plain, unswapped = scan_flops(design, macros, exclude)
    report.result("scan cells", not unswapped,
                  f"{len(scan)} scan flops, {len(plain) - len(unswapped)} "
                  f"flops left out by rule"
                  + (f", not scan: {', '.join(unswapped[:5])}" if unswapped else ""))

    chain_ports = sorted(int(match.group(1)) for name in design["pins"]
                         for match in [re.fullmatch(rf"{re.escape(scan_in)}\[(\d+)\]", name)]
                         if match)
    netlist = Netlist(design, macros)
    chains, on_chain, broken = trace_chains(netlist, scan, scan_in, scan_out, chain_ports)
    report.result("scan chains", bool(chain_ports) and not broken,
                  f"{len(chain_ports)} chains traced" + (f"; {'; '.join(broken[:3])}" if broken else ""))
    report_chain_lengths(netlist, chains, int(settings["scan_chain_limit"][0]),
                         int(settings["chain_balance"][0]), domain_clocks(design, settings), report)
    off_chain = sorted(scan - on_chain)
    report.result("flops on chains", not off_chain,
                  f"{len(on_chain)} of {len(scan)} scan flops"
                  + (f", off: {', '.join(off_chain[:5])}" if off_chain else ""))


def report_chain_lengths(netlist, chains, limit, balance, clocks, report):
    lengths = [len(flops) for flops in chains.values()]
    if not lengths:
        return
    report.result("chain length", max(lengths) <= limit,
                  f"longest {max(lengths)} flops (limit {limit})")
    if clocks is None:
        report.result("chain balance", max(lengths) - min(lengths) <= balance,
                      f"{min(lengths)} to {max(lengths)} flops (within {balance})")
    else:
        check_chain_domains(netlist, chains, clocks, balance, report)


# ============================================================================
# Scan: clock domains
# ============================================================================

def domain_clocks(design, settings):
    """Clock ports whose flops take chains of their own, or None when the
    level mixes them."""
    if "scan_domain_clocks" not in settings:
        return None
    clocks = settings["scan_domain_clocks"]
    absent = [clock for clock in clocks if clock not in design["pins"]]
    if not clocks or absent:
        raise InputError(f"scan_domain_clocks names no clock port of the design: {clocks}")
    return clocks


class ClockPorts:
    """Ports that reach a clock net. The search runs back through
    combinational cells and through a clock gate's clock input, and stops
    at ports, at other sequential cells and at macros."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net, depth=0):
        if net is None:
            return frozenset()
        if net in self.memo:
            return self.memo[net]
        if depth > 200:
            raise InputError(f"clock net {net} is more than 200 cells deep")
        self.memo[net] = frozenset()
        ports = set()
        for component, pin in self.netlist.drivers[net]:
            if component == "PIN":
                ports.add(pin)
                continue
            if self.netlist.block(component):
                continue
            pins = self.netlist.pins(component)
            if "GCLK" in pins:
                ports |= self.of(self.netlist.pin_net.get((component, "CLK")), depth + 1)
            elif "CLK" not in pins:
                for input_pin, direction in pins.items():
                    if direction == "INPUT":
                        ports |= self.of(self.netlist.pin_net.get((component, input_pin)), depth + 1)
        self.memo[net] = frozenset(ports)
        return self.memo[net]


def check_chain_domains(netlist, chains, clocks, balance, report):
    """Each chain on the flops of one clock, and the chains of each clock
    balanced among themselves."""
    # Every input of a clock mux is followed, the select and the shift
    # clock too. These reach scan_en and clk_test, which are not domain
    # clocks, so only the functional input names the domain. This goes by
    # the cells' connections and not by the mux instance names.
    ports = ClockPorts(netlist)
    flop_count = Counter()
    domain_chains = defaultdict(list)
    mixed = []
    for chain, flops in sorted(chains.items()):
        found = {}
        for flop in flops:
            reached = sorted(ports.of(netlist.pin_net.get((flop, "CLK"))) & set(clocks))
            domain = " and ".join(reached) if reached else "no clock port"
            found.setdefault(domain, []).append(flop)
            flop_count[domain] += 1
        if len(found) == 1 and next(iter(found)) in clocks:
            domain_chains[next(iter(found))].append(len(flops))
        elif not found:
            mixed.append(f"chain {chain} holds no flop")
        else:
            mixed.append(f"chain {chain} on " + ", ".join(
                f"{domain} ({len(members)}, {members[0]})" for domain, members in found.items()))

    def chains_of(count):
        return f"{count} chain" + ("s" if count != 1 else "")

    counts = ", ".join(f"{domain} {flop_count[domain]} flops ({chains_of(len(domain_chains[domain]))} "
                       f"of its own)" for domain in clocks)
    counts += "".join(f", {domain} {flop_count[domain]} flops"
                      for domain in flop_count if domain not in clocks)
    report.result("scan chain domains", bool(chains) and not mixed,
                  f"every chain on one clock, {counts}" if not mixed else
                  f"{len(mixed)} of {len(chains)} chains mix clocks, {counts}; {'; '.join(mixed[:2])}")

    for domain in clocks:
        lengths = domain_chains[domain]
        if lengths:
            report.result("chain balance", max(lengths) - min(lengths) <= balance,
                          f"{domain}: {chains_of(len(lengths))} of {min(lengths)} to "
                          f"{max(lengths)} flops (within {balance})")


# ============================================================================
# Top level: tiles
# ============================================================================

# DEF orientation of each place_macro orientation
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
TURNED = {"W", "E", "FW", "FE"}


def floorplan_orientation(path):
    """Orientation that the floorplan script gives the tiles."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read floorplan script {path}: {error}")
    text = re.sub(r"\\\n", " ", text)
    found = set(re.findall(r"^\s*place_macro\b.*?-orientation\s+(\S+)", text, re.M))
    if len(found) != 1 or not found <= ORIENTATIONS.keys():
        raise InputError(f"{path} gives the tiles no single orientation: {sorted(found)}")
    return ORIENTATIONS[found.pop()]


def component_box(component, macro, dbu):
    width, height = round(macro.width * dbu), round(macro.height * dbu)
    if component.orient in TURNED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def check_tiles(design, settings, macros, orientation, options, report):
    """Tiles in their rows, one column east of the spine. Returns the tile
    instance and box of each stop."""
    dbu = design["dbu"]
    die = design["die"]
    master = settings["tile_master"][0]
    if master not in macros:
        raise InputError(f"tile master {master} is in no LEF")
    tile = macros[master]
    pattern = re.compile(settings["tile_instance"])
    stop_rows = [int(stop) for stop in settings["stop_rows"]]

    tiles, strays = {}, []
    for name, component in design["components"].items():
        if component.master != master:
            continue
        match = pattern.search(name)
        if match and int(match.group(1)) not in tiles:
            tiles[int(match.group(1))] = name
        else:
            strays.append(name)
    missing = sorted(set(stop_rows) - set(tiles))
    extra = sorted(set(tiles) - set(stop_rows)) + strays
    unfixed = sorted(name for name in tiles.values()
                     if design["components"][name].status != "FIXED")
    report.result("tiles placed", not missing and not extra and not unfixed,
                  f"{len(tiles) - len(unfixed)} of {len(stop_rows)} {master} tiles FIXED"
                  + (f", no tile for stops {missing}" if missing else "")
                  + (f", not in the rows: {', '.join(map(str, extra[:3]))}" if extra else "")
                  + (f", not FIXED: {', '.join(unfixed[:3])}" if unfixed else ""))
    placed = {stop: name for stop, name in tiles.items()
              if design["components"][name].status != "UNPLACED"}
    if not placed:
        raise InputError("no tile is placed, so the floorplan cannot be checked")
    boxes = {stop: component_box(design["components"][name], tile, dbu)
             for stop, name in placed.items()}

    wrong = sorted(name for name in placed.values()
                   if design["components"][name].orient != orientation)
    report.result("tile orientation", not wrong,
                  f"every tile {orientation}, as the floorplan sets it" if not wrong
                  else f"not {orientation}: " + ", ".join(
                      f"{name} {design['components'][name].orient}" for name in wrong[:3]))

    order = sorted(placed, key=lambda stop: -boxes[stop][1])
    report.result("row order", order == [stop for stop in stop_rows if stop in placed],
                  f"stops {' '.join(map(str, order))} north to south "
                  f"(stop_rows {' '.join(map(str, stop_rows))})")

    # The spine runs from the core's west edge to the tile column.
    core_west = min(x for _, x, _, _ in design["rows"])
    west = {box[0] for box in boxes.values()}
    spine = (min(west) - core_west) / dbu
    east = (die[2] - max(box[2] for box in boxes.values())) / dbu
    spine_width = float(settings["spine_width"][0])
    east_margin = float(settings["east_margin"][0])
    report.result("tile column",
                  len(west) == 1 and spine >= spine_width - 1e-9 and east <= east_margin + 1e-9,
                  f"{'one column' if len(west) == 1 else f'{len(west)} columns'} at x "
                  f"{min(west) / dbu:.3f} um, spine {spine:.3f} um "
                  f"(at least {spine_width:g}), {east:.3f} um east of the tiles "
                  f"(at most {east_margin:g})")

    column = sorted(boxes.values(), key=lambda box: box[1])
    channels = [(upper[1] - lower[3]) / dbu for lower, upper in zip(column, column[1:])]
    limit = options.channel_max
    report.result("channels", bool(channels) and all(0 <= gap <= limit + 1e-9 for gap in channels),
                  f"{min(channels):.3f} to {max(channels):.3f} um between tiles "
                  f"(limit {limit:g}, planned {float(settings['tile_channel'][0]):g})"
                  if channels else "fewer than two tiles placed")

    # Long side and pin edge of each tile as placed
    turned = sorted(name for name in placed.values()
                    if design["components"][name].orient in TURNED)
    across, along = tile.width, tile.height
    aspect = along / across
    report.result("tile aspect",
                  along >= across and aspect <= options.aspect_max + 1e-9 and not turned,
                  f"{across:.3f} x {along:.3f} um, {aspect:.3f} north-south over "
                  f"east-west (limit {options.aspect_max:g}), from the {master} LEF"
                  + (f", turned on its side: {', '.join(turned[:3])}" if turned else ""))

    # A tile's pins lie on its own west edge, which must face the spine.
    signal = {name: shape for name, shape in tile.shapes.items() if name not in tile.supply}
    on_west = [name for name, shape in signal.items() if shape[1] <= 1e-9]
    away = sorted(name for name in placed.values()
                  if design["components"][name].orient not in ("N", "FS"))
    report.result("tile pin edge", bool(signal) and len(on_west) == len(signal) and not away,
                  f"{len(on_west)} of {len(signal)} tile pins on the tile's west edge, "
                  + (f"facing away from the spine in {', '.join(away[:3])}" if away
                     else "facing the spine"))
    return placed, boxes


def check_keepouts(design, settings, macros, sites, boxes, master, report):
    """Rows and cells clear of the halo round each tile, and utilization of
    the rows that remain."""
    dbu = design["dbu"]
    halo_x = round(float(settings["tile_halo_x"][0]) * dbu)
    halo_y = round(float(settings["tile_halo_y"][0]) * dbu)
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
                for box in boxes.values()]

    row_area = 0.0
    blocked_rows = []
    for site, x, y, count in design["rows"]:
        if site not in sites:
            raise InputError(f"site {site} is in no LEF")
        width, height = sites[site]
        row_area += count * width * height
        row = (x, y, x + round(count * width * dbu), y + round(height * dbu))
        if any(overlaps(row, keepout) for keepout in keepouts):
            blocked_rows.append(f"row at y {y / dbu:.3f}")

    cell_area = 0.0
    blocked_cells, unplaced = [], []
    for name, component in design["components"].items():
        if component.master == master:
            continue
        if component.master not in macros:
            raise InputError(f"cell {component.master} of {name} is in no LEF")
        macro = macros[component.master]
        cell_area += macro.area
        if component.status == "UNPLACED":
            unplaced.append(name)
            continue
        box = component_box(component, macro, dbu)
        if any(overlaps(box, keepout) for keepout in keepouts):
            blocked_cells.append(name)

    report.result("keep-outs", not blocked_rows and not blocked_cells,
                  f"no row or cell within {halo_x / dbu:g} x {halo_y / dbu:g} um of a tile"
                  if not blocked_rows and not blocked_cells else
                  f"{len(blocked_rows)} rows and {len(blocked_cells)} cells within "
                  f"{halo_x / dbu:g} x {halo_y / dbu:g} um of a tile: "
                  + ", ".join((blocked_rows + blocked_cells)[:3]))

    cells = len(design["components"]) - len(boxes)
    report.result("cells placed", not unplaced,
                  f"{cells - len(unplaced)} of {cells} cells placed"
                  + (f", not placed: {', '.join(sorted(unplaced)[:3])}" if unplaced else ""))

    density = float(settings["place_density"][0])
    utilization = cell_area / row_area
    report.result("utilization", utilization <= density + 1e-9,
                  f"{100 * utilization:.2f}% of {row_area:.1f} um2 of rows outside the tiles, "
                  f"{cell_area:.1f} um2 of cells (at most {100 * density:g}%, the placement density)")


# ============================================================================
# Top level: pins and layers
# ============================================================================

def tile_pin_of(port, stop, widths):
    """Tile pin that a top port of one stop feeds, as the floorplan maps it."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        return port
    name, index = match.group(1), int(match.group(2))
    if name not in widths:
        return name
    return f"{name}[{index - stop * widths[name]}]"


def layer_range(text, layers):
    low, _, high = text.partition("-")
    if low not in layers or (high or low) not in layers:
        raise InputError(f"layer range {text} names no routing layer")
    return layers[layers.index(low):layers.index(high or low) + 1]


def order_break(pins, placed, key):
    """Name of the first pin out of list order along an edge, or None."""
    listed = [name for name in pins if name in placed]
    along = sorted(listed, key=key)
    return next((got for got, want in zip(along, listed) if got != want), None)


def check_top_pins(design, settings, pin_lists, tiles, boxes, macros, layers, report):
    dbu = design["dbu"]
    die = design["die"]
    tile = macros[settings["tile_master"][0]]
    signal = {name: pin for name, pin in design["pins"].items()
              if pin["use"] not in ("POWER", "GROUND")}

    planned = [name for pins in pin_lists.values() for name in pins]
    twice = sorted(name for name, count in Counter(planned).items() if count > 1)
    missing = sorted(set(planned) - set(signal))
    unplanned = sorted(set(signal) - set(planned))
    report.result("pins planned", not twice and not missing and not unplanned,
                  f"{len(planned)} pins in the pin order, {len(signal)} signal ports"
                  + (f", listed twice: {twice[:3]}" if twice else "")
                  + (f", not ports: {missing[:3]}" if missing else "")
                  + (f", not planned: {unplanned[:3]}" if unplanned else ""))

    unplaced = sorted(name for name, pin in signal.items() if not pin["place"] or not pin["shape"])
    report.result("pins placed", not unplaced,
                  f"{len(signal) - len(unplaced)} of {len(signal)} signal pins"
                  + (f", not placed: {', '.join(unplaced[:5])}" if unplaced else ""))
    placed = {name: pin for name, pin in signal.items() if name not in unplaced}

    def centre(name):
        box = pin_box(placed[name])
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    # Agent pins: west edge, level with the tile pin that each one feeds
    widths = {}
    for name in tile.pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    agent_count, off_side, off_track, out_of_order = 0, [], [], []
    for stop in tiles:
        pins = [name for name in pin_lists[f"west_pins({stop})"] if name in placed]
        agent_count += len(pins)
        box = boxes[stop]
        for name in pins:
            _, y = centre(name)
            if pin_edge(placed[name], die) != "west" or not box[1] <= y <= box[3]:
                off_side.append(name)
                continue
            tile_pin = tile_pin_of(name, stop, widths)
            if tile_pin not in tile.shapes:
                raise InputError(f"port {name} feeds no pin {tile_pin} of the tile")
            layer, _, low, _, high = tile.shapes[tile_pin]
            if placed[name]["layers"] != {layer} or abs(y - (box[1] + (low + high) / 2 * dbu)) > 1:
                off_track.append(name)
        broken = order_break(pins, placed, lambda name: -centre(name)[1])
        if broken:
            out_of_order.append(broken)
    report.result("agent pin side", agent_count > 0 and not off_side,
                  f"{agent_count - len(off_side)} of {agent_count} on the west edge "
                  f"beside their own tile"
                  + (f", elsewhere: {', '.join(off_side[:3])}" if off_side else ""))
    report.result("agent pin tracks", agent_count > 0 and not off_track,
                  f"{agent_count - len(off_track) - len(off_side)} level with their tile pin "
                  f"on its layer" + (f", off it: {', '.join(off_track[:3])}" if off_track else ""))
    report.result("agent pin order", not out_of_order,
                  f"{len(tiles)} stops north to south in the pin order" if not out_of_order
                  else f"order breaks at {', '.join(out_of_order[:3])}")

    # Scan and control pins: north and south edges, over their spans
    allowed = set(settings["pin_layers_north"])
    for label, lists in (("scan pin edges", (("north_scan_pins", "north"),
                                              ("south_scan_pins", "south"))),
                         ("control pin edge", (("north_ctrl_pins", "north"),))):
        count, wrong, figures = 0, [], []
        for list_name, side in lists:
            span = [float(value) * dbu for value in settings[list_name.replace("_pins", "_span")]]
            pins = [name for name in pin_lists[list_name] if name in placed]
            count += len(pins)
            wrong += [name for name in pins
                      if pin_edge(placed[name], die) != side
                      or not placed[name]["layers"] <= allowed
                      or not span[0] <= centre(name)[0] <= span[1]]
            broken = order_break(pins, placed, lambda name: centre(name)[0])
            if broken:
                wrong.append(f"{broken} out of order")
            figures.append(f"{len(pins)} {side} over {span[0] / dbu:g} to {span[1] / dbu:g} um")
        report.result(label, count > 0 and not wrong,
                      f"{', '.join(figures)}, on {' '.join(sorted(allowed))}, west to east in the "
                      f"pin order" + (f"; wrong: {', '.join(wrong[:3])}" if wrong else ""))

    signal_layers = layer_range(settings["signal_layers"][0], layers)
    wrong_layer = sorted(name for name, pin in placed.items() if not pin["layers"] <= set(signal_layers))
    used = sorted({layer for pin in placed.values() for layer in pin["layers"]}, key=layers.index)
    report.result("pin layers", not wrong_layer,
                  f"signal pins on {' '.join(used)}, within {settings['signal_layers'][0]}"
                  + (f", outside it: {', '.join(wrong_layer[:3])}" if wrong_layer else ""))


def check_top_layers(design, settings, layers, report):
    # Layers above the signals' top layer, up to the supply pins, carry the
    # supply alone.
    top = settings["top_layer"][0]
    supply_layer = settings["supply_pin_layer"][0]
    if top not in layers or supply_layer not in layers:
        raise InputError(f"top layer {top} or supply pin layer {supply_layer} is not a routing layer")
    supply_only = layers[layers.index(top) + 1:layers.index(supply_layer) + 1]
    signal_pins = [pin for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    used = {layer for pin in signal_pins for layer in pin["layers"]} | design["routed_layers"]
    above = sorted(set(supply_only) & used, key=layers.index)
    report.result("routing layers", not above,
                  f"signal pins and wires on {' '.join(sorted(used & set(layers), key=layers.index))}, "
                  f"top {top}" + (f", above it: {' '.join(above)}" if above else ""))

    special = sorted(design["special_layers"] & set(layers), key=layers.index)
    bare = [layer for layer in supply_only if layer not in special]
    report.result("supply straps", bool(supply_only) and not bare,
                  f"supply wiring on {' '.join(special)}, straps on {' '.join(supply_only)} "
                  f"above {top}" + (f", none on {' '.join(bare)}" if bare else ""))

    supply = {name: pin for name, pin in design["pins"].items()
              if pin["use"] in ("POWER", "GROUND")}
    wrong = sorted(name for name, pin in supply.items() if pin["layers"] != {supply_layer})
    report.result("supply pins", bool(supply) and not wrong,
                  f"{len(supply)} supply nets with pins on {supply_layer}"
                  + (f", other layers: {', '.join(wrong)}" if wrong else ""))


# ============================================================================
# Top level: scan
# ============================================================================

class ShiftGroups:
    """Shift groups whose clock gate reaches a net. The search runs back
    through combinational cells and through a clock gate's clock input, and
    stops at ports, at other sequential cells and at a shift clock gate,
    whose instance name gives the group. Macros are stopped at as well."""

    def __init__(self, netlist, gate):
        self.netlist = netlist
        self.gate = re.compile(gate)
        self.memo = {}

    def of(self, net, depth=0):
        if net is None:
            return frozenset()
        if net in self.memo:
            return self.memo[net]
        if depth > 200:
            raise InputError(f"clock net {net} is more than 200 cells deep")
        self.memo[net] = frozenset()
        groups = set()
        for component, _ in self.netlist.drivers[net]:
            if component == "PIN" or self.netlist.block(component):
                continue
            pins = self.netlist.pins(component)
            match = self.gate.search(component)
            if "GCLK" in pins and match:
                groups.add(int(match.group(1)))
            elif "GCLK" in pins:
                groups |= self.of(self.netlist.pin_net.get((component, "CLK")), depth + 1)
            elif "CLK" not in pins:
                for pin, direction in pins.items():
                    if direction == "INPUT":
                        groups |= self.of(self.netlist.pin_net.get((component, pin)), depth + 1)
        self.memo[net] = frozenset(groups)
        return self.memo[net]


def check_top_scan(design, settings, macros, tiles, options, report):
    exclude = settings["scan_exclude"]
    scan_in = settings["scan_in_port"][0]
    scan_out = settings["scan_out_port"][0]
    first = int(settings["scan_first_chain"][0])
    last = int(settings["scan_last_chain"][0])

    scan, plain, unswapped = scan_flops(design, macros, exclude)
    report.result("scan cells", not unswapped,
                  f"{len(scan)} scan flops, {len(plain) - len(unswapped)} "
                  f"flops left out by rule"
                  + (f", not scan: {', '.join(unswapped[:5])}" if unswapped else ""))

    netlist = Netlist(design, macros)
    chain_ports = list(range(first, last + 1))
    absent = [chain for chain in chain_ports
              if f"{scan_in}[{chain}]" not in design["pins"] or f"{scan_out}[{chain}]" not in design["pins"]]
    if absent:
        raise InputError(f"no scan ports for the top's chains {absent[:3]}")
    chains, on_chain, broken = trace_chains(netlist, scan, scan_in, scan_out, chain_ports)
    report.result("scan chains", bool(chain_ports) and not broken,
                  f"{len(chain_ports) - len(broken)} of {len(chain_ports)} top chains traced, "
                  f"{scan_in}[{first}] to [{last}]" + (f"; {'; '.join(broken[:3])}" if broken else ""))
    report_chain_lengths(netlist, chains, int(settings["scan_chain_limit"][0]), options.chain_balance,
                         domain_clocks(design, settings), report)
    off_chain = sorted(scan - on_chain)
    report.result("flops on chains", not off_chain,
                  f"{len(on_chain)} of {len(scan)} scan flops"
                  + (f", off: {', '.join(off_chain[:5])}" if off_chain else ""))

    groups = ShiftGroups(netlist, options.shift_gate)
    strays = []
    for chain, flops in chains.items():
        found = {}
        for flop in flops:
            for group in groups.of(netlist.pin_net.get((flop, "CLK"))) or {None}:
                found.setdefault(group, flop)
        if not flops:
            strays.append(f"chain {chain} holds no flop")
        elif set(found) != {options.scan_group}:
            strays.append(f"chain {chain} on groups "
                          + ", ".join(f"{group} ({flop})" for group, flop in found.items()))
    report.result("chain groups", bool(chains) and not strays,
                  f"every top chain clocked in shift group {options.scan_group} alone"
                  if not strays else "; ".join(strays[:2]))

    check_tile_chain_ports(design, netlist, groups, tiles, scan_in, scan_out, first, report)


def check_tile_chain_ports(design, netlist, groups, tiles, scan_in, scan_out, first, report):
    """The tiles' chains run from their scan ports to the tile of their stop,
    at most through a plain register of the tile's own shift group."""
    per_tile = first // len(tiles) if tiles else 0
    if per_tile * len(tiles) != first:
        raise InputError(f"{first} tile chains do not divide among {len(tiles)} tiles")

    tile_group = {}
    for stop, name in tiles.items():
        found = set()
        for pin, direction in netlist.pins(name).items():
            if direction == "INPUT":
                found |= groups.of(netlist.pin_net.get((name, pin)))
        tile_group[stop] = found

    wrong, staged = [], 0
    for chain in range(first):
        stop, bit = divmod(chain, per_tile)
        tile = tiles.get(stop)
        if tile is None or len(tile_group[stop]) != 1:
            wrong.append(f"chain {chain}: tile of stop {stop} has shift groups "
                         f"{sorted(tile_group.get(stop, []))}")
            continue

        # scan input: through buffers and stage registers to the tile
        reached, stages = [], []
        queue = deque([netlist.pin_net.get(("PIN", f"{scan_in}[{chain}]"))])
        seen = set(queue)
        while queue:
            net = queue.popleft()
            if net is None:
                continue
            for component, pin in netlist.loads[net]:
                if (component, pin) in netlist.drivers[net]:
                    continue
                master = netlist.master(component)
                pins = netlist.pins(component) if component != "PIN" else {}
                if BUFFER_CELL.match(master) and pin == "A":
                    following = netlist.pin_net.get((component, "Y"))
                elif "CLK" in pins and "SI" not in pins and pin == "D" and "GCLK" not in pins:
                    stages.append(component)
                    following = netlist.pin_net.get((component, "Q" if "Q" in pins else "QN"))
                else:
                    reached.append((component, pin))
                    continue
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
        if reached != [(tile, f"{scan_in}[{bit}]")]:
            wrong.append(f"{scan_in}[{chain}] reaches {reached[:2]}")
            continue
        stray = [stage for stage in stages
                 if groups.of(netlist.pin_net.get((stage, "CLK"))) != tile_group[stop]]
        if len(stages) > 1 or stray:
            wrong.append(f"{scan_in}[{chain}] passes {stages[:2]} "
                         f"(tile group {sorted(tile_group[stop])})")
            continue
        staged += len(stages)

        # scan output: back through buffers to the tile
        net = netlist.pin_net.get(("PIN", f"{scan_out}[{chain}]"))
        source = None
        for _ in range(50):
            drivers = netlist.drivers.get(net, []) if net else []
            if len(drivers) != 1:
                break
            component, pin = drivers[0]
            if BUFFER_CELL.match(netlist.master(component)):
                net = netlist.pin_net.get((component, "A"))
                continue
            source = (component, pin)
            break
        if source != (tile, f"{scan_out}[{bit}]"):
            wrong.append(f"{scan_out}[{chain}] driven from {source}")

    report.result("tile chain ports", first > 0 and not wrong,
                  f"{first - len(wrong)} of {first} tile chains run from their ports to their "
                  f"own tile, {staged} through a stage register of the tile's shift group"
                  + (f"; {'; '.join(wrong[:2])}" if wrong else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", help="floorplan script that places the tiles")
    parser.add_argument("--channel-max", type=float, help="widest channel between tiles, um")
    parser.add_argument("--aspect-max", type=float, help="largest tile aspect ratio")
    parser.add_argument("--chain-balance", type=int, help="largest difference of chain lengths")
    parser.add_argument("--scan-group", type=int, help="shift group of the level's own chains")
    parser.add_argument("--shift-gate", default=r"u_shift_gate(\d+)\.u_icg$",
                        help="instance name of the clock gate of shift group N")
    arguments = parser.parse_args()

    try:
        settings = tcl_variables(arguments.setup, sorted(set(SETTINGS + TOP_SETTINGS + OPTIONAL_SETTINGS)),
                                 TOP_STRINGS)
        top = "tile_master" in settings
        print(f"check_floorplan: {arguments.def_file}")
        report = Report()
        if not top:
            require(settings, SETTINGS, arguments.setup)
            pin_order = tcl_variables(arguments.pin_order, ["pin_order"])
            require(pin_order, ["pin_order"], arguments.pin_order)
            layers, sites, macros = read_lef(arguments.lef)
            design = read_def(arguments.def_file)
            check_outline(design, settings, macros, sites, report)
            check_pins(design, settings, pin_order["pin_order"], layers, report)
            check_scan(design, settings, macros, report)
        else:
            require(settings, TOP_SETTINGS + TOP_STRINGS, arguments.setup)
            needed = ["floorplan", "channel_max", "aspect_max", "chain_balance", "scan_group"]
            absent = [f"--{name.replace('_', '-')}" for name in needed
                      if getattr(arguments, name) is None]
            if absent:
                raise InputError(f"the top level needs {' '.join(absent)}")
            orientation = floorplan_orientation(arguments.floorplan)
            stops = [int(stop) for stop in settings["stop_rows"]]
            list_names = [f"west_pins({stop})" for stop in stops]
            list_names += ["north_scan_pins", "north_ctrl_pins", "south_scan_pins"]
            pin_lists = tcl_variables(arguments.pin_order, list_names)
            require(pin_lists, list_names, arguments.pin_order)
            lefs = arguments.lef + [path for path in settings["tile_lef"] if path not in arguments.lef]
            layers, sites, macros = read_lef(lefs)
            design = read_def(arguments.def_file)
            master = settings["tile_master"][0]
            unknown = sorted({component.master for component in design["components"].values()
                              if component.master not in macros})
            if unknown:
                raise InputError(f"no LEF macro for {', '.join(unknown[:5])}")
            tiles, boxes = check_tiles(design, settings, macros, orientation, arguments, report)
            check_keepouts(design, settings, macros, sites, boxes, master, report)
            check_top_pins(design, settings, pin_lists, tiles, boxes, macros, layers, report)
            check_top_layers(design, settings, layers, report)
            check_top_scan(design, settings, macros, tiles, arguments, report)
    except InputError as error:
        sys.stdout.flush()
        print(f"check_floorplan: ERROR {error}", file=sys.stderr)
        return 2

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
