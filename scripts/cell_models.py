#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The kit ships its cell models for the RVT flavour only. The other flavours have the same
# function, so a copy with renamed modules serves for every flavour the netlist uses.
if len(sys.argv) < 4:
    print("usage: cell_models.py OUTPUT NETLIST KIT_MODEL...")
    sys.exit(2)
output, netlist, *kit_files = sys.argv[1:]


def fail(message):
    print(f"cell models: FAIL {message}")
    sys.exit(1)


missing = [name for name in [netlist, *kit_files] if not Path(name).is_file()]
if missing:
    fail(f"missing {' '.join(missing)}")

flavours = sorted(set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", Path(netlist).read_text(), re.MULTILINE)))
if not flavours:
    fail(f"no kit cells in {netlist}")

# Each kit file repeats the shared primitives, which are kept once.
primitives = {}
modules = []
for name in kit_files:
    text = Path(name).read_text()
    for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.MULTILINE | re.DOTALL):
        primitives.setdefault(primitive.split()[1], primitive)
    modules += re.findall(r"^module\b.*?^endmodule\b", text, re.MULTILINE | re.DOTALL)
if not modules:
    fail("no cell modules in the kit files")

parts = ["`timescale 1ns/10ps", *primitives.values()]
for flavour in flavours:
    parts += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) for module in modules]
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output).write_text("\n\n".join(parts) + "\n")
print(f"cell models: {len(modules)} cells for {', '.join(flavours)} in {output}")
