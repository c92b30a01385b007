#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Compare the outline, block macros and pins of a final DEF with a recorded floorplan reference.")
parser.add_argument("def_file", help="final DEF")
parser.add_argument("--reference", default="tests/floorplan/release_1_2.txt")
parser.add_argument("--lef", action="append", default=[], help="LEF with the masters of the DEF's components, repeatable")
parser.add_argument("--record", metavar="RELEASE", help="write the reference from the DEF, as that release's floorplan")
args = parser.parse_args()

NAME = "floorplan-reference"


class Unparsed(Exception):
    pass


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


# LEF
# Only the class of each macro is needed, to tell block macros from standard cells.
def macro_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1]
                    classes[macro] = None
                elif words[:1] == ["CLASS"] and macro is not None and classes[macro] is None:
                    classes[macro] = words[1].rstrip(";")
                elif words[:1] == ["END"] and macro is not None and words[1:] == [macro]:
                    if classes[macro] is None:
                        raise Unparsed(f"{path}:{number}: macro {macro} has no CLASS")
                    macro = None
    return classes


# DEF
def statements(lines, first):
    """Statements of a section, each as its list of words, up to its END line."""
    words = []
    for number, line in lines:
        if line.split()[:1] == ["END"] and not words:
            return
        words += line.split()
        if words and words[-1] == ";":
            yield number, words[:-1]
            words = []
    raise Unparsed(f"section from line {first} has no END")


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError
    return int(words[at + 1]), int(words[at + 2])


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise ValueError
    name, master = words[1], words[2]
    place = None
    at = 3
    while at < len(words):
        if words[at] != "+":
            raise ValueError
        keyword = words[at + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = point(words, at + 2) + (words[at + 6],)
            at += 7
        elif keyword == "UNPLACED":
            at += 2
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            at += 3
        else:
            raise ValueError
    return name, master, place


def parse_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise ValueError
    pin = {"direction": None, "ports": []}
    port = None
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise ValueError
        keyword = words[at + 1]
        if keyword == "PORT" or port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                at += 2
                continue
        if keyword in ("NET", "USE"):
            at += 3
        elif keyword == "SPECIAL":
            at += 2
        elif keyword == "DIRECTION":
            pin["direction"] = words[at + 2]
            at += 3
        elif keyword == "LAYER":
            layer = words[at + 2]
            at += 3
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                layer += f" {words[at]} {words[at + 1]}"
                at += 2
            port["shapes"].append((layer, *point(words, at), *point(words, at + 4)))
            at += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port["place"] = point(words, at + 2) + (words[at + 6],)
            at += 7
        else:
            raise ValueError
    return words[1], pin


SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS",
            "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PINPROPERTIES", "BEGINEXT"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}


def parsed(parse, number, statement):
    try:
        return parse(statement)
    except (ValueError, IndexError):
        raise Unparsed(f"line {number}: cannot read '{' '.join(statement)[:80]}'") from None


def read_pins(floorplan, section):
    for number, statement in section:
        name, pin = parsed(parse_pin, number, statement)
        if pin["direction"] is None or not pin["ports"]:
            raise Unparsed(f"line {number}: pin {name} has no direction or no port")
        for port in pin["ports"]:
            if port["place"] is None or not port["shapes"]:
                raise Unparsed(f"line {number}: a port of pin {name} is not placed or has no shape")
        floorplan["pins"][name] = pin
        yield number


def read_components(floorplan, section, classes):
    for number, statement in section:
        name, master, place = parsed(parse_component, number, statement)
        if master not in classes:
            raise Unparsed(f"line {number}: master {master} of {name} is in none of the LEFs")
        if classes[master] == "BLOCK":
            if place is None:
                raise Unparsed(f"line {number}: block macro {name} is not placed")
            floorplan["macros"][name] = (master, *place)
        yield number


