#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : scan chain trace and shift testbench writer
# ============================================================================
"""Trace the scan chains of a gate-level netlist and write a shift testbench.

Usage: scan_shift_sim.py --netlist FILE [--netlist FILE ...] --top MODULE
                         --lef FILE [...] --models FILE [...] --out DIR
                         --clock PORT [--clock PORT] [--test-clock PORT]
                         [--chains N] [--phase-output PORT]

With one shift clock on the clock ports the testbench shifts one burst.
With --test-clock it gives the four staggered shift clocks of the top and
shifts four bursts: scan enable is dropped and raised with no clock pulse
after the first, and around a capture after the second and third. The
shift phase output must then toggle on each pulse of group 0 alone. Exit
status 0 when the files are written, 1 when a chain is broken or leaves
its group, 2 when an input cannot be read.
"""

import argparse
import random
import re
import sys
from collections import deque
from pathlib import Path

from gate_netlist import InputError, plain, read_lef, read_netlist

INVERTER = re.compile(r"^(CK)?INV")
BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLAIN_FLOP = re.compile(r"^DFFHQN?x")

SHIFT_PERIOD_NS = 5.0
ID_BITS = 64


# ============================================================================
# Chain trace
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.error = None
        self.group = None
        self.plain = []

    @property
    def staged(self):
        """The chain starts on a plain flop, which loads its scan input in
        a capture too."""
        return bool(self.plain) and self.plain[0] == 0

    @property
    def parity(self):
        return self.inversions % 2


def scan_flops(design, macros):
    flops = {}
    for instance, master in design.cells.items():
        pins = macros[master].signal_pins()
        if "SI" in pins and "SE" in pins:
            output = "QN" if "QN" in pins else "Q"
            flops[instance] = output
    return flops


def plain_flops(design, macros):
    """Sequential cells without scan, by the kind that the trace gives them.

    A plain rising-edge flop may stand on a chain, as the register that the
    top places in front of a tile's scan input. Other sequential cells
    (negative-edge flops, latches, flops with set or clear) stop the trace.
    """
    stages, others = {}, {}
    for instance, master in design.cells.items():
        pins = macros[master].signal_pins()
        if "D" not in pins or "CLK" not in pins or "SI" in pins:
            continue
        if PLAIN_FLOP.match(master) and set(pins) <= {"D", "CLK", "Q", "QN"}:
            stages[instance] = "QN" if "QN" in pins else "Q"
        else:
            others[instance] = master
    return stages, others


def reach(design, net, flops, stages, others, port_pattern):
    """Chain elements that a net reaches through buffers and inverters.

    Returns a list of (target, inversions) pairs for each kind: "scan" for
    the scan input of a scan flop or a scan output port, "stage" for the
    data input of a plain flop and "other" for that of any other
    sequential cell.
    """
    found = {"scan": [], "stage": [], "other": []}
    seen = {net}
    queue = deque([(net, 0)])
    while queue:
        current, inversions = queue.popleft()
        for instance, pin in design.net_pins[current]:
            if instance == "PORT":
                if port_pattern.fullmatch(pin) and design.ports[pin] == "output":
                    found["scan"].append((pin, inversions))
                continue
            if pin == "SI" and instance in flops:
                found["scan"].append((instance, inversions))
                continue
            if pin == "D" and instance in stages:
                found["stage"].append((instance, inversions))
                continue
            if pin == "D" and instance in others:
                found["other"].append((instance, inversions))
                continue
            master = design.cells[instance]
            if pin == "A" and (INVERTER.match(master) or BUFFER.match(master)):
                output = design.pin_net.get((instance, "Y"))
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace_chains(design, macros, scan_in, scan_out):
    flops = scan_flops(design, macros)
    stages, others = plain_flops(design, macros)
    in_pattern = re.compile(rf"{re.escape(scan_in)}\[(\d+)\]")
    out_pattern = re.compile(rf"{re.escape(scan_out)}\[(\d+)\]")
    indices = sorted(int(match.group(1)) for port in design.ports
                     for match in [in_pattern.fullmatch(port)] if match)
    if not indices:
        raise InputError(f"the netlist has no {scan_in} ports")
    if indices != list(range(len(indices))):
        raise InputError(f"{scan_in} ports are not numbered from 0 without gaps")

    chains = []
    owner = {}
    for index in indices:
        chain = Chain(index)
        chains.append(chain)
        net = design.pin_net.get(("PORT", f"{scan_in}[{index}]"))
        while chain.error is None:
            where = f"after {chain.flops[-1]}" if chain.flops else f"at {scan_in}[{index}]"
            found = reach(design, net, flops, stages, others, out_pattern) if net is not None \
                else {"scan": [], "stage": [], "other": []}

            # A scan flop's output can also feed the data input of a plain
            # flop in the logic, so a scan target is taken first.
            targets = found["scan"] or found["stage"]
            if not targets and found["other"]:
                target = found["other"][0][0]
                chain.error = f"stops {where} at {target} ({design.cells[target]})"
                break
            if len(targets) != 1:
                kinds = ", ".join(target for target, _ in targets[:3])
                chain.error = (f"open {where}" if not targets
                               else f"forks {where} to {kinds}")
                break
            target, inversions = targets[0]
            chain.inversions += inversions
            if target in flops or target in stages:
                if target in owner:
                    chain.error = f"meets {target} of chain {owner[target]}"
                    break
                owner[target] = index
                if target in stages:
                    chain.plain.append(len(chain.flops))
                chain.flops.append(target)
                output = flops.get(target) or stages[target]
                if output == "QN":
                    chain.inversions += 1
                net = design.pin_net.get((target, output))
            elif target != f"{scan_out}[{index}]":
                chain.error = f"ends on {target}"
            else:
                break
        if chain.error is None and len(chain.flops) == len(chain.plain):
            chain.error = "holds no scan flop"

    off_chain = sorted(set(flops) - set(owner))
    return chains, flops, off_chain


