#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
# ============================================================================
"""Stream a routed DEF to GDS with the cells' own layouts as instances.

Usage: gds_merge.py --def FINAL.def --tech PLATFORM.lyt --lef FILE [--lef FILE ...]
                    --cells FILE [--cells FILE ...] --out FINAL.gds

The layer map is the one in the platform's KLayout technology file. The LEF
files are given with their full paths, because the technology file names
them relative to the DEF's folder, and a DEF read from elsewhere then loses
its vias with only a warning. Every cell that the DEF places must have a
layout in one of the --cells files. Needs the klayout module. Exit status 0
on success, 1 when a placed cell has no layout, 2 when an input cannot be
read.
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.cells:
        if not os.path.isfile(path):
            print(f"gds_merge: cannot read {path}", file=sys.stderr)
            return 2

    # Reader settings of the platform, with absolute LEF paths and the cell
    # layouts in place of the LEF abstracts
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    lefdef.macro_resolution_mode = 0
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        print(f"gds_merge: {len(top_cells)} top cells in {args.def_file}", file=sys.stderr)
        return 2
    top = top_cells[0]

    # Every placed cell needs a layout of its own
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        print(f"gds_merge: {len(empty)} cells without a layout: {', '.join(empty[:10])}",
              file=sys.stderr)
        return 1

    via_count = sum(1 for index in top.each_child_cell()
                    if layout.cell(index).name.upper().startswith("VIA")
                    or "_VIA" in layout.cell(index).name.upper())
    instance_count = top.child_instances()
    # No time stamps, so the same DEF streams to the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"gds_merge: {args.out}: top cell {top.name}, {instance_count} instances, "
          f"{len(list(top.each_child_cell()))} cell kinds, {via_count} via kinds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
