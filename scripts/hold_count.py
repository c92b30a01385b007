#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--log", action="append", required=True)
parser.add_argument("--goal", type=int, required=True)
args = parser.parse_args()

faults = []

# NETLIST
netlist = Path(args.netlist)
if not netlist.is_file():
    print(f"hold-count: FAIL missing {netlist}")
    sys.exit(1)
cells = re.findall(r"^\s*(\w+)\s+(hold\d+)\s*\(", netlist.read_text(), re.MULTILINE)
masters = Counter(master for master, _ in cells)
in_netlist = len(cells)

# STAGE LOGS
# Each repair in the flow prints what it added as "Hold cells: STEP +ADDED, TOTAL in the design".
line_pattern = re.compile(r"^Hold cells: (.+) \+(-?\d+), (\d+) in the design$")
steps = []
for name in args.log:
    log = Path(name)
    if not log.is_file():
        faults.append(f"missing {log}")
        continue
    found = [line_pattern.match(line) for line in log.read_text().splitlines()]
    found = [match for match in found if match]
    if not found:
        faults.append(f"{log} names no hold repair")
    steps += [(log.name, match.group(1), int(match.group(2)), int(match.group(3))) for match in found]

inserted = sum(added for _, _, added, _ in steps if added > 0)
for log, step, added, total in steps:
    print(f"  {log:14s} {step:60s} {added:+6d} {total:6d}")
if steps and steps[-1][3] != in_netlist:
    faults.append(f"the last stage log counts {steps[-1][3]} hold cells, the netlist {in_netlist}")

# GOAL
print(f"hold-count: {in_netlist} hold-repair instances in {netlist} "
      f"({', '.join(f'{count} {master}' for master, count in masters.most_common())}), "
      f"{inserted} inserted over the stages, goal at most {args.goal}")
counted = max(in_netlist, inserted)
if counted > args.goal:
    faults.append(f"{counted} hold-repair instances, over the goal of {args.goal}")

if faults:
    print(f"hold-count: FAIL {'; '.join(faults)}")
    sys.exit(1)
print(f"hold-count: PASS {counted} of {args.goal}")
