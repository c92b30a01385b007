#!/usr/bin/env python3
"""Names each spare flop that a metal stepping took after the register that it holds.

The metal stage writes register_map.txt (spare flop, register of the patched netlist). The
routed netlist keeps the spare's instance name, which the equivalence check cannot pair with the
register of the RTL, so this writes a copy of the netlist in which each mapped spare carries the
register's instance name from the stepping's synthesized netlist. Nothing else changes.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--map", required=True, help="register_map.txt of the metal stage")
parser.add_argument("--synth", required=True, help="the stepping's synthesized netlist")
parser.add_argument("--netlist", required=True, help="the routed netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"map_registers: FAIL {message}")
    sys.exit(1)


pairs = []
for line in open(args.map):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 2:
        fail(f"unparsed line in {args.map}: {line.rstrip()}")
    pairs.append(words)
if not pairs:
    fail(f"no spare flop in {args.map}")

synth = open(args.synth).read()
text = open(args.netlist).read()
for spare, register in pairs:
    # The synthesized register is an escaped name that starts with the register's and ends in
    # yosys's cell suffix, such as \u_csr.sig_off$_SDFFE_PP0P_
    names = set(re.findall(r"^\s*\S+\s+(\\" + re.escape(register) + r"(?:\$\S*)?)\s+\(", synth, re.MULTILINE))
    if len(names) != 1:
        fail(f"{len(names)} instances of register {register} in {args.synth}")
    name = names.pop()
    pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(spare) + r"(\s+\()", re.MULTILINE)
    text, count = pattern.subn(lambda match: match.group(1) + name + " " + match.group(2).lstrip(), text)
    if count != 1:
        fail(f"{count} instances named {spare} in {args.netlist}")
    print(f"map_registers: {spare} named {name}")
open(args.out, "w").write(text)
