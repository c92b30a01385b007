#!/usr/bin/env python3
"""Count what the ECO changed in the base layout, from the two final DEF files.

Instances are matched by name. An instance only in the ECO layout is added, one only in the base
is removed, one at another location or orientation is moved, and one of another master is
resized. Fill cells (the masters given with --fill) are counted apart and not against the budget.
The check fails when added, moved, resized and removed cells together exceed the budget, when
either added or moved cells alone do, or when a DEF cannot be read.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);?\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path):
    """Instance name -> (master, x, y, orientation) from a DEF's COMPONENTS section."""
    result = {}
    declared = None
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            placement = PLACEMENT.search(statement)
            if not match or not placement:
                raise ValueError(f"{path}: cannot read component '{statement.strip()[:120]}'")
            name = match.group(1)
            result[name] = (match.group(2), int(placement.group(2)), int(placement.group(3)), placement.group(4))
            statement = ""
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(result) != declared:
        raise ValueError(f"{path}: {len(result)} components read, {declared} declared")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="final DEF of the base layout")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO layout")
    parser.add_argument("--fill", action="append", default=[], help="fill cell master, not counted")
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()

    base = components(args.base)
    eco = components(args.eco)
    fill = set(args.fill)

    added = sorted(name for name in eco if name not in base and eco[name][0] not in fill)
    removed = sorted(name for name in base if name not in eco and base[name][0] not in fill)
    moved = sorted(name for name in eco if name in base and eco[name][1:] != base[name][1:])
    resized = sorted(name for name in eco if name in base and eco[name][0] != base[name][0])
    fill_added = sum(1 for name in eco if name not in base and eco[name][0] in fill)
    fill_removed = sum(1 for name in base if name not in eco and base[name][0] in fill)
    total = len(added) + len(moved) + len(resized) + len(removed)

    print(f"Base {len(base)} instances, ECO {len(eco)} instances")
    print(f"Added {len(added)}, moved {len(moved)}, resized {len(resized)}, removed {len(removed)}; "
          f"fill {fill_added} added, {fill_removed} removed")
    for label, names in (("moved", moved), ("resized", resized), ("removed", removed)):
        for name in names:
            print(f"  {label}: {name}")
    failures = []
    if len(added) > args.budget:
        failures.append(f"{len(added)} cells added")
    if len(moved) > args.budget:
        failures.append(f"{len(moved)} cells moved")
    if total > args.budget:
        failures.append(f"{total} cells added, moved, resized and removed")
    if failures:
        print(f"eco-count: FAIL {'; '.join(failures)}, over the budget of {args.budget}")
        return 1
    print(f"eco-count: PASS {total} of {args.budget}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"eco-count: FAIL {error}")
        sys.exit(1)
