#!/usr/bin/env python3
import argparse
import re
import sys

NETS = {"VDD": 27.0, "VSS": 52.0}   # first bump row of each rail, um from the die's lower edge
ROW_PITCH = 50.0                    # um between bump rows of one rail
STRAP_STEP = 2                      # a bump on every second M9 strap of its net
PAD = 16.0                          # um, bump pad over the strap
POINT_STEP = 2.0                    # um between feed points under a pad
EDGE = 0.5                          # um kept clear of a strap's end


def m9_straps(def_text, net):
    start = def_text.index("\nPINS ")
    end = def_text.index("END PINS", start)
    for entry in def_text[start:end].split(";\n"):
        words = " ".join(entry.split())
        if not words.startswith(f"- {net} "):
            continue
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", words)
        if not place:
            sys.exit(f"feed_points: FAIL pin {net} is not placed in orientation N")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        straps = []
        for x1, y1, x2, y2 in re.findall(r"LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", words):
            straps.append(((origin_x + (int(x1) + int(x2)) / 2) / 1000.0,
                           (origin_y + int(y1)) / 1000.0, (origin_y + int(y2)) / 1000.0))
        return sorted(straps)
    sys.exit(f"feed_points: FAIL no pin {net} in the DEF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()

    print("# POWER")
    print("# Written by scripts/feed_points.py from the final DEF's M9 supply pins. The cluster's bumps")
    print("# feed the M9 straps, and each bump's pad is fed at points along the strap under it.")
    print("[power]")
    for net, first_row in NETS.items():
        straps = m9_straps(text, net)
        if len(straps) < 2 * STRAP_STEP:
            sys.exit(f"feed_points: FAIL {len(straps)} M9 straps on {net}")
        points = []
        for x, low, high in straps[1::STRAP_STEP]:
            row = first_row
            while row < high:
                offset = -PAD / 2
                while offset <= PAD / 2 + 1e-9:
                    y = row + offset
                    if low + EDGE <= y <= high - EDGE:
                        points.append(f'["M9", {x:.2f}, {y:.2f}]')
                    offset += POINT_STEP
                row += ROW_PITCH
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