# ============================================================================
# Patterns
# ============================================================================

def chain_stream(index, burst, cycles):
    """Bits shifted into one chain in one burst, first bit first.

    The first ID_BITS bits identify the chain: its index in eight bits, the
    same inverted, then a pseudo-random tail seeded by the index and the
    burst. The rest alternates, so that every flop toggles in every cycle
    once it is full.
    """
    header = [int(bit) for bit in f"{index:08b}"]
    header += [1 - bit for bit in header]
    tail = random.Random(0x5CA7 + 1000 * burst + index)
    bits = header + [tail.randint(0, 1) for _ in range(ID_BITS - len(header))]
    bits += [(cycle + index) % 2 for cycle in range(cycles - ID_BITS)]
    return bits


def write_patterns(chains, bursts, out_dir, transitions=None):
    """Pattern files of all bursts, one after the other, one row a cycle.

    Chain 0 is the least significant bit of each row. transitions names,
    for every burst after the first, what happens between it and the burst
    before: "capture", or "hold" for a change of scan enable with every
    clock parked. A hold keeps the chains, so the stream runs on across it.
    A capture, like the start, leaves unknown or captured data, so each
    output is compared from the cycle in which the next burst's first bit
    reaches it. A chain that starts on a plain flop is the exception: that
    flop loads the scan input in the capture, so the bit just before the
    new burst's first one is known as well.

    Returns the scan input word of each capture, the opposite of the last
    bit shifted in, so that a capture without a clock edge on the plain
    flop is seen.
    """
    transitions = transitions or ["capture"] * (len(bursts) - 1)
    stimulus, expected, compared = [], [], []
    captures = []
    history = [[] for _ in chains]
    captured = [None for _ in chains]
    for burst, cycles in enumerate(bursts):
        if burst > 0 and transitions[burst - 1] == "capture":
            word = [1 - bits[-1] for bits in history]
            captures.append(word)
            history = [[] for _ in chains]
            captured = [bit if chain.staged else None for chain, bit in zip(chains, word)]
        streams = [chain_stream(chain.index, burst, cycles) for chain in chains]
        for cycle in range(cycles):
            stimulus_word, expected_word, compared_word = [], [], []
            for number, (chain, stream) in enumerate(zip(chains, streams)):
                bits = history[number]
                bits.append(stream[cycle])
                stimulus_word.append(stream[cycle])
                # After n shifts since the last capture the output holds the
                # bit shifted in at n - length, or before that the captured
                # content of flop length - n.
                source = len(bits) - len(chain.flops)
                if source >= 0:
                    value = bits[source]
                elif source == -1 and captured[number] is not None:
                    value = captured[number]
                else:
                    value = None
                expected_word.append(0 if value is None else value ^ chain.parity)
                compared_word.append(0 if value is None else 1)
            stimulus.append("".join(map(str, reversed(stimulus_word))))
            expected.append("".join(map(str, reversed(expected_word))))
            compared.append("".join(map(str, reversed(compared_word))))

    for name, rows in (("stimulus", stimulus), ("expected", expected), ("compared", compared)):
        (out_dir / f"{name}.mem").write_text("\n".join(rows) + "\n")
    return captures


# ============================================================================
# Cell models of every threshold voltage
# ============================================================================

def model_ports(paths):
    """Port directions of each module in the cell model files."""
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read cell models {path}: {error}")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule",
                                 text, re.M | re.S):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            ports = [name.strip() for name in match.group(2).split(",") if name.strip()]
            modules[match.group(1)] = [(name, directions.get(name)) for name in ports]
    return modules