def read_def(path, classes):
    floorplan = {"units": None, "die": None, "macros": {}, "pins": {}}
    seen = set()
    with open(path) as text:
        lines = ((number, line) for number, line in enumerate(text, 1)
                 if line.strip() and not line.lstrip().startswith("#"))
        words = []
        for number, line in lines:
            words += line.split()
            if words == ["END", "DESIGN"]:
                seen.add("END DESIGN")
                break
            if words[-1] != ";":
                continue
            keyword, statement, words = words[0], words[:-1], []
            try:
                if keyword == "UNITS":
                    if statement[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(statement) != 4:
                        raise ValueError
                    floorplan["units"] = int(statement[3])
                elif keyword == "DIEAREA":
                    if (len(statement) - 1) % 4 or len(statement) < 9:
                        raise ValueError
                    floorplan["die"] = tuple(value for at in range(1, len(statement), 4)
                                             for value in point(statement, at))
                elif keyword in ("COMPONENTS", "PINS"):
                    if keyword in seen or len(statement) != 2:
                        raise ValueError
                    seen.add(keyword)
                    section = statements(lines, number)
                    if keyword == "PINS":
                        found = sum(1 for _ in read_pins(floorplan, section))
                    else:
                        found = sum(1 for _ in read_components(floorplan, section, classes))
                    if found != int(statement[1]):
                        raise Unparsed(f"line {number}: {keyword} declares {statement[1]} and holds {found}")
                elif keyword in SECTIONS:
                    # The other sections are passed over up to their own END line.
                    for number, line in lines:
                        if line.split() == ["END", keyword]:
                            break
                    else:
                        raise Unparsed(f"section {keyword} has no END")
                elif keyword not in STATEMENTS:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unparsed(f"line {number}: cannot read '{' '.join(statement)[:80]}'") from None
    for part in ("COMPONENTS", "PINS", "END DESIGN"):
        if part not in seen:
            raise Unparsed(f"no {part}")
    if floorplan["units"] is None or floorplan["die"] is None:
        raise Unparsed("no UNITS or no DIEAREA")
    return floorplan


# REFERENCE TEXT
def lines_of(floorplan):
    lines = [f"units {floorplan['units']}", "diearea " + " ".join(map(str, floorplan["die"]))]
    lines += [f"macro {name} {master} {x} {y} {orient}"
              for name, (master, x, y, orient) in sorted(floorplan["macros"].items())]
    for name, pin in sorted(floorplan["pins"].items()):
        for index, port in enumerate(pin["ports"]):
            x, y, orient = port["place"]
            for shape in port["shapes"]:
                lines.append(f"pin {name} {pin['direction']} port {index} at {x} {y} {orient} "
                             f"layer {shape[0].replace(' ', ':')} " + " ".join(map(str, shape[1:])))
    return lines


def differences(reference, actual):
    found = []
    for key in sorted(reference.keys() | actual.keys()):
        if key not in actual:
            found.append(f"{key} is missing")
        elif key not in reference:
            found.append(f"{key} is not in the reference")
        elif reference[key] != actual[key]:
            found.append(f"{key} {describe(reference[key], actual[key])}")
    return found


def describe(before, after):
    if before[0] == after[0] == "at":
        return f"moved from ( {before[1]} {before[2]} ) {before[3]} to ( {after[1]} {after[2]} ) {after[3]}"
    return f"is {' '.join(after)}, reference {' '.join(before)}"


def items(lines):
    """Reference lines keyed by what they name, for the comparison."""
    grouped = {}
    for line in lines:
        words = line.split()
        if words[0] in ("units", "diearea"):
            grouped[words[0]] = words[1:]
        elif words[0] == "macro" and len(words) == 6:
            grouped[f"macro {words[1]} ({words[2]})"] = ["at", *words[3:]]
        elif words[0] == "pin" and len(words) == 15:
            name, direction, port = words[1], words[2], words[4]
            grouped.setdefault(f"pin {name} direction", [direction])
            grouped.setdefault(f"pin {name} port {port}", ["at", *words[6:9]])
            shapes = grouped.setdefault(f"pin {name} port {port} shapes", [])
            shapes.append(" ".join(words[10:]))
        else:
            raise Unparsed(f"cannot read reference line '{line}'")
    for key, value in grouped.items():
        if key.endswith(" shapes"):
            grouped[key] = sorted(value)
    return grouped


# RECORD OR COMPARE
path = Path(args.def_file)
if not path.is_file():
    fail(f"no DEF {path}")
if not args.lef:
    fail("no LEF given, so block macros cannot be told from standard cells")
try:
    classes = macro_classes(args.lef)
    floorplan = read_def(path, classes)
except (OSError, Unparsed) as error:
    fail(f"{path}: {error}")
if not floorplan["macros"] or not floorplan["pins"]:
    fail(f"{path} has no block macro or no pin")
lines = lines_of(floorplan)
digest = hashlib.sha256(path.read_bytes()).hexdigest()
reference = Path(args.reference)

if args.record:
    header = ["# Generated by 'make floorplan-reference-record' (scripts/floorplan_reference.py). Do not edit.",
              f"# Drawn from {args.def_file}, the final DEF of release {args.record},",
              f"# sha256 {digest}.",
              "# Positions and shapes are in DEF database units."]
    reference.parent.mkdir(parents=True, exist_ok=True)
    reference.write_text("\n".join(header + lines) + "\n")
    print(f"{NAME}: {len(floorplan['macros'])} block macros and {len(floorplan['pins'])} pins written to {reference}")
    sys.exit(0)

if not reference.is_file():
    fail(f"no reference {reference}")
try:
    recorded = items([line for line in reference.read_text().splitlines() if line.strip() and not line.startswith("#")])
    found = differences(recorded, items(lines))
except Unparsed as error:
    fail(f"{reference}: {error}")
for line in found:
    print(line)
if found:
    more = f", and {len(found) - 1} more differences" if len(found) > 1 else ""
    fail(f"{found[0]}{more}")
print(f"{NAME}: PASS {path} (sha256 {digest[:16]}) has the outline, {len(floorplan['macros'])} block macros "
      f"and {len(floorplan['pins'])} pins of {reference}")
