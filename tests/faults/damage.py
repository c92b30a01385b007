#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import sys
from collections import Counter
from pathlib import Path

BASE = Path("build/frome_sf")
ECO = Path("build/eco")
METAL = Path("build/metal")


def fail(message):
    print(f"damage: {message}")
    sys.exit(1)


# The copy may share its files with the signed-off build, so a damaged file is written beside
# its original and renamed over it, never rewritten in place.
def write(path, text):
    path = Path(path)
    spare = path.with_name(path.name + ".damaged")
    spare.write_text(text)
    os.replace(spare, path)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def setting(path, pattern):
    found = re.search(pattern, read(path), re.MULTILINE)
    if not found:
        fail(f"no match for '{pattern}' in {path}")
    return found.group(1)


def instance(text, name):
    """Start and end of the statement of one netlist instance, by its unescaped name."""
    found = re.search(r"^ \w+ \\" + re.escape(name) + r"\s+\(.*?\);\n", text, re.MULTILINE | re.DOTALL)
    if not found:
        fail(f"no instance {name}")
    return found.start(), found.end()


def connect(text, name, pin, net):
    start, end = instance(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        fail(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def pin_net(text, name, pin):
    start, end = instance(text, name)
    found = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if not found:
        fail(f"{name} has no pin {pin}")
    return found.group(1)


def components(text):
    found = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not found:
        fail("no COMPONENTS section")
    return found


def add_components(text, lines):
    section = components(text)
    count = int(section.group(1)) + len(lines)
    return (text[:section.start()] + f"COMPONENTS {count} ;\n" + section.group(2) + "".join(lines)
            + text[section.end(2):])


def standard_cells(section):
    return [line for line in section.splitlines(keepends=True)
            if re.match(r"^\s+- \S+ \w+_ASAP7_75t_\w+ ", line) and " FILLER" not in line and "TAPCELL" not in line]


# TRACE MATCH
def trace_digest(arguments):
    path = Path(arguments.reference)
    lines = read(path).splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or len(fields) != 2:
            continue
        digest = fields[1]
        flipped = format((int(digest[0], 16) + 1) % 16, "x") + digest[1:]
        lines[index] = line.replace(digest, flipped)
        write(path, "".join(lines))
        print(f"damage: {fields[0]} recorded as {flipped}, not {digest}")
        return
    fail(f"no digest in {path}")


# NETLIST CHECKS
def four_state(arguments):
    path = Path(arguments.netlist)
    text = read(path)
    name = "u_conflict.tx_committed[0]$_SDFF_PP0_"
    output = pin_net(text, name, "QN")
    write(path, connect(text, name, "D", output))
    print(f"damage: {name} loads its own output {output}")


def slvt_share(arguments):
    path = Path(arguments.netlist)
    text = read(path)
    swapped = 0

    def swap(found):
        nonlocal swapped
        swapped += 1
        return found.group(1) + ("_SL " if swapped % 3 == 0 else found.group(2))

    text = re.sub(r"^(\s*\w+_ASAP7_75t)(_L )", swap, text, flags=re.MULTILINE)
    write(path, text)
    print(f"damage: {swapped // 3} of {swapped} LVT cells swapped for SLVT")


def hold_count(arguments):
    netlist = Path(arguments.netlist)
    log = Path(arguments.log)
    text = read(netlist)
    goal = int(setting("scripts/checks.mk", r"^HOLD_CELL_GOAL = (\d+)"))
    cells = re.findall(r"^\s*(\w+)\s+hold(\d+)\s*\(", text, re.MULTILINE)
    if not cells:
        fail(f"no hold cells in {netlist}")
    extra = goal + 1 - len(cells)
    master = Counter(master for master, _ in cells).most_common(1)[0][0]
    first = max(int(number) for _, number in cells) + 1
    added = "".join(f" {master} hold{first + index} (.A(1'b0),\n    .Y());\n" for index in range(extra))
    ending = text.rindex("endmodule")
    write(netlist, text[:ending] + added + text[ending:])
    with open(log, "a") as stage_log:
        stage_log.write(f"Hold cells: extracted wires, second hold repair +{extra}, {goal + 1} in the design\n")
    print(f"damage: {extra} {master} hold cells added, {goal + 1} in all")


# LAYOUT CHECKS
def utilization(arguments):
    path = Path(arguments.def_file)
    text = read(path)
    cells = standard_cells(components(text).group(2))[::4]
    twins = [re.sub(r"^(\s+- )(\S+)", r"\1\2_twin", line, count=1) for line in cells]
    write(path, add_components(text, twins))
    print(f"damage: {len(twins)} standard cells placed twice")


def floorplan_pin(arguments):
    path = Path(arguments.def_file)
    text = read(path)
    width = int(setting(path, r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \)"))
    pattern = re.compile(r"(^    - snp_req_valid \+ NET .*?\+ LAYER \w+ \( -(\d+) -?\d+ \).*?\+ PLACED \( )(\d+) (\d+) \) N ;",
                         re.MULTILINE | re.DOTALL)
    found = pattern.search(text)
    if not found:
        fail(f"no pin snp_req_valid in {path}")
    east = width - int(found.group(2))
    text = text[:found.start()] + f"{found.group(1)}{east} {found.group(4)} ) N ;" + text[found.end():]
    write(path, text)
    print(f"damage: snp_req_valid moved from x {found.group(3)} to {east}")


def floorplan_sram(arguments):
    path = Path(arguments.def_file)
    text = read(path)
    pattern = re.compile(r"^(    - g_bank\\\[2\\\]\.u_bank\.u_sram\.u_ram fakeram_256x128 \+ FIXED \( )(\d+)", re.MULTILINE)
    found = pattern.search(text)
    if not found:
        fail(f"no SRAM of bank 2 in {path}")
    moved = int(found.group(2)) + arguments.shift
    write(path, text[:found.start()] + found.group(1) + str(moved) + text[found.end():])
    print(f"damage: SRAM of bank 2 moved from x {found.group(2)} to {moved}")


def clock_skew(arguments):
    name = pin_net(read(arguments.netlist), arguments.register, "CLK")
    path = Path(arguments.spef)
    text = read(path)
    found = re.search(r"^\*(\d+) " + re.escape(name) + "$", text, re.MULTILINE)
    if not found:
        fail(f"no net {name} in {path}")
    start = text.index(f"\n*D_NET *{found.group(1)} ") + 1
    end = text.index("*END", start)
    body = text[start:end]
    section = body.index("*RES")

    def scale(line):
        fields = line.split()
        if len(fields) != 4:
            return line
        return " ".join(fields[:3] + [f"{float(fields[3]) * arguments.factor:g}"])

    resistances = "\n".join(scale(line) for line in body[section:].split("\n"))
    write(path, text[:start] + body[:section] + resistances + text[end:])
    print(f"damage: wire resistance of {name}, the clock leaf of {arguments.register}, times {arguments.factor:g}")


def scan_chain(arguments):
    path = Path(arguments.netlist)
    text = read(path)
    chain = [line.split()[2] for line in read(arguments.chains).splitlines()
             if line.strip() and not line.startswith("#") and line.split()[0] == "0"]
    if not chain:
        fail(f"no chain 0 in {arguments.chains}")
    name = chain[len(chain) // 2].replace("\\", "")
    write(path, connect(text, name, "SI", "1'b0"))
    print(f"damage: chain 0 cut at {name}, position {len(chain) // 2} of {len(chain)}")


# ECO CHECKS
def eco_count(arguments):
    spec = importlib.util.spec_from_file_location("eco_count", "scripts/eco_count.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    budget = int(setting("flow/settings.tcl", r"^set eco_instances (\d+)"))
    base = module.components(arguments.base)
    eco = module.components(arguments.eco_def)
    fill = set(setting("flow/settings.tcl", r"^set fill_cells \{(.*)\}").split())
    changed = sum(1 for name in eco if name not in base and eco[name][0] not in fill)
    changed += sum(1 for name in base if name not in eco and base[name][0] not in fill)
    changed += sum(1 for name in eco if name in base and eco[name] != base[name])
    path = Path(arguments.eco_def)
    text = read(path)
    cells = [line for line in standard_cells(components(text).group(2)) if line.split()[2] not in fill]
    extra = budget + 1 - changed
    if extra < 1 or extra > len(cells):
        fail(f"{changed} cells already changed, against a budget of {budget}")
    twins = [re.sub(r"^(\s+- )(\S+)", r"\1\2_extra", line, count=1) for line in cells[:extra]]
    write(path, add_components(text, twins))
    print(f"damage: {extra} cells added to the ECO layout, {budget + 1} changed in all")


def eco_netlist(arguments):
    path = Path(arguments.netlist)
    text = read(path)
    name = "u_conflict.snoop_first[0]$_SDFFE_PP0P_"
    data = pin_net(text, name, "D")
    text = connect(text, name, "D", "eco_fault_d")
    start, _ = instance(text, name)
    inverter = " wire eco_fault_d;\n INVx1_ASAP7_75t_L eco_fault_inverter (.A(" + data + "),\n    .Y(eco_fault_d));\n"
    write(path, text[:start] + inverter + text[start:])
    print(f"damage: an inverter added before the D input of {name}")


def eco_output(arguments):
    path = Path(arguments.netlist)
    text = read(path)
    pattern = re.compile(r"^ (BUF\w+_ASAP7_75t_(\w+)) (\w+) (\(\.A\(\w+\),\s+\.Y\(tx_committed\[0\]\)\);)", re.MULTILINE)
    found = pattern.search(text)
    if not found:
        fail(f"no buffer drives tx_committed[0] in {path}")
    inverter = f" INVx2_ASAP7_75t_{found.group(2)} {found.group(3)} {found.group(4)}"
    write(path, text[:found.start()] + inverter + text[found.end():])
    print(f"damage: {found.group(1)} {found.group(3)} on tx_committed[0] swapped for an inverter")


def replace_line(arguments, file, line, replacement):
    path = Path(arguments.rtl) / file
    text = read(path)
    if text.count(line) != 1:
        fail(f"'{line.strip()}' is not in {path} once")
    write(path, text.replace(line, replacement))
    print(f"damage: {path}: {replacement.strip()}")


def eco_commit_order(arguments):
    replace_line(arguments, "sf_conflict.sv", "  assign commit_first = commit_now & ~snoop_first;\n",
                 "  assign commit_first = commit_now;\n")


def eco_recall_address(arguments):
    replace_line(arguments, "sf_response.sv", "  assign snp_rsp_recall_addr = {payload[1][45:4], payload[0][45:4]};\n",
                 "  assign snp_rsp_recall_addr = {payload[1][45:4], payload[0][45:4]} ^ {84{~snp_rsp_valid}};\n")


# RTL FREEZE
def idle_recall_address(arguments):
    replace_line(arguments, "sf_response.sv", "  assign snp_rsp_recall_addr = {payload[1][45:4], payload[0][45:4]};\n",
                 "  assign snp_rsp_recall_addr = {payload[1][45:4], payload[0][45:4]} ^ {84{~|snp_rsp_recall_valid}};\n")


# FAULTS
parser = argparse.ArgumentParser(description="Damage one input of a project check, for a sign-off fault.")
faults = parser.add_subparsers(dest="fault", required=True)

entry = faults.add_parser("trace-digest", help="one digit of the first recorded trace digest")
entry.add_argument("--reference", default="tests/cases/trace_digests.txt")
entry.set_defaults(run=trace_digest)

entry = faults.add_parser("four-state", help="a control register that loads its own output")
entry.add_argument("--netlist", default=BASE / "6_final.v")
entry.set_defaults(run=four_state)

entry = faults.add_parser("slvt-share", help="every third LVT cell swapped for SLVT")
entry.add_argument("--netlist", default=BASE / "6_final.v")
entry.set_defaults(run=slvt_share)

entry = faults.add_parser("hold-count", help="hold cells one over the goal")
entry.add_argument("--netlist", default=BASE / "6_final.v")
entry.add_argument("--log", default=BASE / "5_3_route.log")
entry.set_defaults(run=hold_count)

entry = faults.add_parser("utilization", help="every fourth standard cell placed twice")
entry.add_argument("--def-file", default=BASE / "6_final.def")
entry.set_defaults(run=utilization)

entry = faults.add_parser("floorplan-pin", help="the snp_req_valid pin moved to the east edge")
entry.add_argument("--def-file", default=BASE / "6_final.def")
entry.set_defaults(run=floorplan_pin)

entry = faults.add_parser("floorplan-sram", help="the SRAM of bank 2 moved east")
entry.add_argument("--def-file", default=ECO / "6_final.def")
entry.add_argument("--shift", type=int, default=2160, help="database units")
entry.set_defaults(run=floorplan_sram)

entry = faults.add_parser("clock-skew", help="the wire resistance of one clock leaf net scaled up")
entry.add_argument("--spef", default=BASE / "6_final.spef")
entry.add_argument("--netlist", default=BASE / "6_final.v")
entry.add_argument("--register", default="g_bank[0].u_bank.slot_tag[20]$_DFF_P_", help="a latest sink of clk")
entry.add_argument("--factor", type=float, default=200.0)
entry.set_defaults(run=clock_skew)

entry = faults.add_parser("scan-chain", help="chain 0 cut at its middle flop")
entry.add_argument("--netlist", default=BASE / "6_final.v")
entry.add_argument("--chains", default=BASE / "5_2_scan_chains.txt")
entry.set_defaults(run=scan_chain)

entry = faults.add_parser("eco-count", help="ECO cells one over the budget")
entry.add_argument("--base", default=BASE / "6_final.def")
entry.add_argument("--eco-def", default=ECO / "6_final.def")
entry.set_defaults(run=eco_count)

entry = faults.add_parser("eco-netlist", help="an inverter before a new flop of the ECO's routed netlist")
entry.add_argument("--netlist", default=ECO / "6_final.v")
entry.set_defaults(run=eco_netlist)

entry = faults.add_parser("eco-output", help="the output buffer of tx_committed[0] swapped for an inverter")
entry.add_argument("--netlist", default=ECO / "6_final.v")
entry.set_defaults(run=eco_output)

entry = faults.add_parser("eco-commit-order", help="the ECO's commit wins again, in the patched RTL")
entry.add_argument("--rtl", default=ECO / "rtl")
entry.set_defaults(run=eco_commit_order)

entry = faults.add_parser("eco-recall-address", help="the recall address inverted while no response is valid")
entry.add_argument("--rtl", default=ECO / "rtl")
entry.set_defaults(run=eco_recall_address)

entry = faults.add_parser("idle-recall-address",
                          help="the recall address inverted while no recall lane is valid, which the bench does not check")
entry.add_argument("--rtl", default="rtl")
entry.set_defaults(run=idle_recall_address)

entry = faults.add_parser("metal-recall-address",
                          help="the metal stepping's recall address inverted while no recall lane is valid, "
                               "which its bench does not check")
entry.add_argument("--rtl", default=METAL / "rtl")
entry.set_defaults(run=idle_recall_address)

arguments = parser.parse_args()
arguments.run(arguments)
