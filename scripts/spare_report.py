#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

import numpy as np

SETTINGS = Path("flow/settings.tcl")
SAMPLE_STEP = 0.5                            # um between sample points of the band
CSR_FLOPS_MIN = 2                            # free-running spare flops within reach of the CSRs


def fail(message):
    print(f"spare-report: FAIL {message}")
    sys.exit(1)


arguments = sys.argv[1:]
if len(arguments) < 2:
    fail("usage: spare_report.py DEF LEF...")
def_file, *lef_files = map(Path, arguments)
missing = [str(name) for name in [def_file, SETTINGS, *lef_files] if not name.is_file()]
if missing:
    fail(f"missing {' '.join(missing)}")

# SETTINGS
settings = SETTINGS.read_text()


def setting(name):
    found = re.search(rf"^set {name}\s+(\S+)", settings, re.MULTILINE)
    if not found:
        fail(f"no {name} in {SETTINGS}")
    return found.group(1)


reach = float(setting("spare_reach"))
halo = float(setting("macro_halo"))
macro_master = setting("macro_master")
block = re.search(r"^set spare_regions \{\n(.*?)^\}", settings, re.MULTILINE | re.DOTALL)
if not block:
    fail(f"no spare_regions in {SETTINGS}")
regions = {}
for name, patterns in re.findall(r"^\s*(\w+)\s+\{([^}]*)\}", block.group(1), re.MULTILINE):
    regions[name] = patterns.split()

# LIBRARY
sizes = {}
outputs = defaultdict(set)
for lef in lef_files:
    text = lef.read_text()
    for kind, name, width, height in re.findall(
            r"^(MACRO|SITE)\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE | re.DOTALL):
        sizes[name] = (float(width), float(height))
    for macro, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
            if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                outputs[macro].add(pin)

# LAYOUT
text = def_file.read_text()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
if not components or not nets_section:
    fail(f"no COMPONENTS or NETS section in {def_file}")


def plain(name):
    return name.replace("\\", "")


masters = {}
boxes = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        components.group(1), re.MULTILINE):
    if master.startswith("FILLER"):
        continue
    name = plain(name)
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / dbu, int(y) / dbu
    masters[name] = master
    boxes[name] = (x0, y0, x0 + width, y0 + height)

rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE)
core_x0 = min(int(x) for _, x, *_ in rows) / dbu
core_y0 = min(int(y) for _, _, y, *_ in rows) / dbu
core_x1 = max(int(x) / dbu + (int(columns) - 1) * int(step) / dbu + sizes[site][0]
              for site, x, _, columns, _, step, _ in rows)
srams = [box for name, box in boxes.items() if masters[name] == macro_master]
if not srams:
    fail(f"no {macro_master} in {def_file}")
band_top = min(box[1] for box in srams) - halo

# Pins of every net, and the net on each instance pin
net_pins = {}
pin_net = {}
for net, body in re.findall(r"^\s*-\s+(\S+)((?:\s+\([^)]*\))*)", nets_section.group(1), re.MULTILINE):
    net = plain(net)
    pins = [tuple(plain(part).split()) for part in re.findall(r"\(\s*([^)]*?)\s*\)", body)]
    net_pins[net] = pins
    for pin in pins:
        pin_net[pin] = net


# SPARES
groups = defaultdict(list)
for name in masters:
    found = re.match(r"spare_([a-z]+)_(\d+)_", name)
    if found:
        groups[(found.group(1), int(found.group(2)))].append(name)
if not groups:
    fail(f"no spare_ cells in {def_file}")


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def area(name):
    width, height = sizes[masters[name]]
    return width * height


group_boxes = {}
for key, names in groups.items():
    cells = np.array([boxes[name] for name in names])
    group_boxes[key] = (cells[:, 0].min(), cells[:, 1].min(), cells[:, 2].max(), cells[:, 3].max())
keys = sorted(group_boxes)
group_array = np.array([group_boxes[key] for key in keys])


def distance_to_groups(points):
    """Distance from each point to its nearest group box, and that group's index."""
    dx = np.maximum(np.maximum(group_array[None, :, 0] - points[:, None, 0], 0),
                    points[:, None, 0] - group_array[None, :, 2])
    dy = np.maximum(np.maximum(group_array[None, :, 1] - points[:, None, 1], 0),
                    points[:, None, 1] - group_array[None, :, 3])
    dx = np.maximum(dx, 0)
    dy = np.maximum(dy, 0)
    distance = np.hypot(dx, dy)
    return distance.min(axis=1), distance.argmin(axis=1)


