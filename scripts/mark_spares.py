#!/usr/bin/env python3
"""Draws a box around each spare group of a DEF on a picture of the whole die.

The picture must show the die and nothing else, at a known resolution in um per pixel, with the
die's lower left corner at the picture's lower left. Each group is the bounding box of the
instances named spare_<group>_<cell>[_<n>] and spare_<group>_tie, with the cells' sizes from the LEF files. The boxes
are drawn with ImageMagick's convert.
"""
import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' sizes, repeatable")
parser.add_argument("--image", required=True, help="picture of the die")
parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
parser.add_argument("--out", required=True)
parser.add_argument("--colour", default="yellow")
args = parser.parse_args()


def fail(message):
    print(f"mark_spares: FAIL {message}")
    sys.exit(1)


sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))

units = None
die = None
groups = {}
component = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif "spare_" in line:
            match = component.match(line)
            if not match:
                continue
            name, cell, x, y, orient = match.groups()
            if cell not in sizes:
                fail(f"no LEF size for {cell} of {name}")
            width, height = sizes[cell]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            group = re.sub(r"_([A-Z][A-Z0-9]*x[p0-9]+(_[0-9]+)?|tie)$", "", name)
            x0, y0 = float(x) / units, float(y) / units
            box = groups.get(group, [x0, y0, x0 + width, y0 + height])
            groups[group] = [min(box[0], x0), min(box[1], y0), max(box[2], x0 + width), max(box[3], y0 + height)]
if units is None or die is None:
    fail(f"no UNITS or DIEAREA in {args.def_file}")
if not groups:
    fail(f"no spare instance in {args.def_file}")

die_x0, die_y0 = die[0] / units, die[1] / units
die_y1 = die[3] / units
draws = []
for group, (x0, y0, x1, y1) in sorted(groups.items()):
    left = (x0 - die_x0) / args.resolution - 1
    right = (x1 - die_x0) / args.resolution + 1
    top = (die_y1 - y1) / args.resolution - 1
    bottom = (die_y1 - y0) / args.resolution + 1
    draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
subprocess.run(["convert", args.image, "-fill", "none", "-stroke", args.colour, "-strokewidth", "2"] + draws + [args.out],
               check=True)
count = sum(1 for _ in groups)
print(f"mark_spares: {count} spare groups drawn on {args.out}")
