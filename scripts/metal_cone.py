#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import eco_patch as E


def base_name(name):
    """A net or instance name as the layout's netlist spells it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_ports(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("net", "qn", "replace", "clock"):
                raise ValueError(f"{path}: cannot read '{line}'")
            entries.append(fields)
    return entries


def main():
    parser = argparse.ArgumentParser(description="Write the patch that wires a change's cone, built alone from "
                                                 "spare cells, onto the nets of a routed layout.")
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--cone", required=True, help="netlist of the cone alone")
    parser.add_argument("--ports", required=True, help="what each cone port is in the layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="metal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = E.read_liberty(args.liberty)
    base = E.Netlist(args.base, cells)
    cone = E.Netlist(args.cone, cells)

    # BASE NETS AND LOADS
    loads = defaultdict(list)
    nets = set()
    for name, (master, pins) in base.instances.items():
        for pin, connected in pins.items():
            for net in connected:
                nets.add(net)
                if cells[master].directions.get(pin) == "input":
                    loads[net].append((name, pin))
    nets.update(base.ports)

    # PORTS
    # A bit of a cone port maps to the layout's net of the same bit: a kept net, a register's
    # QN, or a kept net whose loads move to the cone's output.
    inputs = {}
    replaced = {}
    clocks = set()
    for pattern, kind, target in read_ports(args.ports):
        bits = [bit for bit in cone.ports if re.fullmatch(re.escape(pattern).replace(r"\*", r"(\d+)"), bit)]
        if not bits:
            raise ValueError(f"no cone port {pattern}")
        for bit in bits:
            index = re.fullmatch(re.escape(pattern).replace(r"\*", r"(\d+)"), bit)
            name = target.replace("*", index.group(1)) if index.groups() else target
            if kind == "clock":
                clocks.add(bit)
                continue
            if kind == "qn":
                stems = [instance for instance in base.instances if instance.startswith(base_name(name) + "$")]
                if len(stems) != 1:
                    raise ValueError(f"register {name}: {len(stems)} matches in the layout")
                net = base.instances[stems[0]][1]["QN"][0]
            else:
                net = base_name(name)
                if net not in nets:
                    raise ValueError(f"no net {name} in the layout")
            if kind == "replace":
                if cone.ports[bit] != "output":
                    raise ValueError(f"cone port {bit} replaces {name} but is no output")
                replaced[bit] = net
            else:
                if cone.ports[bit] != "input":
                    raise ValueError(f"cone port {bit} reads {name} but is no input")
                inputs[bit] = net
    unmapped = [bit for bit in cone.ports if bit not in inputs and bit not in replaced and bit not in clocks]
    if unmapped:
        raise ValueError(f"cone ports without a layout net: {', '.join(unmapped[:8])}")

    # CELLS AND NETS
    # The cone's own nets become new nets, and each output that replaces a kept net takes that
    # net's loads.
    new_nets = {}

    def net_of(net):
        if net in inputs:
            return inputs[net]
        if net.startswith("1'b"):
            raise ValueError(f"the cone holds a constant ({net}), which no spare gives")
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
        return new_nets[net]

    records = []
    flops = []
    count = defaultdict(int)
    for number, (name, (master, pins)) in enumerate(sorted(cone.instances.items())):
        cell = cells[master]
        if cell.sequential:
            if not master.startswith("DFFHQN"):
                raise ValueError(f"cone register {name} is a {master}")
            register = "u_csr." + re.sub(r"\$.*", "", name)
            flops.append((register, master))
            instance = register
        else:
            instance = f"{args.prefix}_cell_{number}"
            records.append(("cell", instance, master))
        count[master] += 1
        for pin, connected in sorted(pins.items()):
            if not connected or (cell.sequential and pin == "CLK"):
                continue
            records.append(("connect", instance, pin, net_of(connected[0])))
    rewires = []
    for bit, net in replaced.items():
        source = net_of(bit)
        for instance, pin in loads.get(net, []):
            rewires.append((instance, pin, source))
    outputs_unread = [bit for bit in replaced if not loads.get(replaced[bit])]
    if outputs_unread:
        raise ValueError(f"replaced nets without loads: {', '.join(outputs_unread[:8])}")

    braced = E.braced
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/metal_cone.py from {args.base}, {args.cone} and {args.ports}: "
                  f"{sum(count.values())} cells, {len(rewires)} rewired pins\n")
        for net in new_nets.values():
            out.write(f"net {braced(net)}\n")
        for register, master in flops:
            out.write(f"flop {braced(register)} {master} {braced(register)}\n")
        for record in records:
            if record[0] == "cell":
                out.write(f"cell {braced(record[1])} {record[2]}\n")
        for record in records:
            if record[0] == "connect":
                out.write(f"connect {braced(record[1])} {record[2]} {braced(record[3])}\n")
        for instance, pin, net in sorted(rewires):
            out.write(f"rewire {braced(instance)} {pin} {braced(net)}\n")
    print(f"Patch: {sum(count.values())} cells, {len(new_nets)} nets, {len(rewires)} pins rewired, "
          f"{len(inputs)} cone inputs on layout nets")
    print("Cells: " + ", ".join(f"{master} {number}" for master, number in sorted(count.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"metal_cone: {error}", file=sys.stderr)
        sys.exit(1)