print(f"spare-report: {def_file}, reach {reach:g} um")
print()
print("Spares by region")
total_cells = 0
total_area = 0.0
all_types = Counter()
for region in sorted({region for region, _ in keys}, key=lambda name: list(regions).index(name)
                     if name in regions else len(regions)):
    names = [name for key in keys if key[0] == region for name in groups[key]]
    types = Counter(kind(masters[name]) for name in names)
    region_area = sum(area(name) for name in names)
    count = sum(1 for key in keys if key[0] == region)
    total_cells += len(names)
    total_area += region_area
    all_types.update(types)
    listing = ", ".join(f"{name} {number}" for name, number in sorted(types.items()))
    print(f"  {region:<10} {count:3d} groups {len(names):4d} cells {region_area:6.1f} um2  {listing}")
print(f"  {'all':<10} {len(keys):3d} groups {total_cells:4d} cells {total_area:6.1f} um2")
print("  " + ", ".join(f"{name} {number}" for name, number in sorted(all_types.items())))

# REACH
# Spares of every group whose box lies within the reach of some cell of the region
print()
print(f"Spares within {reach:g} um of each region's cells, and the farthest cell from any group")
centres = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in boxes.items()}
reach_flops = {}
for region, patterns in regions.items():
    if not patterns:
        continue
    on_nets = {pin[0] for net, pins in net_pins.items() for pattern in patterns
               if pattern.startswith("net:") and fnmatchcase(net, pattern[4:]) for pin in pins}
    members = [centre for name, centre in centres.items() if not name.startswith("spare_")
               and (name in on_nets or any(fnmatchcase(name, pattern) for pattern in patterns))]
    if not members:
        fail(f"no cell of region {region} in {def_file}")
    points = np.array(members)
    distance, _ = distance_to_groups(points)
    near = Counter()
    for index, key in enumerate(keys):
        x0, y0, x1, y1 = group_array[index]
        dx = np.maximum(np.maximum(x0 - points[:, 0], points[:, 0] - x1), 0)
        dy = np.maximum(np.maximum(y0 - points[:, 1], points[:, 1] - y1), 0)
        if np.hypot(dx, dy).min() <= reach:
            near.update(kind(masters[name]) for name in groups[key] if not name.endswith("_tie"))
    reach_flops[region] = sum(number for name, number in near.items() if name.startswith("SDF"))
    gates = sum(number for name, number in near.items() if not name.startswith("SDF"))
    print(f"  {region:<10} {len(members):5d} cells, farthest {distance.max():5.1f} um; {gates} gates and "
          f"{reach_flops[region]} flops in reach: " + ", ".join(f"{name} {number}" for name, number in sorted(near.items())))

# THE PLANNED CHANGE
# The signature-off change, built alone (metal-cone), may need at most half of the spares of each
# type within reach of the logic it touches: the cells on the nets that it hooks onto
# (metal/hooks.txt) and the CSRs.
HOOKS = Path("metal/hooks.txt")
if not HOOKS.is_file():
    fail(f"missing {HOOKS}")
hook_patterns = [line.strip() for line in HOOKS.read_text().splitlines() if line.strip()]
hooked = {pin[0] for net, pins in net_pins.items() if any(fnmatchcase(net, pattern) for pattern in hook_patterns)
          for pin in pins if pin[0] in centres}
if not hooked:
    fail(f"no net of {HOOKS} in {def_file}; the base was built without SPARES=1")
TOUCHED = ("csr",)
need_file = Path(os.environ.get("SPARE_NEED", "build/metal/cone_cells.txt"))
if not need_file.is_file():
    fail(f"missing {need_file}, the count of the change's cone (make metal-cone)")
need = {}
for line in need_file.read_text().splitlines()[1:]:
    fields = line.split()
    if len(fields) == 2 and fields[0] != "total":
        need[fields[0]] = int(fields[1])
if not need:
    fail(f"no cell counts in {need_file}")
touched = np.array([centre for name, centre in centres.items() if not name.startswith("spare_")
                    and (name in hooked or any(fnmatchcase(name, pattern) for region in TOUCHED
                                               for pattern in regions.get(region, [])))])
change_faults = []
near = Counter()
for index, key in enumerate(keys):
    x0, y0, x1, y1 = group_array[index]
    dx = np.maximum(np.maximum(x0 - touched[:, 0], touched[:, 0] - x1), 0)
    dy = np.maximum(np.maximum(y0 - touched[:, 1], touched[:, 1] - y1), 0)
    if np.hypot(dx, dy).min() <= reach:
        near.update(kind(masters[name]) for name in groups[key] if not name.endswith("_tie"))
print()
print(f"The change built alone ({need_file}) against the spares within {reach:g} um of the "
      f"{len(hooked)} cells on its hook nets and the CSRs")
