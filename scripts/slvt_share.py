#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 25.0                                 # percent of standard cells

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/frome_sf/4_place.v")
if not netlist.is_file():
    print(f"slvt-share: FAIL no netlist {netlist}")
    sys.exit(1)

# Every kit cell ends in its flavour (_R, _L, _SL). Macros do not count.
flavours = Counter(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s+\S+\s*\(", netlist.read_text(), re.MULTILINE))
total = sum(flavours.values())
if total == 0:
    print(f"slvt-share: FAIL no standard cells in {netlist}")
    sys.exit(1)

slvt = flavours["SL"]
share = 100.0 * slvt / total
by_flavour = ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"slvt-share: {verdict} {slvt} SLVT of {total} standard cells, {share:.1f}%, limit {LIMIT:.0f}% ({by_flavour})")
sys.exit(0 if verdict == "PASS" else 1)
