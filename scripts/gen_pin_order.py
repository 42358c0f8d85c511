#!/usr/bin/env python3
# ============================================================================
# gen_pin_order.py : writes the west-edge pin order of ring_tile
# ============================================================================
"""Write flow/ring_tile/pin_order.tcl, the tile's west-edge pin order.

Port widths and the chain count come from rtl/ring_pkg.sv.
Usage: gen_pin_order.py [OUTPUT]
"""

import re
import sys
from pathlib import Path

# ============================================================================
# Port widths
# ============================================================================

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "ring_pkg.sv"


def package_parameters(path):
    """Integer localparams of the RTL package."""
    text = path.read_text()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


PARAMETERS = package_parameters(PACKAGE)
MSG_WIDTH = PARAMETERS["MSG_WIDTH"]
RSP_WIDTH = PARAMETERS["RSP_WIDTH"]
HEADER_WIDTH = PARAMETERS["HEADER_WIDTH"]
BEAT_WIDTH = PARAMETERS["BEAT_WIDTH"]
FLIT_WIDTH = PARAMETERS["FLIT_WIDTH"]
FRAME_WIDTH = PARAMETERS["FRAME_WIDTH"]
CLASS_WIDTH = PARAMETERS["CLASS_WIDTH"]
NODE_WIDTH = PARAMETERS["NODE_WIDTH"]
STOP_WIDTH = PARAMETERS["STOP_WIDTH"]
TILE_CHAINS = PARAMETERS["TILE_CHAINS"]

SNP_SLOT = [
    ("valid", 1),
    ("frame", FRAME_WIDTH),
    ("switch", 1),
    ("retry", 1),
    ("class", CLASS_WIDTH),
    ("dest", NODE_WIDTH),
    ("data", MSG_WIDTH),
]

DAT_SLOT = [
    ("valid", 1),
    ("frame", FRAME_WIDTH),
    ("switch", 1),
    ("header", HEADER_WIDTH),
    ("data", BEAT_WIDTH),
]


def bits(name, width):
    """Bit names of one port, most significant first."""
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]


def group(*ports):
    result = []
    for name, width in ports:
        result += bits(name, width)
    return result


# ============================================================================
# Control, register ring and ordering point
# ============================================================================

CONTROL = group(
    ("clk_ring", 1),
    ("rst_ring_n", 1),
    ("clk_reg", 1),
    ("rst_reg_n", 1),
    ("stop_id", STOP_WIDTH),
    ("test_mode", 1),
    ("scan_en", 1),
    ("regring_in_valid", 1),
    ("regring_in_data", FLIT_WIDTH),
    ("regring_out_valid", 1),
    ("regring_out_data", FLIT_WIDTH),
    ("op_rd_credit", 1),
    ("op_wb_credit", 1),
    ("op_snp_credit", 1),
    ("op_rsp_valid", 1),
    ("op_rsp_data", RSP_WIDTH),
)


# ============================================================================
# Agent pin order
# ============================================================================

# The agent's own pins at the block's west edge keep the same order.
AGENT_INPUTS = group(
    ("agent_req_valid", 1),
    ("agent_req_data", MSG_WIDTH),
    ("agent_snp_credit", 1),
    ("agent_rsp_valid", 1),
    ("agent_rsp_data", RSP_WIDTH),
    ("agent_wdat_valid", 1),
    ("agent_wdat_header", HEADER_WIDTH),
    ("agent_wdat_data", BEAT_WIDTH),
    ("agent_rdat_credit", 1),
)

AGENT_OUTPUTS = group(
    ("agent_req_credit", 1),
    ("agent_snp_valid", 1),
    ("agent_snp_data", MSG_WIDTH),
    ("agent_rsp_credit", 1),
    ("agent_wdat_credit", 1),
    ("agent_rdat_valid", 1),
    ("agent_rdat_header", HEADER_WIDTH),
    ("agent_rdat_data", BEAT_WIDTH),
    ("agent_link_up", 1),
)


# ============================================================================
# Ring band
# ============================================================================

def interleaved(ring, slot):
    """Input and output bit of each slot field side by side."""
    result = []
    for field, width in slot:
        inputs = bits(f"ring_{ring}_in_{field}", width)
        outputs = bits(f"ring_{ring}_out_{field}", width)
        for input_bit, output_bit in zip(inputs, outputs):
            result += [input_bit, output_bit]
    return result


RING_BAND = interleaved("snp", SNP_SLOT) + interleaved("dat", DAT_SLOT)


# ============================================================================
# Scan
# ============================================================================

SCAN = []
for chain in range(TILE_CHAINS):
    SCAN += [f"scan_in[{chain}]", f"scan_out[{chain}]"]

GROUPS = [
    ("control", CONTROL),
    ("agent_inputs", AGENT_INPUTS),
    ("ring_band", RING_BAND),
    ("agent_outputs", AGENT_OUTPUTS),
    ("scan", SCAN),
]


# ============================================================================
# Output
# ============================================================================

def tcl_list(name, items):
    lines = [f"set {name} {{"]
    for index in range(0, len(items), 6):
        lines.append("  " + " ".join("{" + item + "}" for item in items[index:index + 6]))
    lines.append("}")
    return lines


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else (
        ROOT / "flow" / "ring_tile" / "pin_order.tcl")
    pins = [pin for _, members in GROUPS for pin in members]
    if len(pins) != len(set(pins)):
        sys.exit("gen_pin_order: a pin is listed twice")

    lines = [
        "# " + "=" * 76,
        "# pin_order.tcl : west-edge pin order of ring_tile, north to south",
        "# " + "=" * 76,
        "# Generated by scripts/gen_pin_order.py from rtl/ring_pkg.sv; edit the generator, not this file.",
        "",
    ]
    for name, members in GROUPS:
        lines.append(f"# {name}: {len(members)} pins")
    lines.append("")
    lines += tcl_list("pin_order", pins)
    output.write_text("\n".join(lines) + "\n")
    print(f"gen_pin_order: {len(pins)} pins written to {output}")


if __name__ == "__main__":
    main()