def write_cell_models(design, macros, model_files, out_dir):
    """Modules for the masters that the model files lack.

    The kit's models are given for the regular threshold voltage only. A
    master of another flavour gets a module of its own name that wraps the
    regular one, and a cell without signal pins an empty module.
    """
    models = model_ports(model_files)
    lines = ["// Written by scripts/scan_shift_sim.py: cell flavours for the kit's models", ""]
    for master in sorted(set(design.cells.values())):
        if master in models:
            continue
        signal = macros[master].signal_pins()
        if not signal:
            if not PHYSICAL.match(master):
                raise InputError(f"{master} has no signal pins and no model")
            lines += [f"module {master};", "endmodule", ""]
            continue
        regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if regular == master or regular not in models:
            raise InputError(f"no model for {master}")
        ports = models[regular]
        if {name for name, _ in ports} != set(signal):
            raise InputError(f"the model of {regular} and the LEF of {master} differ in pins")
        names = ", ".join(name for name, _ in ports)
        lines.append(f"module {master} ({names});")
        for name, direction in ports:
            if direction is None:
                raise InputError(f"the model of {regular} gives no direction for {name}")
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name, _ in ports)
        lines += [f"  {regular} base ({connections});", "endmodule", ""]
    (out_dir / "cell_flavours.v").write_text("\n".join(lines))


# ============================================================================
# Shift clock groups
# ============================================================================

def net_driver(design, macros, net):
    for instance, pin in design.net_pins[net]:
        if instance == "PORT":
            if design.ports[pin] == "input":
                return instance, pin
        elif macros[design.cells[instance]].signal_pins().get(pin) == "OUTPUT":
            return instance, pin
    return None


def clock_groups(design, macros, net, gate_pattern, memo, depth=0):
    """Shift clock groups whose gate reaches a clock net.

    The search runs back from the net through every combinational cell and
    through the clock input of a clock gate. It stops at ports, at other
    sequential cells and at a shift clock gate, whose name gives the group.
    """
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    if depth > 40:
        raise InputError(f"clock net {net} is more than 40 cells deep")
    driver = net_driver(design, macros, net)
    groups = set()
    if driver and driver[0] != "PORT":
        instance = driver[0]
        pins = macros[design.cells[instance]].signal_pins()
        match = gate_pattern.search(instance)
        if "GCLK" in pins and match:
            groups.add(int(match.group(1)))
        elif "GCLK" in pins:
            upstream = design.pin_net.get((instance, "CLK"))
            if upstream is not None:
                groups |= clock_groups(design, macros, upstream, gate_pattern, memo, depth + 1)
        elif "CLK" not in pins:
            for pin, direction in pins.items():
                upstream = design.pin_net.get((instance, pin))
                if direction == "INPUT" and upstream is not None:
                    groups |= clock_groups(design, macros, upstream, gate_pattern, memo, depth + 1)
    memo[net] = frozenset(groups)
    return memo[net]


def assign_groups(design, macros, chains, gate_pattern):
    """Group of every chain, from the shift clock gates that reach its flops."""
    memo = {}
    for chain in chains:
        found = set()
        for flop in chain.flops:
            net = design.pin_net.get((flop, "CLK"))
            groups = clock_groups(design, macros, net, gate_pattern, memo) if net else frozenset()
            if len(groups) != 1:
                chain.error = (f"flop {flop} is clocked by "
                               + (f"shift groups {sorted(groups)}" if groups else "no shift clock gate"))
                break
            found |= groups
        if chain.error is None and len(found) != 1:
            chain.error = f"leaves its group: flops on groups {sorted(found)}"
        chain.group = min(found) if found else None


# ============================================================================
# Testbench
# ============================================================================

def port_width(design, name):
    span = design.top.ranges.get(name)
    return abs(span[0] - span[1]) + 1 if span else 1


def port_connections(design, driven, settings):
    """Port list of the design instance; inputs not named in driven are 0."""
    top = design.top
    for name in driven:
        if name not in top.directions:
            raise InputError(f"{top.name} has no port {name}")
    declarations, connections = [], []
    for port in top.ports:
        width = port_width(design, port)
        if port in driven:
            connections.append(f".{port}({driven[port]})")
        elif port == settings["scan_in"]:
            connections.append(f".{port}(scan_in_bits)")
        elif port == settings["scan_out"]:
            connections.append(f".{port}(scan_out_bits)")
        elif top.directions[port] == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            declarations.append(f"  wire [{width - 1}:0] open_{port};")
            connections.append(f".{port}(open_{port})")
    return "\n".join(declarations), (",\n    ").join(connections)


