#!/usr/bin/env python3
# ============================================================================
# drop_map.py : picture of the static IR drop per die cell
# ============================================================================
"""Draw the worst static drop in each cell of the die from an IR voltage
CSV, on a fixed colour scale in % of the supply, and print a summary line.
"""

import argparse
import csv
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
FONT = "DejaVu-Sans"

# Blue through green and yellow to red
COLOURS = [
    (0.00, (38, 52, 150)),
    (0.25, (30, 140, 230)),
    (0.50, (50, 190, 90)),
    (0.75, (245, 210, 40)),
    (1.00, (200, 25, 25)),
]
EMPTY_COLOUR = (90, 90, 90)
BACKGROUND = (255, 255, 255)

TITLE_HEIGHT = 40
FOOTER_HEIGHT = 44
MARGIN = 10
BAR_WIDTH = 16
BAR_AREA = 70


DEF_UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DEF_DIE = re.compile(r"^\s*DIEAREA\s+(.*);")
DEF_POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class InputError(Exception):
    pass


def read_die(path):
    """Die box in um from the DIEAREA of a DEF, read from its head alone."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    units = None
    with path.open() as handle:
        for line in handle:
            match = DEF_UNITS.match(line)
            if match:
                units = int(match.group(1))
                continue
            match = DEF_DIE.match(line)
            if match:
                points = [(int(x), int(y)) for x, y in DEF_POINT.findall(match.group(1))]
                if units is None or len(points) < 2:
                    break
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                return min(xs), min(ys), max(xs), max(ys)
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    raise InputError(f"{path}: no UNITS and DIEAREA ahead of the components")


def read_drops(path, supply, ground):
    """Drop in volts at every row of the CSV, with its location in um."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    points = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty file")
        if [field.strip() for field in header] != HEADER:
            raise InputError(f"{path}: header is {','.join(header)!r}, expected {','.join(HEADER)!r}")
        for row in reader:
            if not row:
                continue
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                x = float(row[3])
                y = float(row[4])
                voltage = float(row[5])
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError("value not finite")
            except ValueError as error:
                raise InputError(f"{path}:{reader.line_num}: cannot read row {','.join(row)!r} ({error})")
            drop = voltage if ground else supply - voltage
            points.append((x, y, drop))
    if not points:
        raise InputError(f"{path}: no data rows")
    return points


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def bin_drops(points, cell, die):
    """Worst drop per cell, row 0 at the north edge."""
    left, bottom, right, top = die
    columns = max(1, math.ceil((right - left) / cell))
    rows = max(1, math.ceil((top - bottom) / cell))
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        if not (left <= x <= right and bottom <= y <= top):
            raise InputError(f"point ({x}, {y}) lies outside the die ({left:g}, {bottom:g}) to ({right:g}, {top:g})")
        column = min(int((x - left) / cell), columns - 1)
        row = rows - 1 - min(int((y - bottom) / cell), rows - 1)
        worst = grid[row][column]
        if worst is None or drop > worst:
            grid[row][column] = drop
    return grid


def tick_step(scale_pct):
    for step in (0.1, 0.2, 0.5, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0):
        if scale_pct / step <= 6:
            return step
    return scale_pct


def draw(grid, supply, scale_pct, max_width, max_height):
    """Canvas rows, the map's placement and scale, and the bar's ticks."""
    rows = len(grid)
    columns = len(grid[0])
    box_width = max_width - 2 * MARGIN - BAR_AREA
    box_height = max_height - TITLE_HEIGHT - FOOTER_HEIGHT
    if box_width < columns or box_height < rows:
        raise InputError(f"{columns} x {rows} cells do not fit in {max_width} x {max_height} pixels")
    zoom = min(box_width / columns, box_height / rows)
    map_width = int(columns * zoom)
    map_height = int(rows * zoom)
    width = max(MARGIN + map_width + BAR_AREA + MARGIN, min(max_width, 230))
    height = TITLE_HEIGHT + map_height + FOOTER_HEIGHT
    canvas = [[BACKGROUND] * width for _ in range(height)]

    # Map
    cell_colours = [[EMPTY_COLOUR if drop is None else colour(100.0 * drop / supply / scale_pct)
                     for drop in grid_row] for grid_row in grid]
    for pixel_y in range(map_height):
        source = cell_colours[min(int(pixel_y / zoom), rows - 1)]
        line = canvas[TITLE_HEIGHT + pixel_y]
        for pixel_x in range(map_width):
            line[MARGIN + pixel_x] = source[min(int(pixel_x / zoom), columns - 1)]

    # Colour bar, highest drop at the top
    bar_x = MARGIN + map_width + 14
    bar_height = min(map_height, 300)
    for pixel_y in range(bar_height):
        shade = colour(1.0 - pixel_y / (bar_height - 1))
        for pixel_x in range(BAR_WIDTH):
            canvas[TITLE_HEIGHT + pixel_y][bar_x + pixel_x] = shade

    step = tick_step(scale_pct)
    ticks = []
    count = int(round(scale_pct / step))
    for index in range(count + 1):
        value = min(index * step, scale_pct)
        tick_y = TITLE_HEIGHT + round((1.0 - value / scale_pct) * (bar_height - 1))
        for pixel_x in range(BAR_WIDTH, BAR_WIDTH + 4):
            canvas[tick_y][bar_x + pixel_x] = (0, 0, 0)
        ticks.append((value, bar_x + BAR_WIDTH + 6, tick_y))
    layout = {"zoom": zoom, "map_height": map_height, "map_width": map_width,
              "bar_x": bar_x, "bar_height": bar_height, "width": width, "height": height}
    return canvas, layout, ticks


