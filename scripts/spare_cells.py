#!/usr/bin/env python3
import argparse
import re
import sys

SUFFIX = "_ASAP7_75t_L"
# Plain flops stand for the scan flop of the spare rows.
AS_SPARE = {"DFFHQNx1": "SDFHx1"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def count(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1).removesuffix(SUFFIX)
            cell = AS_SPARE.get(cell, cell)
            cells[cell] = cells.get(cell, 0) + 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="spare cell types, without the library suffix")
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    args = parser.parse_args()

    spare = [AS_SPARE.get(cell, cell) for cell in args.cells.split()]
    labels = [item.split("=", 1)[0] for item in args.netlists]
    counts = [count(item.split("=", 1)[1]) for item in args.netlists]
    other = sorted({cell for cells in counts for cell in cells if cell not in spare})
    width = max(len(label) for label in labels) + 2

    print(f"{'cell':<10}" + "".join(f"{label:>{width}}" for label in labels))
    for cell in spare + other:
        row = [cells.get(cell, 0) for cells in counts]
        if any(row):
            print(f"{cell:<10}" + "".join(f"{number:>{width}}" for number in row))
    print(f"{'total':<10}" + "".join(f"{sum(cells.values()):>{width}}" for cells in counts))

    if other:
        print(f"not a spare type: {' '.join(other)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