def hierarchical(path, pin):
    """Reference to a pin of a flattened instance from the testbench."""
    parts = path.split("/")
    return "dut." + ".".join(f"\\{part} " for part in parts) + f".{pin}"


HEADER = """// ============================================================================
// scan_shift_tb.sv : written by scripts/scan_shift_sim.py
// ============================================================================

`timescale 1ns/1ps
"""

REPORT = """
  task automatic compare(input int row, input logic [CHAINS-1:0] select);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (select[chain] && compared[row][chain]) begin
        checked[chain]++;
        if (scan_out_bits[chain] !== expected[row][chain]) begin
          if (mismatches[chain] < 3) begin
            $display("scan shift: chain %0d row %0d: scan_out %b, expected %b",
                     chain, row, scan_out_bits[chain], expected[row][chain]);
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  function automatic int report_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d: %0d bits compared, %0d wrong: %s",
               chain, LENGTH[chain], checked[chain], mismatches[chain],
               (mismatches[chain] == 0 && checked[chain] > 0) ? "PASS" : "FAIL");
      failed += (mismatches[chain] != 0 || checked[chain] == 0);
    end
    return failed;
  endfunction
"""


def write_tile_testbench(design, chains, cycles, settings, out_dir):
    """One shift clock on every clock port, one burst."""
    driven = {port: "shift_clock" for port in settings["clock_ports"]}
    driven[settings["test_mode"]] = "1'b1"
    driven[settings["scan_enable"]] = "1'b1"
    declarations, connections = port_connections(design, driven, settings)
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    half = SHIFT_PERIOD_NS / 2

    text = HEADER + f"""
module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in_bits = '0;
  wire  [CHAINS-1:0] scan_out_bits;
{declarations}

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] compared [CYCLES];
  int                mismatches [CHAINS] = '{{default: 0}};
  int                checked [CHAINS] = '{{default: 0}};

  {design.top.name} dut (
    {connections}
  );
{REPORT}
  initial begin
    $readmemb("{out_dir}/stimulus.mem", stimulus);
    $readmemb("{out_dir}/expected.mem", expected);
    $readmemb("{out_dir}/compared.mem", compared);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in_bits = stimulus[cycle];
      #{half} shift_clock = 1'b1;
      #{half - 0.5} compare(cycle, '1);
      #0.5 shift_clock = 1'b0;
    end

    if (report_chains() != 0) begin
      $error("scan shift: FAIL, %0d wrong bits", mismatches.sum());
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
"""
    (out_dir / "scan_shift_tb.sv").write_text(text)
    return ID_BITS + max(len(chain.flops) for chain in chains)


# Timeline of the staggered testbench, in ns
TEST_PERIOD_NS = 1.25
STEP_NS = 10.0
GROUPS = 4

# What happens before each burst after the first: a change of scan enable
# with every clock parked and no pulse, then two captures.
TOP_TRANSITIONS = ["hold", "capture", "capture"]


def top_bursts(longest):
    """Shift cycles of each burst. The last one is long enough to hold
    every chain in the alternating pattern for as long as it takes to fill
    the longest chain, which is the window of the shift activity."""
    fill = ID_BITS + longest
    return [fill] * len(TOP_TRANSITIONS) + [ID_BITS + 2 * longest]


def sv_bits(bits):
    """Verilog constant of a word, the first bit least significant."""
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def sv_list(items):
    return "'{" + ", ".join(items) + "}"


