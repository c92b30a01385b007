#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TOLERANCE = 3.0                              # percentage points either side of the target
SETTINGS = Path("flow/settings.tcl")


def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


arguments = sys.argv[1:]
if len(arguments) < 2:
    fail("usage: utilization.py DEF LEF...")
def_file, *lef_files = map(Path, arguments)
missing = [str(name) for name in [def_file, SETTINGS, *lef_files] if not name.is_file()]
if missing:
    fail(f"missing {' '.join(missing)}")

found = re.search(r"^set target_utilization\s+([\d.]+)", SETTINGS.read_text(), re.MULTILINE)
if not found:
    fail(f"no target_utilization in {SETTINGS}")
target = float(found.group(1))

# SIZES FROM LEF
sizes = {}
for lef in lef_files:
    for kind, name, width, height in re.findall(
            r"^(MACRO|SITE)\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.MULTILINE | re.DOTALL):
        sizes[name] = (float(width), float(height))

# CORE FROM THE ROWS
# The core is the box around every row, as the placer takes it.
text = def_file.read_text()
found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
if not found:
    fail(f"no UNITS line in {def_file}")
dbu = int(found.group(1))
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE)
if not rows:
    fail(f"no rows in {def_file}")
x_min = y_min = float("inf")
x_max = y_max = float("-inf")
for site, x, y, columns, lines, step_x, step_y in rows:
    if site not in sizes:
        fail(f"no LEF size for site {site}")
    width, height = sizes[site]
    x, y = int(x) / dbu, int(y) / dbu
    x_min, y_min = min(x_min, x), min(y_min, y)
    x_max = max(x_max, x + (int(columns) - 1) * int(step_x) / dbu + width)
    y_max = max(y_max, y + (int(lines) - 1) * int(step_y) / dbu + height)
core = (x_max - x_min) * (y_max - y_min)

# CELLS, TAPS AND MACROS
# Fillers are left out, because they only close the gaps.
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not components:
    fail(f"no COMPONENTS section in {def_file}")
area = 0.0
count = 0
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.MULTILINE):
    if master.startswith("FILLER"):
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    area += sizes[master][0] * sizes[master][1]
    count += 1

utilization = 100.0 * area / core
verdict = "PASS" if abs(utilization - target) <= TOLERANCE else "FAIL"
figure = (f"{utilization:.2f}% ({count} instances, {area:.1f} um2 over a core of "
          f"{x_max - x_min:.3f} x {y_max - y_min:.3f} um, {core:.0f} um2), target {target:g}% +/- {TOLERANCE:g}")
print(f"utilization: {verdict} {figure}")
sys.exit(0 if verdict == "PASS" else 1)
