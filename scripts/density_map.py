#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Standard-cell area per tile of a placed or routed DEF, "
                                 "fill, taps and macros apart, and the centre of named groups of cells.")
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeatable")
parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX",
                    help="cells whose instance name matches, for their centre and spread")
args = parser.parse_args()


def fail(message):
    print(f"density-map: FAIL {message}")
    sys.exit(1)


# CELL SIZES
sizes = {}
for lef in args.lef:
    text = Path(lef).read_text()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if found:
            sizes[name] = (float(found.group(1)), float(found.group(2)))
if not sizes:
    fail("no cell sizes in the LEF files")

# PLACEMENT
text = Path(args.def_file).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not (units and die and section):
    fail(f"{args.def_file} has no UNITS, DIEAREA or COMPONENTS")
dbu = float(units.group(1))
width = int(die.group(3)) / dbu
height = int(die.group(4)) / dbu
columns = int(width // args.tile) + 1
rows = int(height // args.tile) + 1
area = [[0.0] * columns for _ in range(rows)]
groups = {name: [] for name, _ in (entry.split("=", 1) for entry in args.group)}
patterns = {name: re.compile(pattern) for name, pattern in (entry.split("=", 1) for entry in args.group)}

for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                     section.group(1), re.MULTILINE):
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    cell_w, cell_h = sizes[master]
    x_um = int(x) / dbu + cell_w / 2
    y_um = int(y) / dbu + cell_h / 2
    area[int(y_um // args.tile)][int(x_um // args.tile)] += cell_w * cell_h
    plain = name.replace("\\", "")
    for group, pattern in patterns.items():
        if pattern.search(plain):
            groups[group].append((x_um, y_um))

# REPORT
print(f"Cell density by {args.tile:g} um tile, percent of the tile's area, north at the top "
      f"({args.def_file}, {width:.1f} x {height:.1f} um):")
for row in reversed(range(rows)):
    y0 = row * args.tile
    cells = []
    for column in range(columns):
        tile_w = min(args.tile, width - column * args.tile)
        tile_h = min(args.tile, height - y0)
        cells.append(f"{100.0 * area[row][column] / (tile_w * tile_h):4.0f}")
    print(f"  y {y0:6.1f} |" + " ".join(cells))
print("           " + " ".join(f"{column * args.tile:4.0f}" for column in range(columns)) + "  (x of the tile's west edge)")
for group, points in groups.items():
    if not points:
        print(f"Group {group}: no cells")
        continue
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    print(f"Group {group}: {len(points)} cells, centre ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}) um, "
          f"x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f}")