def write_top_testbench(design, chains, bursts, transitions, captures, settings, out_dir):
    """Staggered shift clocks from the test clock, with mode changes.

    The mode changes follow the clocking plan: every clock is parked low
    while test_mode and scan_en change, which the testbench also checks at
    the shift clock gates. Between the bursts scan_en falls and rises again,
    first with no clock pulse at all and then around a capture pulse on both
    functional clocks. A clock pin at each end of every chain and the output
    of every shift clock gate are watched: each must rise once per shift
    cycle on the test clock pulse of its group, a flop's clock at most once
    in a capture, and none while the clocks are parked. The shift phase
    output must be low before test_mode rises and then toggle while the
    test clock is high on each pulse of group 0, and at no other time.
    """
    clock_ring, clock_reg = settings["clock_ports"]
    driven = {clock_ring: "clk_ring", clock_reg: "clk_reg", settings["test_clock"]: "clk_test",
              settings["test_mode"]: "test_mode", settings["scan_enable"]: "scan_en",
              settings["phase_output"]: "phase_out"}
    for reset in settings["resets"]:
        driven[reset] = "1'b1"
    declarations, connections = port_connections(design, driven, settings)
    if design.top.directions[settings["phase_output"]] != "output":
        raise InputError(f"{settings['phase_output']} is no output of {design.top.name}")
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    phase_port = settings["phase_output"]

    masks = [sv_bits([1 if chain.group == group else 0 for chain in chains])
             for group in range(GROUPS)]

    # clock watches: (pin reference, group, name, is a shift clock gate)
    watches = []
    for chain in chains:
        watches.append((hierarchical(chain.flops[0], "CLK"), chain.group,
                         f"chain {chain.index} first flop", 0))
        if len(chain.flops) > 1:
            watches.append((hierarchical(chain.flops[-1], "CLK"), chain.group,
                             f"chain {chain.index} last flop", 0))
    for group, gate in settings["shift_gates"]:
        watches.append((hierarchical(gate, "GCLK"), group, f"shift clock gate {group}", 1))
    gate_outputs = ", ".join(hierarchical(gate, "GCLK") for _, gate in reversed(settings["shift_gates"]))
    watch_blocks = "\n".join(f"  always @(posedge {reference}) note_edge({number});"
                             for number, (reference, _, _, _) in enumerate(watches))
    watch_names = "\n".join(f'      {number}: return "{name}";'
                            for number, (_, _, name, _) in enumerate(watches))

    # Each burst starts 6 steps after the one before ends, and the
    # alternating pattern fills every chain ID_BITS + longest cycles into
    # the last burst.
    starts, time = [], 3 * STEP_NS
    for cycles in bursts:
        starts.append(time)
        time += cycles * GROUPS * TEST_PERIOD_NS + 6 * STEP_NS
    longest = max(len(chain.flops) for chain in chains)
    activity_ns = starts[-1] + (ID_BITS + longest) * GROUPS * TEST_PERIOD_NS
    time_limit_ns = time + 100 * STEP_NS
    firsts = [sum(bursts[:number]) for number in range(len(bursts))]
    capture_before = [0] + [1 if kind == "capture" else 0 for kind in transitions]
    capture_number = [sum(capture_before[:number + 1]) - 1 for number in range(len(bursts))]

    text = HEADER + f"""
module scan_shift_tb;

  localparam int  CHAINS = {len(chains)};
  localparam int  GROUPS = {GROUPS};
  localparam int  ROWS = {sum(bursts)};
  localparam int  BURSTS = {len(bursts)};
  localparam int  BURST_CYCLES [BURSTS] = {sv_list(map(str, bursts))};
  localparam int  BURST_FIRST [BURSTS] = {sv_list(map(str, firsts))};
  localparam real BURST_START [BURSTS] = {sv_list(f"{start:.3f}" for start in starts)};
  localparam bit  CAPTURE_BEFORE [BURSTS] = {sv_list(map(str, capture_before))};
  localparam int  CAPTURE_NUMBER [BURSTS] = {sv_list(map(str, capture_number))};
  localparam int  CAPTURES = {len(captures)};
  localparam logic [CHAINS-1:0] CAPTURE_IN [CAPTURES] = {sv_list(sv_bits(word) for word in captures)};
  localparam int  LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] GROUP_MASK [GROUPS] = {sv_list(masks)};
  localparam int  WATCHES = {len(watches)};
  localparam int  WATCH_GROUP [WATCHES] = {sv_list(str(group) for _, group, _, _ in watches)};
  localparam bit  WATCH_GATE [WATCHES] = {sv_list(str(gate) for _, _, _, gate in watches)};
  localparam int  PHASE_GROUP = 0;
  localparam real TEST_PERIOD = {TEST_PERIOD_NS};
  localparam real STEP = {STEP_NS};
  localparam real RING_HIGH = 0.47;
  localparam real REG_HIGH = 5.0;
  localparam real TIME_LIMIT = {time_limit_ns:.3f};

  typedef enum {{PARKED, SHIFT, CAPTURE}} phase_t;

  logic              clk_ring = 1'b0;
  logic              clk_reg = 1'b0;
  logic              clk_test = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in_bits = '0;
  wire  [CHAINS-1:0] scan_out_bits;
  wire               phase_out;
{declarations}

  logic [CHAINS-1:0] stimulus [ROWS];
  logic [CHAINS-1:0] expected [ROWS];
  logic [CHAINS-1:0] compared [ROWS];
  int                mismatches [CHAINS] = '{{default: 0}};
  int                checked [CHAINS] = '{{default: 0}};
  int                failed_chains;
  int                failed_groups;

  {design.top.name} dut (
    {connections}
  );
{REPORT}
  function automatic int report_groups();
    int failed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      int members = 0;
      int bad = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP_MASK[group][chain]) begin
          members++;
          bad += (mismatches[chain] != 0 || checked[chain] == 0);
        end
      end
      $display("scan shift: group %0d, %0d chains, %0d failed", group, members, bad);
      failed += bad;
    end
    return failed;
  endfunction

  // ==========================================================================
  // Clock watches
  // ==========================================================================

  phase_t phase = PARKED;
  int     pulse = 0;
  int     shift_edges [WATCHES] = '{{default: 0}};
  int     capture_edges [WATCHES] = '{{default: 0}};
  int     clock_faults = 0;

  function automatic string watch_name(input int watch);
    case (watch)
{watch_names}
      default: return "?";
    endcase
  endfunction

  function automatic void clock_fault(input int watch, input string what);
    if (clock_faults < 20) begin
      $display("scan shift: %s clock %s at %0.3f ns", watch_name(watch), what, $realtime);
    end
    clock_faults++;
  endfunction

  function automatic void note_edge(input int watch);
    case (phase)
      SHIFT: begin
        shift_edges[watch]++;
        if (pulse % GROUPS != WATCH_GROUP[watch]) begin
          clock_fault(watch, $sformatf("rises on pulse %0d, not in group %0d", pulse, WATCH_GROUP[watch]));
        end
      end
      CAPTURE: begin
        capture_edges[watch]++;
        if (WATCH_GATE[watch]) begin
          clock_fault(watch, "rises in a capture");
        end
        else if (capture_edges[watch] > 1) begin
          clock_fault(watch, "rises twice in one capture");
        end
      end
      default: clock_fault(watch, "rises while the clocks are parked");
    endcase
  endfunction

{watch_blocks}

  // Every clock, the shift clocks included, must be low while test_mode or
  // scan_en changes.
  wire [GROUPS-1:0] shift_clocks = {{{gate_outputs}}};
  int               mode_faults = 0;

  always @(test_mode or scan_en) begin
    if ({{clk_ring, clk_reg, clk_test}} !== 3'b000 || shift_clocks !== '0) begin
      $display("scan shift: mode change at %0.3f ns with clocks %b and shift clocks %b",
               $realtime, {{clk_ring, clk_reg, clk_test}}, shift_clocks);
      mode_faults++;
    end
  end

  // ==========================================================================
  // Shift phase output
  // ==========================================================================

  logic phase_expected = 1'b0;
  int   phase_toggles = 0;
  int   phase_faults = 0;

  function automatic void phase_fault(input string what);
    if (phase_faults < 20) begin
      $display("scan shift: {phase_port} %s at %0.3f ns", what, $realtime);
    end
    phase_faults++;
  endfunction

  // A change is allowed only while clk_test is high on a pulse of the
  // marked group.
  always @(phase_out) begin
    if (!test_mode) begin
      if (phase_out !== 1'b0) begin
        phase_fault($sformatf("is %b while test_mode is low", phase_out));
      end
    end
    else if (phase != SHIFT || pulse % GROUPS != PHASE_GROUP || clk_test !== 1'b1) begin
      phase_fault($sformatf("changes to %b off the pulses of group %0d", phase_out, PHASE_GROUP));
    end
    else begin
      phase_toggles++;
    end
  end

  // ==========================================================================
  // Shift and capture
  // ==========================================================================

  // A group's scan inputs change and its outputs are sampled right after
  // the end of its own pulse, a quarter period before the next group's.
  task automatic shift_burst(input int burst);
    int first = BURST_FIRST[burst];
    int cycles = BURST_CYCLES[burst];
    shift_edges = '{{default: 0}};
    scan_in_bits = stimulus[first];
    phase = SHIFT;
    for (pulse = 0; pulse < GROUPS * cycles; pulse++) begin
      int group = pulse % GROUPS;
      int cycle = pulse / GROUPS;
      #(TEST_PERIOD / 2) clk_test = 1'b1;
      #(TEST_PERIOD / 2) clk_test = 1'b0;
      compare(first + cycle, GROUP_MASK[group]);
      if (group == PHASE_GROUP) begin
        phase_expected = !phase_expected;
      end
      if (phase_out !== phase_expected) begin
        phase_fault($sformatf("is %b after pulse %0d of burst %0d, %b expected",
                              phase_out, pulse, burst, phase_expected));
      end
      if (cycle + 1 < cycles) begin
        scan_in_bits = (scan_in_bits & ~GROUP_MASK[group]) | (stimulus[first + cycle + 1] & GROUP_MASK[group]);
      end
    end
    phase = PARKED;
    for (int watch = 0; watch < WATCHES; watch++) begin
      if (shift_edges[watch] != cycles) begin
        clock_fault(watch, $sformatf("rose %0d times in a burst of %0d cycles", shift_edges[watch], cycles));
      end
    end
  endtask

  task automatic capture();
    capture_edges = '{{default: 0}};
    phase = CAPTURE;
    #(STEP) clk_ring = 1'b1;
    #(RING_HIGH) clk_ring = 1'b0;
    #(STEP - RING_HIGH) clk_reg = 1'b1;
    #(REG_HIGH) clk_reg = 1'b0;
    #(STEP - REG_HIGH) phase = PARKED;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(TIME_LIMIT);
    $error("scan shift: FAIL, time-out at %0.3f ns", $realtime);
    $fatal(1);
  end

  initial begin
    $readmemb("{out_dir}/stimulus.mem", stimulus);
    $readmemb("{out_dir}/expected.mem", expected);
    $readmemb("{out_dir}/compared.mem", compared);

    #(STEP);
    if (phase_out !== 1'b0) begin
      phase_fault($sformatf("is %b before test_mode rises", phase_out));
    end
    test_mode = 1'b1;
    #(STEP) scan_en = 1'b1;
    for (int burst = 0; burst < BURSTS; burst++) begin
      #(BURST_START[burst] - $realtime);
      shift_burst(burst);
      if (burst + 1 < BURSTS) begin
        if (CAPTURE_BEFORE[burst + 1]) begin
          scan_in_bits = CAPTURE_IN[CAPTURE_NUMBER[burst + 1]];
        end
        #(STEP) scan_en = 1'b0;
        #(STEP);
        if (CAPTURE_BEFORE[burst + 1]) begin
          capture();
        end
        else begin
          #(3 * STEP);
        end
        scan_en = 1'b1;
      end
    end

    failed_chains = report_chains();
    failed_groups = report_groups();
    if (phase_toggles != ROWS) begin
      phase_fault($sformatf("toggled %0d times in %0d shift cycles", phase_toggles, ROWS));
    end
    $display("scan shift: {phase_port} toggled %0d times in %0d shift cycles, %0d faults",
             phase_toggles, ROWS, phase_faults);
    if (failed_chains != 0 || failed_groups != 0 || clock_faults != 0 || mode_faults != 0 ||
        phase_faults != 0) begin
      $error("scan shift: FAIL, %0d wrong bits, %0d clock faults, %0d mode changes with a clock high, %0d {phase_port} faults",
             mismatches.sum(), clock_faults, mode_faults, phase_faults);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains in %0d groups, %0d bursts", CHAINS, GROUPS, BURSTS);
    $finish;
  end

endmodule
"""
    (out_dir / "scan_shift_tb.sv").write_text(text)
    return activity_ns