def write_ppm(path, canvas):
    height = len(canvas)
    width = len(canvas[0])
    data = bytearray()
    for line in canvas:
        for pixel in line:
            data.extend(pixel)
    path.write_bytes(b"P6\n%d %d\n255\n" % (width, height) + bytes(data))


def text(value):
    """ImageMagick expands % escapes in annotations."""
    return value.replace("%", "%%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", type=Path, help="voltage CSV of one net")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage")
    parser.add_argument("--output", type=Path, required=True, help="PNG to write")
    parser.add_argument("--title", help="name on the picture (default: the file name up to its first dot)")
    parser.add_argument("--cell", type=float, default=2.0, help="cell size in um")
    parser.add_argument("--scale", type=float, default=5.0, help="top of the colour scale in %% of the supply")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="DEF whose DIEAREA bounds the map (default: the extent of the points from 0, 0)")
    parser.add_argument("--size", default="300x900", help="largest picture in pixels, WIDTHxHEIGHT")
    args = parser.parse_args()

    try:
        if args.supply <= 0 or args.cell <= 0 or args.scale <= 0:
            raise InputError("--supply, --cell and --scale must be positive")
        try:
            max_width, max_height = (int(value) for value in args.size.lower().split("x"))
        except ValueError:
            raise InputError(f"--size {args.size!r} is not WIDTHxHEIGHT")
        points = read_drops(args.csv, args.supply, args.ground)

        # Die extent
        if args.def_file:
            die = read_die(args.def_file)
        else:
            die = (0.0, 0.0, max(x for x, _, _ in points), max(y for _, y, _ in points))
        left, bottom, right, top = die
        die_width = right - left
        die_height = top - bottom
        if die_width <= 0 or die_height <= 0:
            raise InputError(f"the die ({left:g}, {bottom:g}) to ({right:g}, {top:g}) is empty")
        grid = bin_drops(points, args.cell, die)

        # Summary
        worst_x, worst_y, worst = max(points, key=lambda point: point[2])
        mean = sum(drop for _, _, drop in points) / len(points)
        worst_pct = 100.0 * worst / args.supply
        mean_pct = 100.0 * mean / args.supply
        title = args.title or args.csv.name.split(".")[0]
        summary = (f"{title}: worst drop {worst_pct:.2f} % ({1000 * worst:.1f} mV) at "
                   f"({worst_x:.2f}, {worst_y:.2f}) um, mean drop {mean_pct:.2f} % "
                   f"({1000 * mean:.1f} mV) over {len(points)} points")

        # Picture
        canvas, layout, ticks = draw(grid, args.supply, args.scale, max_width, max_height)
        marker_x = MARGIN + (worst_x - left) / die_width * layout["map_width"]
        marker_y = TITLE_HEIGHT + (1.0 - (worst_y - bottom) / die_height) * layout["map_height"]
        annotations = [
            ("-pointsize", "12", "+%d+16" % MARGIN, f"{title} static drop"),
            ("-pointsize", "10", "+%d+31" % MARGIN,
             f"{die_width:.1f} x {die_height:.1f} um, {args.cell:g} um cells, north up"),
            ("-pointsize", "10", "+%d+%d" % (layout["bar_x"] - 4, TITLE_HEIGHT + layout["bar_height"] + 14),
             "% of supply"),
            ("-pointsize", "10", "+%d+%d" % (layout["bar_x"] - 4, TITLE_HEIGHT + layout["bar_height"] + 26),
             f"of {args.supply:g} V"),
            ("-pointsize", "10", "+%d+%d" % (layout["bar_x"] - 4, TITLE_HEIGHT + layout["bar_height"] + 40),
             "grey: no cells"),
            ("-pointsize", "11", "+%d+%d" % (MARGIN, layout["height"] - 26),
             f"max {worst_pct:.2f} % ({1000 * worst:.1f} mV)"),
            ("-pointsize", "11", "+%d+%d" % (MARGIN, layout["height"] - 10),
             f"at ({worst_x:.1f}, {worst_y:.1f}) um, mean {mean_pct:.2f} %"),
        ]
        for value, tick_x, tick_y in ticks:
            label = f"{value:g}"
            if value >= args.scale:
                label = f"\u2265{label}"
            annotations.append(("-pointsize", "10", "+%d+%d" % (tick_x, tick_y + 4), label))

        with tempfile.TemporaryDirectory() as folder:
            raw = Path(folder) / "map.ppm"
            write_ppm(raw, canvas)
            command = ["convert", raw, "-font", FONT, "-fill", "black"]
            for option, size, position, value in annotations:
                command += [option, size, "-annotate", position, text(value)]

            # Ring around the worst point
            command += ["-fill", "none", "-stroke", "white", "-strokewidth", "3",
                        "-draw", "circle %.1f,%.1f %.1f,%.1f" % (marker_x, marker_y, marker_x + 6, marker_y),
                        "-stroke", "black", "-strokewidth", "1.5",
                        "-draw", "circle %.1f,%.1f %.1f,%.1f" % (marker_x, marker_y, marker_x + 6, marker_y),
                        "-strip", args.output]
            args.output.parent.mkdir(parents=True, exist_ok=True)
            try:
                result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
            except OSError as error:
                raise InputError(f"cannot run convert: {error}")
            if result.returncode != 0:
                raise InputError(f"convert failed: {result.stderr.strip()}")
    except InputError as error:
        print(f"drop_map.py: error: {error}", file=sys.stderr)
        return 1

    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