for name, number in sorted(need.items()):
    verdict = "ok" if 2 * number <= near[name] else "short"
    print(f"  {name:<10} needs {number:4d}, {near[name]:4d} in reach  {verdict}")
    if verdict == "short":
        change_faults.append(f"the change needs {number} {name}, more than half of the {near[name]} in reach")

# BAND COVERAGE
xs = np.arange(core_x0, core_x1 + SAMPLE_STEP / 2, SAMPLE_STEP)
ys = np.arange(core_y0, band_top + SAMPLE_STEP / 2, SAMPLE_STEP)
grid = np.array([(x, y) for y in ys for x in xs])
distance, nearest = distance_to_groups(grid)
worst = distance.argmax()
print()
print(f"Logic band {core_x0:.1f} to {core_x1:.1f} um by {core_y0:.1f} to {band_top:.1f} um, "
      f"{len(grid)} points {SAMPLE_STEP:g} um apart: farthest from a group {distance[worst]:.1f} um "
      f"at ({grid[worst][0]:.1f}, {grid[worst][1]:.1f}), to spare_{keys[nearest[worst]][0]}_{keys[nearest[worst]][1]}; "
      f"95% of points within {np.percentile(distance, 95):.1f} um")

# CLOCK LEAVES
# Each spare flop's clock is followed up to its port through buffers, inverters and clock gates.
faults = []
faults += change_faults


def driver(net):
    for pin in net_pins.get(net, []):
        if pin[0] == "PIN":
            return pin
        if pin[0] in masters and pin[1] in outputs[masters[pin[0]]]:
            return pin
    return None


flops = sorted(name for key in keys for name in groups[key] if masters[name].startswith("SDF"))
leaves = {}
for flop in flops:
    leaf = pin_net.get((flop, "CLK"))
    net = leaf
    gates = []
    depth = 0
    root = None
    while net and depth < 64:
        source = driver(net)
        if source is None:
            break
        if source[0] == "PIN":
            root = source[1]
            break
        master = masters[source[0]]
        if master.startswith("ICG"):
            gates.append(source[0])
            net = pin_net.get((source[0], "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = pin_net.get((source[0], "A"))
        else:
            break
        depth += 1
    leaves[flop] = (leaf, root, depth, gates)
    if root != "clk" or gates:
        faults.append(f"{flop} is clocked from {root or 'nothing'} through {len(gates)} clock gates")

# SCAN CHAINS
# Each chain is followed from its scan input through shift nets, buffers, inverters and hold cells.
chain_of = {}
chain_ports = sorted({pin[1] for pins in net_pins.values() for pin in pins
                      if pin[0] == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin[1])},
                     key=lambda name: int(re.search(r"\d+", name).group()))
chain_lengths = {}
for port in chain_ports:
    chain = int(re.search(r"\d+", port).group())
    net = next(net for net, pins in net_pins.items() if ("PIN", port) in pins)
    position = 0
    seen = set()
    while net and net not in seen:
        seen.add(net)
        pending = [net]
        following = None
        while pending and following is None:
            current = pending.pop()
            for pin in net_pins.get(current, []):
                if pin[0] == "PIN":
                    continue
                master = masters.get(pin[0], "")
                if master.startswith("SDF") and pin[1] == "SI":
                    following = pin[0]
                    break
                if re.match(r"(BUF|HB|INV)", master) and pin[1] == "A":
                    output = pin_net.get((pin[0], "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        pending.append(output)
        if following is None:
            break
        chain_of[following] = (chain, position)
        position += 1
        net = pin_net.get((following, "QN"))
    chain_lengths[chain] = position

print()
print("Spare flops: clock leaf, depth below the port, scan chain and position")
for flop in flops:
    leaf, root, depth, gates = leaves[flop]
    chain, position = chain_of.get(flop, (None, None))
    if chain is None:
        faults.append(f"{flop} is in no scan chain")
    place = f"chain {chain} at {position} of {chain_lengths[chain]}" if chain is not None else "no chain"
    print(f"  {flop:<32} {leaf or '-':<28} {root or '-'} +{depth} {'gated' if gates else 'free'}  {place}")
print("  chains: " + ", ".join(f"{chain}: {length}" for chain, length in sorted(chain_lengths.items())))

if "csr" in reach_flops and reach_flops["csr"] < CSR_FLOPS_MIN:
    faults.append(f"{reach_flops['csr']} spare flops within reach of the CSRs, at least {CSR_FLOPS_MIN} wanted")

print()
if faults:
    for fault in faults:
        print(f"  {fault}")
    fail(f"{len(faults)} faults")
print(f"spare-report: PASS {len(keys)} groups, {total_cells} cells, {total_area:.1f} um2, "
      f"{len(flops)} spare flops on free-running clk leaves, all in chains")