# ============================================================================
# Activity scopes
# ============================================================================

ACTIVITY_SCOPE = "scan_shift_tb/dut"


def write_activity_scopes(design, macros, out_dir):
    """SAIF instance path of the design and of each block instance in it.

    A block instance keeps its flattened name as one SAIF instance, and the
    cells of the block sit below it under the names of the block's own
    netlist. The file escapes every character of a name other than a
    letter, digit or underscore, and a SAIF reader's scope must be given in
    that form, so each path is listed both plain and as written.
    """
    def escaped(name):
        return re.sub(r"(\W)", r"\\\1", name)

    rows = [f"{'instance':<20}  {'module':<12}  {'SAIF path':<36}  SAIF path as written",
            f"{'-':<20}  {design.top.name:<12}  {ACTIVITY_SCOPE:<36}  {ACTIVITY_SCOPE}"]
    for master, name, _ in design.top.instances:
        if master not in macros:
            instance = plain(name)
            path = f"{ACTIVITY_SCOPE}/{instance}"
            rows.append(f"{instance:<20}  {master:<12}  {path:<36}  "
                        f"{ACTIVITY_SCOPE}/{escaped(instance)}")
    (out_dir / "activity_scopes.txt").write_text("\n".join(rows) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[],
                        help="clock port of the ring and of the register domain (both)")
    parser.add_argument("--test-clock",
                        help="test clock port; the shift clocks are then staggered")
    parser.add_argument("--shift-gate", default=r"u_shift_gate(\d+)\.u_icg$",
                        help="instance name of the clock gate of group N")
    parser.add_argument("--reset", action="append", default=[],
                        help="reset port held high with a test clock")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--phase-output", default="shift_phase",
                        help="output that toggles on each pulse of group 0 (with --test-clock)")
    parser.add_argument("--chains", type=int,
                        help="number of chains that the design must have")
    arguments = parser.parse_args()

    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("files.f", "activity_from", "activity_scopes.txt", "scan_shift_tb.sv"):
        (out_dir / stale).unlink(missing_ok=True)

    try:
        if not arguments.clock or (arguments.test_clock and len(arguments.clock) != 2):
            raise InputError("give --clock for each clock port (two with --test-clock)")
        macros = read_lef(arguments.lef)
        design = read_netlist(arguments.netlist, arguments.top, macros)
        chains, flops, off_chain = trace_chains(design, macros, arguments.scan_in,
                                                arguments.scan_out)
        if arguments.chains is not None and len(chains) != arguments.chains:
            raise InputError(f"{len(chains)} {arguments.scan_in} ports, "
                             f"{arguments.chains} chains expected")
        shift_gates = []
        if arguments.test_clock:
            gate_pattern = re.compile(arguments.shift_gate)
            assign_groups(design, macros, [chain for chain in chains if not chain.error],
                          gate_pattern)
            shift_gates = sorted((int(match.group(1)), instance) for instance in design.cells
                                 for match in [gate_pattern.search(instance)] if match)
            if [group for group, _ in shift_gates] != list(range(GROUPS)):
                raise InputError(f"shift clock gates of groups {[group for group, _ in shift_gates]}, "
                                 f"one for each of {GROUPS} groups expected")

        rows = [f"{'chain':>5}  {'flops':>5}  {'plain':>5}  {'inverting':>9}  {'group':>5}  "
                "first / last flop"]
        for chain in chains:
            group = "-" if chain.group is None else str(chain.group)
            if chain.error:
                rows.append(f"{chain.index:>5}  {'-':>5}  {'-':>5}  {'-':>9}  {group:>5}  "
                            f"BROKEN: {chain.error}")
            else:
                rows.append(f"{chain.index:>5}  {len(chain.flops):>5}  {len(chain.plain):>5}  "
                            f"{'yes' if chain.parity else 'no':>9}  {group:>5}  "
                            f"{chain.flops[0]} / {chain.flops[-1]}")
        (out_dir / "chains.txt").write_text("\n".join(rows) + "\n")

        # every flop by chain and position, the first next to the scan input
        rows = [f"{chain.index} {position} {flop}" for chain in chains
                for position, flop in enumerate(chain.flops)]
        (out_dir / "chain_flops.txt").write_text("\n".join(rows) + "\n")

        broken = [chain for chain in chains if chain.error]
        print(f"scan_shift_sim: {len(chains)} chains, {len(flops)} scan flops, "
              f"{len(flops) - len(off_chain)} on chains")
        for chain in broken:
            print(f"scan_shift_sim: FAIL chain {chain.index} {chain.error}")
        if off_chain:
            print(f"scan_shift_sim: FAIL {len(off_chain)} scan flops on no chain, "
                  f"first {off_chain[0]}")
        if broken or off_chain:
            return 1

        write_cell_models(design, macros, arguments.models, out_dir)
        settings = {"clock_ports": arguments.clock, "test_clock": arguments.test_clock,
                    "resets": arguments.reset, "scan_in": arguments.scan_in,
                    "scan_out": arguments.scan_out, "scan_enable": arguments.scan_enable,
                    "test_mode": arguments.test_mode, "shift_gates": shift_gates,
                    "phase_output": arguments.phase_output}
        longest = max(len(chain.flops) for chain in chains)
        if arguments.test_clock:
            bursts = top_bursts(longest)
            captures = write_patterns(chains, bursts, out_dir, TOP_TRANSITIONS)
            activity_ns = write_top_testbench(design, chains, bursts, TOP_TRANSITIONS, captures,
                                              settings, out_dir)
            for group in range(GROUPS):
                members = [chain for chain in chains if chain.group == group]
                lengths = [len(chain.flops) for chain in members] or [0]
                print(f"scan_shift_sim: group {group}, {len(members)} chains of "
                      f"{min(lengths)} to {max(lengths)} flops, "
                      f"{sum(chain.staged for chain in members)} start on a plain flop, "
                      f"{sum(chain.parity for chain in members)} inverting")
        else:
            bursts = [ID_BITS + 2 * longest]
            write_patterns(chains, bursts, out_dir)
            activity_ns = write_tile_testbench(design, chains, bursts[0], settings, out_dir) \
                * SHIFT_PERIOD_NS
    except InputError as error:
        print(f"scan_shift_sim: ERROR {error}", file=sys.stderr)
        return 2

    # The alternating pattern fills every chain from this time on.
    (out_dir / "activity_from").write_text(f"{round(activity_ns * 1000)}\n")
    write_activity_scopes(design, macros, out_dir)
    files = [*arguments.models, str(out_dir / "cell_flavours.v"), *arguments.netlist,
             str(out_dir / "scan_shift_tb.sv")]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")

    lengths = [len(chain.flops) for chain in chains]
    print(f"scan_shift_sim: chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain.parity for chain in chains)} inverting, "
          f"bursts of {', '.join(map(str, bursts))} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
