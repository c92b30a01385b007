#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

MASK = np.uint64(0xFFFFFFFFFFFFFFFF)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.sequential = False
        self.directions = {}
        self.functions = {}
        self.evaluate = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def combinational(self):
        return not self.sequential and all(pin in self.functions for pin in self.outputs())


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append((kind, name))
                    opens -= 1
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("ff", "latch", "statetable", "memory") and cell:
                        cell.sequential = True
                else:
                    match = attribute.match(line)
                    if match and cell and stack:
                        key, value = match.group(1), match.group(2).strip()
                        kind, name = stack[-1]
                        if key == "clock_gating_integrated_cell":
                            cell.sequential = True
                        elif kind in ("pin", "bus") and key == "direction":
                            cell.directions[name] = value
                        elif kind == "pin" and key == "function":
                            cell.functions[name] = value
                for _ in range(opens):
                    stack.append(("", ""))
                for _ in range(closes):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    for cell in cells.values():
        if cell.combinational():
            for pin, text in cell.functions.items():
                cell.evaluate[pin] = compile_function(text, cell.name)
    return cells


def compile_function(text, cell_name):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"(~{operand()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"{cell_name}: unbalanced function {text}")
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONES"
        else:
            if token not in names:
                names.append(token)
            result = token
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    # Liberty binds ! tightest, then AND (also by juxtaposition), XOR and OR.
    def conjunction():
        result = operand()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {operand()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    body = expression()
    if position != len(tokens):
        raise ValueError(f"{cell_name}: cannot read function {text}")
    function = eval(f"lambda ZERO, ONES, {', '.join(names) or '_'}: {body}")
    return names, function


# VERILOG
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def database_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}             # bit name -> input or output
        self.buses = {}             # declared name -> list of bit names, msb first
        self.instances = {}         # name -> (master, {pin: [net, ...] msb first})
        self.constants = {}
        self.read(path, cells)

    def tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, word, number, other = match.groups()
            if escaped is not None:
                yield ("id", database_name(escaped, True))
            elif word is not None:
                yield ("id", word)
            elif number is not None:
                yield ("num", number)
            elif other is not None:
                yield ("sym", other)

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        statement = []
        for token in self.tokens(text):
            if token == ("sym", ";"):
                self.statement(statement, cells)
                statement = []
            elif token == ("id", "endmodule"):
                statement = []
            else:
                statement.append(token)

    def statement(self, tokens, cells):
        if not tokens:
            return
        head = tokens[0][1]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            bits, rest = self.range_of(tokens[1:])
            for kind, name in rest:
                if kind != "id":
                    continue
                names = [f"{name}[{bit}]" for bit in bits] if bits else [name]
                self.buses[name] = names
                if head != "wire":
                    for bit in names:
                        self.ports[bit] = head
            return
        if head == "assign":
            raise ValueError(f"{self.path}: assign statements are not read")
        master, name = tokens[0][1], tokens[1][1]
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ("sym", "."):
            pin = tokens[position + 1][1]
            depth = 0
            start = position + 3
            end = start
            while True:
                token = tokens[end]
                if token == ("sym", "("):
                    depth += 1
                elif token == ("sym", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = self.expression(tokens[start:end])
            position = end + 1
            if position < len(tokens) and tokens[position] == ("sym", ","):
                position += 1
        if master not in cells:
            raise ValueError(f"{self.path}: no Liberty cell {master} for {name}")
        self.instances[name] = (master, pins)

    @staticmethod
    def range_of(tokens):
        if tokens and tokens[0] == ("sym", "["):
            msb, lsb = int(tokens[1][1]), int(tokens[3][1])
            step = -1 if msb >= lsb else 1
            return list(range(msb, lsb + step, step)), tokens[5:]
        return None, tokens

    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == ("sym", "{"):
            nets = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == ("sym", "{"):
                    depth += 1
                elif token == ("sym", "}"):
                    depth -= 1
                if token == ("sym", ",") and depth == 0:
                    nets += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return nets + self.expression(part)
        kind, value = tokens[0]
        if kind == "num":
            bits = bin(int(value.split("'")[1][1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value.split("'")[1][0].lower()]))[2:]
            width = int(value.split("'")[0])
            return [f"1'b{bit}" for bit in bits.zfill(width)[-width:]]
        if len(tokens) == 1:
            return list(self.buses.get(value, [value]))
        if tokens[1] == ("sym", "[") and len(tokens) == 4:
            return [f"{value}[{tokens[2][1]}]"]
        if tokens[1] == ("sym", "[") and len(tokens) == 6:
            msb, lsb = int(tokens[2][1]), int(tokens[4][1])
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        raise ValueError(f"{self.path}: cannot read connection {tokens}")


# GRAPH
class Graph:
    """Bit-level view of a netlist: drivers, loads, gates in order, leaves and end points."""

    def __init__(self, netlist, cells, constants, names=None):
        self.netlist = netlist
        self.cells = cells
        self.names = names or {}        # instance name -> name of its twin in the base
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = []
        self.leaves = {}                # net -> leaf key
        self.ends = {}                  # end key -> net
        self.constants = constants
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.ends[f"port:{port}"] = port
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                for index, net in enumerate(nets):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"{netlist.path}: {net} has two drivers")
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
                        if not cell.combinational():
                            self.ends[f"pin:{self.names.get(name, name)}/{pin_name}"] = net
        for net, (name, pin) in self.driver.items():
            if name == "port":
                self.leaves[net] = f"port:{pin}"
            elif not cells[netlist.instances[name][0]].combinational():
                self.leaves[net] = f"pin:{self.names.get(name, name)}/{pin}"
        self.order()

    def order(self):
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if not cell.combinational():
                continue
            inputs = [net for pin in pins if cell.directions.get(pin) != "output" for net in pins[pin]]
            pending = {net for net in inputs if net in self.driver and net not in self.leaves}
            waiting[name] = len(pending)
            for net in pending:
                users[net].append(name)
            if not pending:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.gates.append(name)
            master, pins = self.netlist.instances[name]
            for pin in self.cells[master].outputs():
                for net in pins.get(pin, []):
                    for user in users.pop(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if len(self.gates) != len(waiting):
            raise ValueError(f"{self.netlist.path}: combinational loop through "
                             f"{len(waiting) - len(self.gates)} gates")
        self.position = {name: index for index, name in enumerate(self.gates)}

    def is_gate(self, name):
        return name in self.position

    def supports(self, keys):
        """Net -> the leaves it depends on, as a bit mask over the key list."""
        index = {key: number for number, key in enumerate(keys)}
        support = {net: 1 << index[key] for net, key in self.leaves.items()}
        for name in self.gates:
            mask = 0
            for _pin, net in self.inputs(name):
                mask |= support.get(net, 0)
            for net in self.outputs(name):
                support[net] = mask
        return support

    def inputs(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        return [(pin, nets[0]) for pin, nets in pins.items() if cell.directions.get(pin) != "output"]

    def outputs(self, name):
        master, pins = self.netlist.instances[name]
        return [pins[pin][0] for pin in self.cells[master].outputs() if pin in pins]

    def fanout(self, nets, limit):
        """Gates in order and end points that the nets reach through logic, or None past the limit."""
        gates = set()
        ends = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in self.netlist.ports and self.netlist.ports[net] == "output":
                ends.add((None, net))
            for name, pin in self.loads.get(net, []):
                if self.is_gate(name):
                    if name not in gates:
                        gates.add(name)
                        pending.extend(self.outputs(name))
                        if len(gates) > limit:
                            return None
                else:
                    ends.add((name, pin))
        return sorted(gates, key=self.position.get), sorted(ends, key=str)

    def cone(self, nets, depth):
        """Nets within the given number of gates before the nets."""
        found = {}
        pending = [(net, 0) for net in nets]
        while pending:
            net, level = pending.pop()
            if net in found and found[net] <= level:
                continue
            found[net] = level
            driver = self.driver.get(net)
            if driver is None or level >= depth or not self.is_gate(driver[0]):
                continue
            for _pin, source in self.inputs(driver[0]):
                pending.append((source, level + 1))
        return found


# SIMULATION
def leaf_patterns(keys, args, extra=(), seeds=None):
    """Random words for each leaf, the same for a key in both netlists. Round 0 is unbiased;
    later rounds give each leaf a one-probability of 1/8 to 7/8, which reaches deep AND and
    OR terms that even patterns leave untouched. Patterns that change a register input are rare,
    so further rounds start from such patterns (the seeds) and draw a share of their leaves
    anew. Each counterexample of a failed proof gets a round of its own in the same way, whose
    first word holds it exactly."""
    generator = np.random.default_rng(args.seed)
    count = len(keys)
    for number in range(args.rounds):
        draws = generator.integers(0, 2**64, size=(3, count, args.words), dtype=np.uint64, endpoint=False)
        values = draws[0].copy()
        if number:
            weights = generator.integers(0, 5, size=count)
            for weight, combine in ((0, lambda v: v & draws[1] & draws[2]), (1, lambda v: v & draws[1]),
                                    (3, lambda v: v | draws[1]), (4, lambda v: v | draws[1] | draws[2])):
                rows = weights == weight
                values[rows] = combine(values)[rows]
        yield values
    if seeds is not None and seeds.shape[1]:
        lanes = args.seed_words * 64
        for share in args.redraw:
            chosen = seeds[:, generator.integers(0, seeds.shape[1], size=lanes)]
            redraw = generator.integers(0, 256, size=(count, lanes), dtype=np.uint8) < int(share * 256)
            fresh = generator.integers(0, 2, size=(count, lanes), dtype=np.uint8).astype(bool)
            bits = np.where(redraw, fresh, chosen)
            yield np.packbits(bits, axis=1, bitorder="little").view(np.uint64)
    for assignment in extra:
        exact = np.zeros(count, dtype=bool)
        for row, bit in assignment.items():
            exact[row] = bool(bit)
        lanes = args.seed_words * 64
        redraw = generator.integers(0, 256, size=(count, lanes), dtype=np.uint8) < int(args.redraw[0] * 256)
        redraw[:, :64] = False
        fresh = generator.integers(0, 2, size=(count, lanes), dtype=np.uint8).astype(bool)
        bits = np.where(redraw, fresh, exact[:, None])
        yield np.packbits(bits, axis=1, bitorder="little").view(np.uint64)


def seed_patterns(keys, args, base_run, patched_run, pairs, limit=4096):
    """Leaf values of the patterns on which any of the (base net, patched net) pairs differ."""
    differ = None
    for base_net, patched_net in pairs:
        bits = np.concatenate(base_run.recorded[base_net]) ^ np.concatenate(patched_run.recorded[patched_net])
        differ = bits if differ is None else differ | bits
    positions = np.flatnonzero(np.unpackbits(differ.view(np.uint8), bitorder="little"))
    positions = np.random.default_rng(args.seed).permutation(positions)[:limit]
    seeds = np.zeros((len(keys), len(positions)), dtype=bool)
    start = 0
    for values in leaf_patterns(keys, args):
        end = start + values.shape[1] * 64
        inside = positions[(positions >= start) & (positions < end)]
        columns = np.flatnonzero((positions >= start) & (positions < end))
        for column, position in zip(columns, inside):
            word, bit = divmod(int(position - start), 64)
            seeds[:, column] = (values[:, word] >> np.uint64(bit)) & np.uint64(1)
        start = end
    return seeds


class Simulation:
    def __init__(self, graph, keys, constants):
        self.graph = graph
        self.index = {}
        for net in set(graph.driver) | set(graph.loads):
            self.index[net] = len(self.index)
        self.key_rows = {key: row for row, key in enumerate(keys)}
        self.constants = constants
        self.polarity = None
        self.digests = defaultdict(list)
        self.ones = np.zeros(len(self.index), dtype=np.int64)
        self.bits = 0
        self.recorded = {}

    def run(self, patterns, words, record=()):
        graph = self.graph
        values = np.zeros((len(self.index), words), dtype=np.uint64)
        zero = np.zeros(words, dtype=np.uint64)
        ones = np.full(words, MASK, dtype=np.uint64)
        for net, key in graph.leaves.items():
            name = key.split(":", 1)[1]
            if key.startswith("port:") and name in self.constants:
                values[self.index[net]] = ones if self.constants[name] else zero
            else:
                values[self.index[net]] = patterns[self.key_rows[key]]
        for net in self.index:
            if net.startswith("1'b"):
                values[self.index[net]] = ones if net.endswith("1") else zero
        for name in graph.gates:
            master, pins = graph.netlist.instances[name]
            cell = graph.cells[master]
            for pin in cell.outputs():
                if pin not in pins:
                    continue
                names, function = cell.evaluate[pin]
                arguments = [values[self.index[pins[input_pin][0]]] if input_pin in pins else zero
                             for input_pin in names]
                values[self.index[pins[pin][0]]] = function(zero, ones, *arguments) if names else function(zero, ones, zero)
        for net in record:
            self.recorded.setdefault(net, []).append(values[self.index[net]].copy())
        if self.polarity is None:
            self.polarity = (values[:, 0] & np.uint64(1)).astype(bool)
        values[self.polarity] ^= MASK
        self.ones += np.bitwise_count(values).sum(axis=1).astype(np.int64)
        self.bits += words * 64
        for net, row in self.index.items():
            self.digests[net].append(hashlib.blake2b(values[row].tobytes(), digest_size=16).digest())

    def signatures(self):
        """Net -> (class, polarity, activity): nets in one class are equal or complementary
        on every pattern, and the polarity tells which."""
        result = {}
        for net, row in self.index.items():
            digest = hashlib.blake2b(b"".join(self.digests[net]), digest_size=16).hexdigest()
            ones = int(self.ones[row])
            result[net] = (digest, bool(self.polarity[row]), min(ones, self.bits - ones))
        return result


# PATCH
class Patch:
    """New cells and nets in the base layout. A patched net is carried by a base net of the same
    function where one exists, by an inverter on a complementary one, or else by a copy of its
    gate."""

    def __init__(self, base, patched, base_signatures, patched_signatures, cells, inverter, min_activity):
        self.base = base
        self.patched = patched
        self.patched_signatures = patched_signatures
        self.cells = cells
        self.inverter = inverter
        self.min_activity = min_activity
        self.new_flops = {}
        self.realized = {}
        self.inverted = {}
        self.nets = []
        self.instances = []
        self.connections = []
        self.rewires = {}
        self.gates = {}
        self.two_input = {}
        self.prefix = "eco"
        self.tainted = set()
        self.used = set()
        self.classes = defaultdict(list)
        for net, (digest, polarity, activity) in base_signatures.items():
            if net in base.driver and activity >= min_activity:
                self.classes[digest].append((self.rank(net), net, polarity))
        for digest in self.classes:
            self.classes[digest] = [(net, polarity) for _rank, net, polarity in sorted(self.classes[digest])]

    def rank(self, net):
        """Prefers a net driven by logic, then one behind few buffers, and a port last, since
        every port already drives a buffer of its own."""
        depth = 0
        while True:
            name, _pin = self.base.driver[net]
            if name == "port":
                return (1, depth, net)
            master, pins = self.base.netlist.instances[name]
            if not re.match(r"(BUF|HB)", master) or "A" not in pins or pins["A"][0] not in self.base.driver:
                return (0, depth, net)
            net = pins["A"][0]
            depth += 1

    def new_net(self):
        name = f"{self.prefix}_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def new_instance(self, master):
        name = f"{self.prefix}_cell_{len(self.instances)}"
        self.instances.append((name, master))
        return name

    def connect(self, instance, pin, net):
        self.connections.append((instance, pin, net))

    def lookup(self, net):
        """How a patched net is carried without a copy of its gate: ('net', base net),
        ('invert', base net) or None."""
        name, pin = self.patched.driver[net]
        digest, polarity, activity = self.patched_signatures[net]
        members = [member for member in self.classes.get(digest, []) if member[0] not in self.tainted] \
            if activity >= self.min_activity else []
        same = [base_net for base_net, member_polarity in members if member_polarity == polarity]
        if same:
            return ("net", same[0])
        if name == "port":
            return ("net", pin)
        if name in self.patched.names:
            # A register, clock gate or SRAM that the base has too.
            return ("net", self.base_pin_net(self.patched.names[name], pin))
        if members:
            return ("invert", members[0][0])
        return None

    def realize(self, net):
        """Net of the ECO layout that carries the patched netlist's net."""
        if net in self.realized:
            return self.realized[net]
        if net.startswith("1'b") or net not in self.patched.driver:
            raise ValueError(f"patched net {net} is constant or undriven")
        name, pin = self.patched.driver[net]
        if name in self.new_flops:
            result = self.new_flops[name][pin]
        else:
            found = self.lookup(net)
            if found is None:
                result = self.copy_gate(name)[pin]
            elif found[0] == "net":
                result = found[1]
            else:
                result = self.invert(found[1])
        self.realized[net] = result
        return result

    def cost(self, net, seen):
        """Cells that realize() would add for the net."""
        if net in self.realized or net in seen:
            return 0
        seen.add(net)
        name, _pin = self.patched.driver[net]
        if name in self.new_flops:
            return 0
        found = self.lookup(net)
        if found is None:
            return 1 + sum(self.cost(source, seen) for _pin, source in self.patched.inputs(name))
        if found[0] == "invert":
            key = ("invert", found[1])
            if found[1] in self.inverted or key in seen:
                return 0
            seen.add(key)
            return 1
        return 0

    def base_pin_net(self, instance, pin):
        return pin_net(self.base.netlist, instance, pin)

    def invert(self, base_net):
        if base_net not in self.inverted:
            cell = self.new_instance(self.inverter)
            output = self.new_net()
            self.connect(cell, "A", base_net)
            self.connect(cell, "Y", output)
            self.inverted[base_net] = output
        return self.inverted[base_net]

    def copy_gate(self, name):
        master, pins = self.patched.netlist.instances[name]
        cell = self.cells[master]
        copy = self.new_instance(master)
        outputs = {}
        for pin in cell.outputs():
            if pin in pins:
                outputs[pin] = self.new_net()
                self.connect(copy, pin, outputs[pin])
                self.realized[pins[pin][0]] = outputs[pin]
        for pin, source in self.patched.inputs(name):
            self.connect(copy, pin, self.realize(source))
        return outputs

    def cell_count(self):
        return len(self.instances) + len(self.new_flops)

    def merge_gates(self, library):
        """Folds a two-input gate whose output has no other load into the gate that reads it,
        so that an AND into an OR becomes one AO21, and so on."""
        pins = defaultdict(dict)
        for name, pin, net in self.connections:
            pins[name][pin] = net
        masters = dict(self.instances)
        kinds = {master: kind for kind, master in self.two_input.items()}
        loads = defaultdict(int)
        for name, connected in pins.items():
            cell = self.cells[masters[name]] if name in masters else None
            for pin, net in connected.items():
                if cell is None or cell.directions.get(pin) != "output":
                    loads[net] += 1
        for net in self.rewires.values():
            loads[net] += 1
        driver = {connected["Y"]: name for name, connected in pins.items()
                  if name in masters and masters[name] in kinds}
        removed = set()
        merged = 0
        for name, master in self.instances:
            if master not in kinds or name in removed:
                continue
            outer = kinds[master]
            inner = []
            for pin in ("A", "B"):
                source = driver.get(pins[name][pin])
                fold = source is not None and source not in removed and source != name \
                    and masters[source] in kinds and loads[pins[name][pin]] == 1 \
                    and (outer, kinds[masters[source]]) in library["inner"]
                inner.append(source if fold else None)
            if inner[0] and inner[1] and kinds[masters[inner[0]]] != kinds[masters[inner[1]]]:
                inner[1] = None
            if not any(inner):
                continue
            inner_kind = kinds[masters[next(source for source in inner if source)]]
            shape = (outer, inner_kind, sum(1 for source in inner if source))
            if shape not in library["cells"]:
                continue
            cell_master, groups, single = library["cells"][shape]
            connected = {"Y": pins[name]["Y"]}
            group = 0
            for pin, source in zip(("A", "B"), inner):
                if source:
                    for group_pin, source_pin in zip(groups[group], ("A", "B")):
                        connected[group_pin] = pins[source][source_pin]
                    group += 1
                    removed.add(source)
                    self.nets.remove(pins[name][pin])
                else:
                    connected[single] = pins[name][pin]
            masters[name] = cell_master
            pins[name] = connected
            merged += 1
        self.instances = [(name, masters[name]) for name, _master in self.instances if name not in removed]
        self.connections = [(name, pin, net) for name, _master in self.instances for pin, net in pins[name].items()] + \
            [(name, pin, net) for name, connected in pins.items() if name not in masters for pin, net in connected.items()]
        return merged

    def gate(self, master, inputs):
        key = (master, tuple(sorted(inputs.items())))
        if key not in self.gates:
            cell = self.new_instance(master)
            output = self.new_net()
            for pin, net in inputs.items():
                self.connect(cell, pin, net)
            self.connect(cell, "Y", output)
            self.gates[key] = output
        return self.gates[key]


# RESUBSTITUTION
# An outer two-input gate and the kind of the gates folded into it give a complex cell, its pins
# for each folded gate's two inputs, and its pin for an input that stays.
COMPLEX_GATES = {
    "inner": {("or", "and"), ("and", "or"), ("and", "and"), ("or", "or"),
              ("nor", "and"), ("nand", "or"), ("nor", "or"), ("nand", "and")},
    "cells": {
        ("or", "and", 1): ("AO21x1_ASAP7_75t_L", [("A1", "A2")], "B"),
        ("or", "and", 2): ("AO22x1_ASAP7_75t_L", [("A1", "A2"), ("B1", "B2")], None),
        ("and", "or", 1): ("OA21x2_ASAP7_75t_L", [("A1", "A2")], "B"),
        ("and", "or", 2): ("OA22x2_ASAP7_75t_L", [("A1", "A2"), ("B1", "B2")], None),
        ("and", "and", 1): ("AND3x1_ASAP7_75t_L", [("A", "B")], "C"),
        ("and", "and", 2): ("AND4x1_ASAP7_75t_L", [("A", "B"), ("C", "D")], None),
        ("or", "or", 1): ("OR3x1_ASAP7_75t_L", [("A", "B")], "C"),
        ("or", "or", 2): ("OR4x1_ASAP7_75t_L", [("A", "B"), ("C", "D")], None),
        ("nor", "and", 1): ("AOI21x1_ASAP7_75t_L", [("A1", "A2")], "B"),
        ("nor", "and", 2): ("AOI22x1_ASAP7_75t_L", [("A1", "A2"), ("B1", "B2")], None),
        ("nand", "or", 1): ("OAI21x1_ASAP7_75t_L", [("A1", "A2")], "B"),
        ("nand", "or", 2): ("OAI22x1_ASAP7_75t_L", [("A1", "A2"), ("B1", "B2")], None),
        ("nor", "or", 1): ("NOR3x1_ASAP7_75t_L", [("A", "B")], "C"),
        ("nand", "and", 1): ("NAND3x1_ASAP7_75t_L", [("A", "B")], "C"),
    },
}


def digest_of(values):
    normal = ~values if values[0] & np.uint64(1) else values
    return hashlib.blake2b(normal.tobytes(), digest_size=16).digest(), bool(values[0] & np.uint64(1))


class Divisors:
    """Nets that new logic may read, with their values: base nets, the new flops' outputs and the
    patch's own nets. One row stands for each function, and its complement costs nothing where
    a net carries that too."""

    def __init__(self, columns):
        self.columns = columns
        self.nets = []
        self.complements = []
        self.full = []
        self.supports = []
        self.sources = []
        self.rows = {}
        self.pending = []
        self.search = np.zeros((0, len(columns)), dtype=np.uint64)

    def add(self, net, values, support, source=None):
        digest, polarity = digest_of(values)
        if digest in self.rows:
            row, row_polarity = self.rows[digest]
            if row_polarity != polarity and self.complements[row] is None and source is None:
                self.complements[row] = net
            return
        self.rows[digest] = (len(self.nets), polarity)
        self.nets.append(net)
        self.complements.append(None)
        self.full.append(values)
        self.supports.append(support)
        self.sources.append(source)
        self.pending.append(values[self.columns])

    def within(self, support):
        """Rows whose leaves all lie in the support, so that no divisor stands in for the target
        by a chance likeness on leaves that the target does not read."""
        return np.array([row for row, mask in enumerate(self.supports) if not mask & ~support], dtype=np.int64)

    def widen(self, words):
        """Adds pattern words to the search, where a function built on the search failed."""
        self.columns = np.union1d(self.columns, words)
        self.search = np.stack(self.full)[:, self.columns]
        self.pending = []

    def matrix(self):
        if self.pending:
            self.search = np.concatenate([self.search, np.stack(self.pending)])
            self.pending = []
        return self.search


class Synthesizer:
    """Builds a function from divisors with two-input gates: a divisor or its complement, an AND
    or OR of two such literals, or one literal and a smaller function on the patterns that the
    literal leaves open."""

    def __init__(self, patch, divisors, depth, breadth, masters):
        self.patch = patch
        self.divisors = divisors
        self.depth = depth
        self.breadth = breadth
        self.masters = masters
        self.memo = {}
        self.scope = None

    def limit(self, support):
        self.scope = self.divisors.within(support)
        self.memo.clear()
        self.costs = {}

    def net_cost(self, row):
        """Cells that a divisor still needs: none for a base or patch net, and for a net of the
        patched netlist those of its copy."""
        source = self.divisors.sources[row]
        if source is None:
            return 0
        if row not in self.costs:
            self.costs[row] = self.patch.cost(source, set())
        return self.costs[row]

    def literal_cost(self, row, negative):
        cost = self.net_cost(row)
        if not negative or self.divisors.complements[row] is not None:
            return cost
        return cost + (0 if self.divisors.nets[row] in self.patch.inverted else 1)

    def net_of(self, row):
        source = self.divisors.sources[row]
        if source is not None:
            self.divisors.nets[row] = self.patch.realize(source)
            self.divisors.sources[row] = None
        return self.divisors.nets[row]

    def solve(self, target, care, depth=None):
        depth = self.depth if depth is None else depth
        key = (hashlib.blake2b((target & care).tobytes() + care.tobytes(), digest_size=16).digest(), depth)
        if key not in self.memo:
            self.memo[key] = self.search(target, care, depth)
        return self.memo[key]

    def search(self, target, care, depth):
        self.divisors.matrix()
        scope = self.scope
        values = self.divisors.search[scope]
        ones = target & care
        zeros = care & ~target
        if not ones.any() or not zeros.any():
            return None
        plans = []

        wrong_positive = ((values & zeros) | (~values & ones)).any(axis=1)
        wrong_negative = ((~values & zeros) | (values & ones)).any(axis=1)
        for negative, wrong in ((False, wrong_positive), (True, wrong_negative)):
            for local in np.flatnonzero(~wrong)[:4]:
                row = int(scope[local])
                plans.append((self.literal_cost(row, negative), ("literal", row, negative)))
        if plans and min(plans, key=lambda plan: plan[0])[0] == 0:
            return min(plans, key=lambda plan: plan[0])
        if depth == 0:
            return min(plans, key=lambda plan: plan[0]) if plans else None

        # Literals that hold every one of the target (for an AND) or no zero of it (for an OR).
        cover = [(False, np.flatnonzero(~(~values & ones).any(axis=1))),
                 (True, np.flatnonzero(~(values & ones).any(axis=1)))]
        inside = [(False, np.flatnonzero(~(values & zeros).any(axis=1))),
                  (True, np.flatnonzero(~(~values & zeros).any(axis=1)))]
        plans += self.pairs("and", cover, zeros, values)
        plans += self.pairs("or", inside, ones, values)
        if plans and min(plans, key=lambda plan: plan[0])[0] <= 1:
            return min(plans, key=lambda plan: plan[0])

        for kind, literals, left, keep in (("and", cover, zeros, True), ("or", inside, ones, False)):
            ranked = []
            for negative, locals_ in literals:
                literal_values = ~values[locals_] if negative else values[locals_]
                counts = np.bitwise_count(literal_values & left if keep else ~literal_values & left).sum(axis=1)
                ranked += [(int(count), int(local), negative) for count, local in zip(counts, locals_)]
            for _count, local, negative in sorted(ranked)[:self.breadth]:
                literal = ~values[local] if negative else values[local]
                sub_care = care & literal if kind == "and" else care & ~literal
                sub = self.solve(target, sub_care, depth - 1)
                if sub is not None:
                    row = int(scope[local])
                    plans.append((1 + self.literal_cost(row, negative) + sub[0],
                                  ("gate", kind, ("literal", row, negative), sub[1])))
        return min(plans, key=lambda plan: plan[0]) if plans else None

    def pairs(self, kind, literals, left, values, first=24):
        """Two literals whose AND leaves no zero (or whose OR misses no one) of the target."""
        candidates = []
        for negative, locals_ in literals:
            literal_values = ~values[locals_] if negative else values[locals_]
            residual = literal_values & left if kind == "and" else ~literal_values & left
            counts = np.bitwise_count(residual).sum(axis=1)
            candidates += [(int(count), int(local), negative) for count, local in zip(counts, locals_)]
        plans = []
        for _count, local, negative in sorted(candidates)[:first]:
            literal = ~values[local] if negative else values[local]
            residual = literal & left if kind == "and" else ~literal & left
            row = int(self.scope[local])
            for other_negative, locals_ in literals:
                others = ~values[locals_] if other_negative else values[locals_]
                clash = (others & residual) if kind == "and" else (~others & residual)
                for other_local in locals_[~clash.any(axis=1)][:4]:
                    other = int(self.scope[other_local])
                    if other == row and other_negative == negative:
                        continue
                    if negative and other_negative:
                        cost = 1 + self.net_cost(row) + self.net_cost(other)
                    else:
                        cost = 1 + self.literal_cost(row, negative) + self.literal_cost(other, other_negative)
                    plans.append((cost, ("gate", kind, ("literal", row, negative), ("literal", other, other_negative))))
        return plans

    def evaluate(self, plan):
        """Values of the plan on all patterns."""
        if plan[0] == "literal":
            values = self.divisors.full[plan[1]]
            return ~values if plan[2] else values
        left = self.evaluate(plan[2])
        right = self.evaluate(plan[3])
        return left & right if plan[1] == "and" else left | right

    def build(self, plan):
        """Net carrying the plan, and its values on all patterns."""
        if plan[0] == "literal":
            _kind, row, negative = plan
            net = self.net_of(row)
            values = self.divisors.full[row]
            if not negative:
                return net, values
            if self.divisors.complements[row] is not None:
                return self.divisors.complements[row], ~values
            output = self.patch.invert(net)
            self.divisors.add(output, ~values, self.divisors.supports[row])
            return output, ~values
        _gate, kind, left, right = plan
        if left[0] == "literal" and right[0] == "literal" and left[2] and right[2] \
                and self.divisors.complements[left[1]] is None and self.divisors.complements[right[1]] is None:
            # Two complemented literals: NOR for the AND, NAND for the OR.
            a = self.net_of(left[1])
            b = self.net_of(right[1])
            a_values = self.divisors.full[left[1]]
            b_values = self.divisors.full[right[1]]
            master = self.masters["nor" if kind == "and" else "nand"]
            values = ~(a_values | b_values) if kind == "and" else ~(a_values & b_values)
        else:
            a, a_values = self.build(left)
            b, b_values = self.build(right)
            master = self.masters[kind]
            values = a_values & b_values if kind == "and" else a_values | b_values
        output = self.patch.gate(master, {"A": a, "B": b})
        self.divisors.add(output, values, self.support(plan))
        return output, values

    def support(self, plan):
        if plan[0] == "literal":
            return self.divisors.supports[plan[1]]
        return self.support(plan[2]) | self.support(plan[3])


def plan_size(plan):
    if plan is None or plan[0] == "literal":
        return 0
    return 1 + plan_size(plan[2]) + plan_size(plan[3])


def pin_net(netlist, instance, pin):
    pins = netlist.instances[instance][1]
    bus, _, bit = pin.partition("[")
    nets = pins.get(bus)
    if nets is None:
        raise ValueError(f"instance {instance} has no pin {pin}")
    if bit:
        return nets[len(nets) - 1 - int(bit.rstrip("]"))]
    return nets[0]


# RECTIFICATION
def count_bits(values):
    return np.unpackbits(values.view(np.uint8), bitorder="little").astype(np.float32)


class Rectifier:
    """Gives a base gate's input the AND or OR of its signal with a new flop's output, where
    that brings register inputs to their patched function, the change that corrects the most
    first. The base gates after such an input carry new functions from then on (tainted)."""

    BROKEN = 1000.0                 # weight of an end point that is correct now

    def __init__(self, patch, values, targets, sites, ends_of, flops, masters):
        self.patch = patch
        self.base = patch.base
        self.values = values                # base net -> values with the changes so far
        self.targets = targets              # end point -> values it must take
        self.sites = sites                  # (instance, pin) -> (gates after it, end points)
        self.ends_of = ends_of
        self.flops = flops                  # (net, values) of each new flop's output
        self.masters = masters
        self.override = {}

    def signal(self, instance, pin, net, site, forced, scratch):
        if site == (instance, pin):
            return forced
        if (instance, pin) in self.override:
            return self.override[(instance, pin)]
        return scratch[net] if net in scratch else self.values[net]

    def evaluate(self, site, forced):
        gates, ends = self.sites[site]
        scratch = {}
        zero = np.zeros_like(forced)
        for name in gates:
            master, pins = self.base.netlist.instances[name]
            cell = self.base.cells[master]
            for pin in cell.outputs():
                if pin not in pins:
                    continue
                inputs, function = cell.evaluate[pin]
                arguments = [self.signal(name, input_pin, pins[input_pin][0], site, forced, scratch)
                             if input_pin in pins else zero for input_pin in inputs]
                scratch[pins[pin][0]] = function(zero, ~zero, *arguments) if inputs else function(zero, ~zero, zero)
        return {end: self.signal(end[0], end[1], self.ends_of[end], site, forced, scratch) for end in ends}, scratch

    def weights(self):
        weights = {}
        for end, target in self.targets.items():
            net = self.ends_of[end]
            weights[end] = 1.0 if (self.values[net] != target).any() else self.BROKEN
        return weights

    def misses(self, site, forced, weights):
        values, _scratch = self.evaluate(site, forced)
        total = 0.0
        for end, value in values.items():
            total = total + count_bits(value ^ self.targets[end]) * weights[end]
        return total

    def step(self):
        weights = self.weights()
        best = None
        for site, (gates, _ends) in self.sites.items():
            if site in self.override or any(net in self.patch.used for name in gates for net in self.base.outputs(name)):
                continue
            current = self.signal(*site, self.base.netlist.instances[site[0]][1][site[1]][0], None, None, {})
            zero = np.zeros_like(current)
            low = self.misses(site, zero, weights)
            high = self.misses(site, ~zero, weights)
            now = self.misses(site, current, weights).sum()
            if now - np.minimum(low, high).sum() <= 0.5:
                continue
            choices = []
            for net, flop in self.flops:
                for kind in ("and", "or"):
                    for negative in (False, True):
                        literal = ~flop if negative else flop
                        choices.append((kind, net, negative,
                                        current & literal if kind == "and" else current | literal))
            matrix = np.stack([count_bits(choice[3]) for choice in choices])
            totals = low.sum() + matrix @ (high - low)
            for choice, total in zip(choices, totals):
                kind, net, negative, value = choice
                improvement = now - total
                cost = 1 + (1 if negative and net not in self.patch.inverted else 0)
                key = (improvement / cost, -cost)
                if improvement > 0.5 and (best is None or key > best[0]):
                    best = (key, site, kind, net, negative, value, improvement, now)
        return best

    def apply(self, site, kind, net, negative, value):
        gates, _ends = self.sites[site]
        source = pin_net(self.base.netlist, *site)
        literal = self.patch.invert(net) if negative else net
        output = self.patch.gate(self.masters[kind], {"A": source, "B": literal})
        self.patch.rewires[site] = output
        self.patch.used.add(source)
        _values, scratch = self.evaluate(site, value)
        self.override[site] = value
        self.values.update(scratch)
        self.patch.tainted |= set(scratch)


def rectification_sites(base, changed_nets, depth, limit):
    sites = {}
    ends_of = {}
    reach = {}
    for net in base.cone(changed_nets, depth):
        driver = base.driver.get(net)
        if driver is None or not base.is_gate(driver[0]):
            continue
        name = driver[0]
        if name not in reach:
            reach[name] = base.fanout(base.outputs(name), limit)
        if reach[name] is None:
            continue
        gates, ends = reach[name]
        for pin, _source in base.inputs(name):
            sites[(name, pin)] = ([name] + gates, [end for end in ends if end[0]])
    for _gates, ends in sites.values():
        for end in ends:
            ends_of[end] = pin_net(base.netlist, *end)
    return sites, ends_of


# PROOF
class Literal:
    """An AIG literal; the gates' Liberty functions run on it as they run on pattern words."""

    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def __invert__(self):
        return Literal(self.graph, self.value ^ 1)

    def __and__(self, other):
        return Literal(self.graph, self.graph.conjunction(self.value, other.value))

    def __or__(self, other):
        return ~(~self & ~other)

    def __xor__(self, other):
        return (self & ~other) | (~self & other)


class Aig:
    def __init__(self, inputs):
        self.inputs = inputs
        self.ands = []
        self.table = {}

    def conjunction(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        key = (left, right)
        if key not in self.table:
            self.table[key] = 2 * (self.inputs + len(self.ands) + 1)
            self.ands.append((self.table[key], left, right))
        return self.table[key]

    def write(self, path, outputs):
        """Binary AIGER, which wants each AND after its inputs, as they are made."""
        data = bytearray(f"aig {self.inputs + len(self.ands)} {self.inputs} 0 {len(outputs)} {len(self.ands)}\n"
                         .encode())
        for literal in outputs:
            data += f"{literal}\n".encode()
        for lhs, left, right in self.ands:
            left, right = max(left, right), min(left, right)
            for delta in (lhs - left, left - right):
                while delta >= 0x80:
                    data.append(delta & 0x7F | 0x80)
                    delta >>= 7
                data.append(delta)
        with open(path, "wb") as out:
            out.write(data)


def write_aig(graph, keys, ends, constants, path):
    """The netlist's logic between registers, SRAMs and ports as an AIGER file, with one input
    for each leaf key and one output for each end point key, in the given orders."""
    aig = Aig(len(keys))
    index = {key: number for number, key in enumerate(keys)}
    zero = Literal(aig, 0)
    values = {}
    for net, key in graph.leaves.items():
        name = key.split(":", 1)[1]
        if key.startswith("port:") and name in constants:
            values[net] = Literal(aig, constants[name])
        else:
            values[net] = Literal(aig, 2 * (index[key] + 1))
    for name in graph.gates:
        master, pins = graph.netlist.instances[name]
        cell = graph.cells[master]
        for pin in cell.outputs():
            if pin not in pins:
                continue
            inputs, function = cell.evaluate[pin]
            arguments = [value_of(values, pins[input_pin][0], aig) if input_pin in pins else zero
                         for input_pin in inputs]
            values[pins[pin][0]] = function(zero, ~zero, *arguments) if inputs else function(zero, ~zero, zero)
    aig.write(path, [value_of(values, graph.ends[key], aig).value for key in ends])


def value_of(values, net, aig):
    if net.startswith("1'b"):
        return Literal(aig, int(net[-1]))
    return values.get(net, Literal(aig, 0))


def prove(first, second, keys, ends, constants, folder):
    """Combinational equivalence of the two netlists at every end point, registers, SRAMs and
    ports taken as the same free inputs in both, by ABC's cec. Returns the verdict, and for a
    failure the end point and the leaves of a counterexample."""
    os.makedirs(folder, exist_ok=True)
    paths = [os.path.join(folder, name) for name in ("first.aig", "second.aig")]
    write_aig(first, keys, ends, constants, paths[0])
    write_aig(second, keys, ends, constants, paths[1])
    result = subprocess.run(["yosys-abc", "-c", f"cec -v -T 900 -C 1000000 {paths[0]} {paths[1]}"],
                            capture_output=True, text=True)
    with open(os.path.join(folder, "cec.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    verdict = [line.strip() for line in result.stdout.splitlines() if "Networks are" in line]
    if result.returncode or not verdict or ("equivalent" not in verdict[-1] and "NOT EQUIVALENT" not in verdict[-1]):
        raise ValueError(f"ABC decided nothing, see {folder}/cec.log")
    if "NOT" not in verdict[-1]:
        return verdict[-1], None, None
    # The full input vector; the shorter pattern that follows it leaves out inputs that the
    # reduced miter lost, which can still matter in either netlist.
    output = re.search(r"Output po(\d+):", result.stdout)
    pattern = re.search(r"INPUT: (.*)", result.stdout)
    if not output or not pattern:
        raise ValueError(f"ABC found a difference but gave no counterexample, see {folder}/cec.log")
    assignment = {int(name): int(bit) for name, bit in re.findall(r"pi(\d+) = 1'h([01])", pattern.group(1))}
    return verdict[-1], ends[int(output.group(1))], assignment


# CHECK
def patched_base(base_netlist, patch, flops):
    """The base netlist with the patch applied, as the layout will hold it."""
    result = Netlist.__new__(Netlist)
    result.path = f"{base_netlist.path} with the patch"
    result.ports = base_netlist.ports
    result.buses = base_netlist.buses
    result.constants = {}
    result.instances = {name: (master, {pin: list(nets) for pin, nets in pins.items()})
                        for name, (master, pins) in base_netlist.instances.items()}
    for name, master in patch.instances:
        result.instances[name] = (master, {})
    for name, master, reference in flops:
        result.instances[name] = (master, {"CLK": [pin_net(base_netlist, reference, "CLK")]})
    for name, pin, net in patch.connections:
        result.instances[name][1][pin] = [net]
    for (name, pin), net in patch.rewires.items():
        bus, _, bit = pin.partition("[")
        nets = result.instances[name][1][bus]
        nets[len(nets) - 1 - int(bit.rstrip("]")) if bit else 0] = net
    return result


def compare(base, patched, base_signatures, patched_signatures, base_state, ignored):
    changed = []
    missing = []
    for key, net in sorted(patched.ends.items()):
        if key.startswith("port:") and any(pattern.match(key[5:]) for pattern in ignored):
            continue
        instance = key[4:].rsplit("/", 1)[0] if key.startswith("pin:") else None
        if instance is not None and instance not in base_state:
            continue
        if key not in base.ends:
            missing.append(key)
            continue
        if base_signatures[base.ends[key]][:2] != patched_signatures[net][:2]:
            changed.append(key)
    if missing:
        raise ValueError(f"end points of the patched netlist missing in the base: {', '.join(missing[:10])}")
    return changed


def simulate(graphs, keys, constants, args, extra=(), seeds=None, records=None):
    runs = [Simulation(graph, keys, constants) for graph in graphs]
    for patterns in leaf_patterns(keys, args, extra, seeds):
        for number, run in enumerate(runs):
            run.run(patterns, patterns.shape[1], records[number] if records else ())
    return runs


def main():
    parser = argparse.ArgumentParser(description="Derive the gate-level patch that gives the base layout's netlist "
                                                 "the function of a netlist synthesized from changed RTL.")
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1, held in both netlists")
    parser.add_argument("--ignore", action="append", default=[], help="output port pattern that is not compared")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--words", type=int, default=256, help="64-bit words a round")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--seed-words", type=int, default=64, help="64-bit words a round that starts from seeds")
    parser.add_argument("--redraw", type=float, nargs="*", default=[0.02, 0.05, 0.1, 0.2, 0.35],
                        help="shares of the leaves drawn anew in each round that starts from seeds")
    parser.add_argument("--min-activity", type=int, default=64,
                        help="fewest patterns on which a net must take its rarer value to be matched")
    parser.add_argument("--cone-depth", type=int, default=8, help="gates before a changed register input, in "
                                                                   "either netlist, whose nets may be read")
    parser.add_argument("--site-depth", type=int, default=5,
                        help="gates before a changed register input whose inputs rectification may change")
    parser.add_argument("--fanout-limit", type=int, default=300, help="gates after such an input, at most")
    parser.add_argument("--copy-limit", type=int, default=4,
                        help="copied gates that a net of the patched netlist may take to serve as a divisor")
    parser.add_argument("--depth", type=int, default=5, help="levels of decomposition in the search")
    parser.add_argument("--breadth", type=int, default=2, help="literals tried at each level")
    parser.add_argument("--attempts", type=int, default=3,
                        help="searches again with the patterns on which a built function failed")
    parser.add_argument("--and2", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--or2", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--nand2", default="NAND2x1_ASAP7_75t_L")
    parser.add_argument("--nor2", default="NOR2x1_ASAP7_75t_L")
    parser.add_argument("--prove", metavar="FOLDER",
                        help="prove the result with ABC's cec, with its AIGER files in FOLDER")
    parser.add_argument("--proof-rounds", type=int, default=6,
                        help="rounds in which the patch is derived again with the counterexamples of its proof")
    parser.add_argument("--counterexamples", type=int, default=8, help="counterexamples taken from one proof")
    parser.add_argument("--expect-same", action="store_true",
                        help="fail unless the two netlists have the same registers and functions")
    parser.add_argument("--cells", nargs="+", help="the only cells that the patch may use, such as a layout's spares")
    parser.add_argument("--prefix", default="eco", help="start of the names of new cells and nets")
    parser.add_argument("--hooks", nargs="+", help="name patterns of nets that both syntheses kept whole, at which "
                                                    "the patch replaces what changed")
    parser.add_argument("--spares", help="name pattern of the base layout's spare cells, whose unused ones are left out")
    parser.add_argument("--register-map", help="lines of a spare flop and the register that it holds")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    constants = {}
    for entry in args.constant:
        port, value = entry.split("=")
        constants[port] = int(value)
    ignored = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.ignore]

    cells = read_liberty(args.liberty)
    base_netlist = Netlist(args.base, cells)
    if args.spares:
        drop_unused_spares(base_netlist, cells, args.spares, args.register_map)
    patched_netlist = Netlist(args.patched, cells)

    # REGISTERS BY NAME
    # Synthesis suffixes a register's name with its cell type, which can change with the RTL.
    def stem(name):
        return re.sub(r"\$_\w+_$", "", name)

    base_state = {name for name, (master, _pins) in base_netlist.instances.items()
                  if not cells[master].combinational()}
    base_stems = defaultdict(list)
    for name in base_state:
        base_stems[stem(name)].append(name)
    names = {}
    new_flops = []
    for name, (master, _pins) in patched_netlist.instances.items():
        if cells[master].combinational():
            continue
        if name in base_state:
            names[name] = name
        elif len(base_stems.get(stem(name), [])) == 1:
            names[name] = base_stems[stem(name)][0]
        elif cells[master].sequential and {"QN", "D", "CLK"} <= set(cells[master].directions):
            new_flops.append(name)
        else:
            raise ValueError(f"patched instance {name} ({master}) has no twin in the base and is no flop")
    twins = {twin: name for name, twin in names.items()}
    dropped = sorted(base_state - set(names.values()))
    print(f"Registers, clock gates and SRAMs: {len(base_state)} in the base, {len(names)} paired, "
          f"{len(new_flops)} new, {len(dropped)} only in the base")

    base = Graph(base_netlist, cells, constants)
    patched = Graph(patched_netlist, cells, constants, names)
    print(f"Gates: base {len(base.gates)}, patched {len(patched.gates)}")

    # SIMULATION
    keys = sorted(set(base.leaves.values()) | set(patched.leaves.values()))
    base_run, patched_run = simulate([base, patched], keys, constants, args)
    base_signatures = base_run.signatures()
    patched_signatures = patched_run.signatures()
    print(f"Simulated {base_run.bits} patterns on {len(keys)} leaves")

    # Net names that the two netlists share but that carry another function show that the
    # patch cannot go by name.
    shared = [net for net in patched.driver if net in base.driver and net not in base.leaves]
    same = sum(1 for net in shared if base_signatures[net][:2] == patched_signatures[net][:2])
    print(f"Combinational nets of the same name: {len(shared)}, of which {same} carry the same function")

    # CHANGED END POINTS
    changed = compare(base, patched, base_signatures, patched_signatures, base_state, ignored)
    unsupported = [key for key in changed if not key.endswith("/D")]
    if unsupported:
        raise ValueError(f"changed end points other than register inputs: {', '.join(unsupported[:10])}")
    print(f"Changed register inputs: {len(changed)}")
    for key in changed:
        print(f"  {key[4:]}")
    if args.expect_same:
        if changed or new_flops or dropped:
            raise ValueError(f"the netlists differ: {len(changed)} changed register inputs, {len(new_flops)} new "
                             f"and {len(dropped)} dropped registers")
        if args.prove and check_proof(base, patched, keys, constants, ignored, args.prove):
            raise ValueError("the netlists differ where no pattern showed it")
        with open(args.out, "w") as out:
            out.write(f"# generated by scripts/eco_patch.py from {args.base} and {args.patched}: no change\n")
        return 0

    # SEEDS
    pairs = [(base.ends[key], patched.ends[key]) for key in changed]
    base_run, patched_run = simulate([base, patched], keys, constants, args,
                                     records=[{pair[0] for pair in pairs}, {pair[1] for pair in pairs}])
    seeds = seed_patterns(keys, args, base_run, patched_run, pairs)
    print(f"Seeds: {seeds.shape[1]} patterns that change a register input, for {len(args.redraw)} rounds "
          f"that draw {', '.join(f'{share:.0%}' for share in args.redraw)} of their leaves anew")

    context = (cells, constants, ignored, base_netlist, patched_netlist, base, patched, keys, names, twins,
               new_flops, base_state, changed, seeds)

    # PROOF
    # A patch that fails the proof is derived again with the counterexample among the patterns.
    extra = []
    for attempt in range(args.proof_rounds + 1):
        patch, flop_records, result = derive(context, args, extra)
        if not args.prove:
            break
        assignments = check_proof(result, patched, keys, constants, ignored, args.prove, args.counterexamples)
        if not assignments:
            break
        if attempt == args.proof_rounds:
            raise ValueError(f"the patch still fails the proof after {args.proof_rounds} rounds")
        extra += assignments
    write_patch(args, patch, flop_records)
    return 0


def derive_by_hooks(context, args, extra, seeds, patch, flop_records, base_signatures, patched_signatures):
    """The patch for nets that both syntheses kept whole: each hook whose function changed is
    built anew from the patched netlist's cone, back to nets that the base carries, and its loads
    in the base move to the new net. Register inputs that still differ take a copy of their cone."""
    (cells, constants, ignored, base_netlist, patched_netlist, base, patched, keys, names, twins, new_flops,
     base_state, changed, _seeds) = context
    hooks = sorted(net for net in patched.driver if net in base.driver
                   and any(fnmatch.fnmatchcase(net, pattern) for pattern in args.hooks))
    moved = [net for net in hooks if base_signatures[net][:2] != patched_signatures[net][:2]]
    print(f"Hooks: {len(hooks)} kept nets in both netlists, {len(moved)} of them with a new function")
    if not hooks:
        raise ValueError("no kept net of the hook patterns is in both netlists")

    # Base nets behind a moved hook change with it, so none of them may stand for a patched net.
    found = base.fanout(moved, len(base.gates))
    for name in found[0]:
        patch.tainted.update(base.outputs(name))
    patch.tainted.update(moved)

    # Hooks are replaced from the inputs on: a hook behind a replaced one is simulated again with
    # the patch so far, and keeps its base logic where that already gives the new function.
    pending = list(moved)
    replaced = set()
    while pending:
        reached = set()
        for net in pending:
            found = base.fanout([net], len(base.gates))
            for name in found[0]:
                reached.update(base.outputs(name))
        first = [net for net in pending if net not in reached]
        for net in first:
            new = patch.realize(net)
            for instance, pin in base.loads.get(net, []):
                patch.rewires[(instance, pin)] = new
            replaced.add(net)
            print(f"  hook {net}: {len(base.loads.get(net, []))} loads move to {new}")
        later = [net for net in pending if net in reached]
        if not later:
            break
        result = Graph(patched_base(base_netlist, patch, flop_records), cells, constants)
        result_run, patched_run = simulate([result, patched], keys, constants, args, extra, seeds,
                                           [set(later), set(later)])
        still = []
        for net in later:
            ours = np.concatenate(result_run.recorded[net]) if net in result_run.recorded else None
            theirs = np.concatenate(patched_run.recorded[net])
            if ours is None or (ours != theirs).any():
                still.append(net)
        print(f"Hooks behind replaced ones: {len(later)}, {len(later) - len(still)} of them right with the patch so far")
        pending = still
    for name in new_flops:
        patch.connect(name, "D", patch.realize(pin_net(patched_netlist, name, "D")))

    # Register inputs that the hooks do not reach
    result = Graph(patched_base(base_netlist, patch, flop_records), cells, constants)
    result_run, patched_run = simulate([result, patched], keys, constants, args, extra, seeds)
    left = compare(result, patched, result_run.signatures(), patched_run.signatures(),
                   base_state | set(new_flops), ignored)
    if any(not key.endswith("/D") for key in left):
        raise ValueError("an end point other than a register input differs after the hooks: "
                         + ", ".join(key[4:] for key in left if not key.endswith("/D")))
    for key in left:
        instance, pin = key[4:].rsplit("/", 1)
        patch.rewires[(instance, pin)] = patch.realize(patched.ends[key])
        print(f"  register input {key[4:]}: copied")

    for (instance, pin), net in list(patch.rewires.items()):
        if pin_net(base_netlist, instance, pin) == net:
            del patch.rewires[(instance, pin)]

    result = Graph(patched_base(base_netlist, patch, flop_records), cells, constants)
    result_run, patched_run = simulate([result, patched], keys, constants, args, extra, seeds)
    wrong = compare(result, patched, result_run.signatures(), patched_run.signatures(),
                    base_state | set(new_flops), ignored)
    if wrong:
        raise ValueError(f"the patched base still differs at {len(wrong)} end points: "
                         + ", ".join(key[4:] for key in wrong[:10]))
    print(f"Check: the base with the patch matches the patched netlist at all {len(patched.ends)} end points "
          f"on {result_run.bits} patterns")
    return patch, flop_records, result


def drop_unused_spares(netlist, cells, pattern, register_map):
    """A layout's spare cells that no change took are left out of its netlist. A spare gate is
    taken once one of its outputs is read, a spare flop once its data input leaves its tie cell,
    and a taken flop goes by the name of the register that it holds."""
    readers = defaultdict(int)
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if cells[master].directions.get(pin) == "output":
                    drivers[net] = name
                else:
                    readers[net] += 1
    for port, direction in netlist.ports.items():
        if direction == "output":
            readers[port] += 1

    def tie(net):
        return net in drivers and netlist.instances[drivers[net]][0].startswith("TIE")

    spares = [name for name in netlist.instances if fnmatch.fnmatchcase(name, pattern)]
    unused = set()
    for name in spares:
        master, pins = netlist.instances[name]
        if master.startswith("TIE"):
            continue
        if cells[master].sequential:
            if all(tie(net) for net in pins.get("D", [])):
                unused.add(name)
        elif not any(readers[net] for pin, nets in pins.items()
                     if cells[master].directions.get(pin) == "output" for net in nets):
            unused.add(name)
    for name in unused:
        _master, pins = netlist.instances.pop(name)
        for pin, nets in pins.items():
            for net in nets:
                readers[net] -= 1
    ties = [name for name in spares if name in netlist.instances and netlist.instances[name][0].startswith("TIE")
            and not any(readers[net] > 0 for nets in netlist.instances[name][1].values() for net in nets)]
    for name in ties:
        del netlist.instances[name]
    renamed = 0
    if register_map:
        with open(register_map) as handle:
            for line in handle:
                if not line.strip() or line.startswith("#"):
                    continue
                spare, register = line.split()
                if spare not in netlist.instances:
                    raise ValueError(f"{register_map}: no taken spare {spare}")
                netlist.instances[register] = netlist.instances.pop(spare)
                renamed += 1
    print(f"Spares: {len(spares)} cells named {pattern}, {len(unused)} unused and {len(ties)} tie cells left out, "
          f"{renamed} flops renamed to their registers")


def derive(context, args, extra):
    """The patch, derived on random patterns and on the counterexamples of earlier proofs."""
    (cells, constants, ignored, base_netlist, patched_netlist, base, patched, keys, names, twins, new_flops,
     base_state, changed, seeds) = context
    base_run, patched_run = simulate([base, patched], keys, constants, args, extra, seeds)
    base_signatures = base_run.signatures()
    patched_signatures = patched_run.signatures()
    changed = compare(base, patched, base_signatures, patched_signatures, base_state, ignored)
    print(f"Simulated {base_run.bits} patterns with {len(extra)} counterexamples: "
          f"{len(changed)} changed register inputs")
    if any(not key.endswith("/D") for key in changed):
        raise ValueError("a counterexample changes an end point other than a register input")

    # The patched cone of a register that reads a new flop but simulates unchanged could hide a
    # difference that random patterns miss, so such registers are listed for the formal check.
    reached = {}
    for name in new_flops:
        _gates, ends = patched.fanout([pin_net(patched_netlist, name, "QN")], len(patched.gates))
        reached[name] = {f"pin:{names.get(end, end)}/{pin}" for end, pin in ends if end}
    readers = sorted({key for keys_reached in reached.values() for key in keys_reached
                      if key.endswith("/D") and key not in changed and key[4:].rsplit("/", 1)[0] in base_state})
    if readers:
        print(f"Register inputs that read a new flop and simulate unchanged: {len(readers)}")
        for key in readers:
            print(f"  {key[4:]}")

    # PATCH
    patch = Patch(base, patched, base_signatures, patched_signatures, cells, args.inverter, args.min_activity)
    patch.prefix = getattr(args, "prefix", "eco")
    for name in new_flops:
        patch.new_flops[name] = {"QN": patch.new_net()}
    flop_masters = {name: patched_netlist.instances[name][0] for name in new_flops}
    flop_records = []
    for name in new_flops:
        patch.connect(name, "QN", patch.new_flops[name]["QN"])
        reference = clock_reference(name, patched, twins, [key for key in changed if key in reached[name]])
        if reference is None:
            raise ValueError(f"new flop {name} feeds no changed register on its own clock")
        flop_records.append((name, flop_masters[name], reference))

    if getattr(args, "hooks", None):
        return derive_by_hooks(context, args, extra, seeds, patch, flop_records, base_signatures, patched_signatures)

    # DIVISORS
    # Base nets near the changed register inputs, in the base and through the patched cones,
    # and the new flops' outputs, with their values on every pattern.
    changed_nets = [base.ends[key] for key in changed]
    roots = [patched.ends[key] for key in changed]
    base_record = {net for net in base.cone(changed_nets, args.cone_depth) if net in base.driver}
    for net in patched.cone(roots + [pin_net(patched_netlist, name, "D") for name in new_flops], args.cone_depth):
        if net in patched.driver and not net.startswith("1'b"):
            found = patch.lookup(net)
            if found is not None:
                base_record.add(found[1])
    base_record = {net for net in base_record if not net.startswith("1'b") and base_signatures[net][2] > 0}
    flop_inputs = [pin_net(patched_netlist, name, "D") for name in new_flops]
    patched_record = set(roots) | set(flop_inputs) | {pin_net(patched_netlist, name, "QN") for name in new_flops}
    sites, ends_of = rectification_sites(base, changed_nets, args.site_depth, args.fanout_limit)
    end_keys = {end: f"pin:{end[0]}/{end[1]}" for end in ends_of}
    region = set(ends_of.values())
    for gates, _ends in sites.values():
        for name in gates:
            region.update(net for _pin, net in base.inputs(name))
            region.update(base.outputs(name))
    region = {net for net in region if not net.startswith("1'b") and net in base_signatures}
    patched_record |= {patched.ends[key] for key in end_keys.values() if key in patched.ends}
    # Nets of the patched netlist that no base net carries but that a few copied gates give.
    copies = {}
    for net in patched.cone(roots + flop_inputs, args.cone_depth):
        if net in patched.driver and patched.is_gate(patched.driver[net][0]) and patch.lookup(net) is None:
            cost = patch.cost(net, set())
            if cost <= args.copy_limit:
                copies[net] = cost
    patched_record |= set(copies)
    base_run, patched_run = simulate([base, patched], keys, constants, args, extra, seeds,
                                     [base_record | region, patched_record])

    def full(run, net):
        return np.concatenate(run.recorded[net])

    # RECTIFICATION
    values = {net: full(base_run, net) for net in region}
    zero = np.zeros_like(next(iter(values.values())))
    for net in {net for gates, _ends in sites.values() for name in gates
                for _pin, net in base.inputs(name)} - set(values):
        values[net] = ~zero if net == "1'b1" else zero
    targets = {end: full(patched_run, patched.ends[key]) if key in patched.ends else values[ends_of[end]]
               for end, key in end_keys.items()}
    flops = [(patch.new_flops[name]["QN"], full(patched_run, pin_net(patched_netlist, name, "QN")))
             for name in new_flops]
    masters = {"and": args.and2, "or": args.or2, "nand": args.nand2, "nor": args.nor2}
    patch.two_input = masters
    rectifier = Rectifier(patch, values, targets, sites, ends_of, flops, masters)
    print(f"Rectification: {len(sites)} gate inputs")
    while True:
        best = rectifier.step()
        if best is None:
            break
        _key, site, kind, net, negative, value, improvement, now = best
        rectifier.apply(site, kind, net, negative, value)
        wrong = sum(1 for end, target in targets.items() if (rectifier.values[ends_of[end]] != target).any())
        print(f"  {site[0]}/{site[1]}: {kind} with {'~' if negative else ''}{net}, misses {now:.0f} -> "
              f"{now - improvement:.0f}, {wrong} end points wrong")
    wrong = sorted(f"pin:{end[0]}/{end[1]}" for end, target in targets.items()
                   if (rectifier.values[ends_of[end]] != target).any())
    if any(not key.endswith("/D") or key[4:].rsplit("/", 1)[0] not in base_state for key in wrong):
        raise ValueError("rectification left an end point wrong that is no register input")
    changed = wrong

    differ = np.zeros(len(full(base_run, next(iter(base_record)))), dtype=np.uint64)
    for key in changed:
        differ |= rectifier.values[base.ends[key]] ^ full(patched_run, patched.ends[key])
    changing = np.flatnonzero(differ)
    shares = [args.words // 2] + [args.words // 8] * (args.rounds - 1)
    columns = np.unique(np.concatenate([changing, np.arange(args.words * args.rounds, len(differ))] +
                                       [np.arange(number * args.words, number * args.words + share)
                                        for number, share in enumerate(shares)]))
    base_support = base.supports(keys)
    patched_support = patched.supports(keys)
    divisors = Divisors(columns)
    for name in new_flops:
        output = pin_net(patched_netlist, name, "QN")
        divisors.add(patch.new_flops[name]["QN"], full(patched_run, output), patched_support[output])
    for net in sorted(base_record - patch.tainted, key=patch.rank):
        divisors.add(net, full(base_run, net), base_support[net])
    for net in sorted(copies, key=lambda net: (copies[net], net)):
        divisors.add(net, full(patched_run, net), patched_support[net], source=net)
    print(f"Divisors: {len(divisors.nets)} functions of {len(base_record)} base nets and {len(new_flops)} flops; "
          f"search on {len(columns)} of {len(differ)} words, {len(changing)} of which hold a change")
    allowed = getattr(args, "cells", None)
    library = COMPLEX_GATES
    if allowed:
        library = {"inner": COMPLEX_GATES["inner"],
                   "cells": {shape: entry for shape, entry in COMPLEX_GATES["cells"].items() if entry[0] in allowed}}
    for master, *_rest in library["cells"].values():
        if master not in cells:
            raise ValueError(f"no Liberty cell {master}")
    synthesizer = Synthesizer(patch, divisors, args.depth, args.breadth, masters)

    # REGISTER INPUTS
    # Each changed input takes the cheapest of: a new function built from divisors, its base
    # function ANDed or ORed with one, or a copy of its patched cone.
    inputs = [(name, "D", None, net) for name, net in zip(new_flops, flop_inputs)] + \
        [(*key[4:].rsplit("/", 1), base.ends[key], patched.ends[key]) for key in changed]
    # Inputs with the widest change go first, so that the change itself is built once and the
    # inputs after them read it.
    inputs.sort(key=lambda entry: (entry[2] is not None, -int(np.bitwise_count(
        full(patched_run, entry[3]) ^ rectifier.values[entry[2]]).sum()) if entry[2] else 0, entry[0]))
    for instance, pin, base_net, patched_net in inputs:
        new = full(patched_run, patched_net)
        old = rectifier.values[base_net] if base_net else ~new
        before = patch.cell_count()
        synthesizer.limit(patched_support[patched_net])
        for attempt in range(args.attempts + 1):
            # A function that fails on patterns outside the search gets those patterns added.
            columns = divisors.columns
            options = [(patch.cost(patched_net, set()), "copy", None, None)]
            plan = synthesizer.solve(new[columns], np.full(len(columns), MASK, dtype=np.uint64))
            if plan is not None:
                options.append((plan[0], "built", plan, synthesizer.evaluate(plan[1])))
            # The change alone, as a whole function, is the same for several inputs.
            for how, inside, change, care in (("and", not (new & ~old).any(), ~(old & ~new), old),
                                              ("or", not (old & ~new).any(), new & ~old, ~old)):
                if not inside:
                    continue
                everything = np.full(len(columns), MASK, dtype=np.uint64)
                for goal, goal_care in ((change[columns], everything), (new[columns], care[columns])):
                    plan = synthesizer.solve(goal, goal_care)
                    if plan is not None:
                        built = synthesizer.evaluate(plan[1])
                        options.append((plan[0] + 1, how, plan, old & built if how == "and" else old | built))
            cost, how, plan, values = min(options, key=lambda option: option[0])
            if how == "copy" or not (values ^ new).any():
                break
            failing = np.flatnonzero(values ^ new)
            print(f"  {how} for {instance} fails on {len(failing)} words outside the search")
            divisors.widen(failing)
            synthesizer.memo.clear()
            if attempt == args.attempts:
                cost, how = options[0][:2]
        if how == "copy":
            net = patch.realize(patched_net)
        else:
            net, _values = synthesizer.build(plan[1])
            support = synthesizer.support(plan[1])
            if how in ("and", "or"):
                net = patch.gate(masters[how], {"A": base_net, "B": net})
                support |= base_support[base_net]
            divisors.add(net, values, support)
        if base_net:
            patch.rewires[(instance, pin)] = net
        else:
            patch.connect(instance, pin, net)
        print(f"  {instance}: {how}, {patch.cell_count() - before} cells (estimated {cost})")

    for (instance, pin), net in list(patch.rewires.items()):
        if pin_net(base_netlist, instance, pin) == net:
            del patch.rewires[(instance, pin)]

    # CELLS
    before = patch.cell_count()
    merged = patch.merge_gates(library)
    print(f"Gates folded into complex cells: {merged}, {before} cells down to {patch.cell_count()}")

    # CHECK
    # The base netlist with the patch must match the patched netlist at every end point.
    result_netlist = patched_base(base_netlist, patch, flop_records)
    result = Graph(result_netlist, cells, constants)
    result_run, patched_run = simulate([result, patched], keys, constants, args, extra, seeds)
    wrong = compare(result, patched, result_run.signatures(), patched_run.signatures(),
                    base_state | set(new_flops), ignored)
    if wrong:
        raise ValueError(f"the patched base still differs at {len(wrong)} end points: "
                         + ", ".join(key[4:] for key in wrong[:10]))
    print(f"Check: the base with the patch matches the patched netlist at all {len(patched.ends)} end points "
          f"on {result_run.bits} patterns")
    return patch, flop_records, result


def write_patch(args, patch, flop_records):
    masters_count = defaultdict(int)
    for _name, master in patch.instances:
        masters_count[master] += 1
    allowed = getattr(args, "cells", None)
    if allowed:
        outside = sorted({master for _name, master in patch.instances if master not in allowed})
        if outside:
            raise ValueError(f"the patch needs cells outside the allowed ones: {', '.join(outside)}")
    print(f"Patch: {patch.cell_count()} cells ({len(patch.instances)} gates, of which {len(patch.inverted)} "
          f"inverters, and {len(flop_records)} flops), {len(patch.nets)} nets, {len(patch.rewires)} pins rewired")
    print("Gates by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(masters_count.items())))

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.base} and {args.patched}: "
                  f"{patch.cell_count()} cells, {len(patch.rewires)} rewired pins\n")
        for net in patch.nets:
            out.write(f"net {braced(net)}\n")
        for name, master, reference in flop_records:
            out.write(f"flop {braced(name)} {master} {braced(reference)}\n")
        for name, master in patch.instances:
            out.write(f"cell {braced(name)} {master}\n")
        for name, pin, net in patch.connections:
            out.write(f"connect {braced(name)} {pin} {braced(net)}\n")
        for (name, pin), net in sorted(patch.rewires.items()):
            out.write(f"rewire {braced(name)} {pin} {braced(net)}\n")
    print(f"Written {args.out}")


def check_proof(first, second, keys, constants, ignored, folder, count=1):
    """Counterexamples at up to count end points, each proof run without the end points that
    failed before; none if the netlists are equal."""
    ends = sorted(key for key in set(first.ends) & set(second.ends)
                  if not (key.startswith("port:") and any(pattern.match(key[5:]) for pattern in ignored)))
    assignments = []
    while len(assignments) < count:
        verdict, end, assignment = prove(first, second, keys, ends, constants, folder)
        print(f"Proof: {len(ends)} end points, {len(keys)} inputs: {verdict}" +
              (f" at {end[4:] if end.startswith('pin:') else end}" if end else ""))
        if assignment is None:
            break
        assignments.append(assignment)
        ends.remove(end)
    return assignments


def braced(text):
    return "{" + text + "}"


def clock_reference(name, patched, twins, readers):
    """A changed register on the new flop's clock net that reads it, the one with the flop's own
    bit index first, so that the flop joins that register's clock leaf and scan chain."""
    index = re.search(r"\\\[(\d+)\\\]", name)
    clock = pin_net(patched.netlist, name, "CLK")
    candidates = []
    for key in readers:
        instance = key[4:].rsplit("/", 1)[0]
        if pin_net(patched.netlist, twins[instance], "CLK") != clock:
            continue
        same_index = index is not None and f"\\[{index.group(1)}\\]" in instance
        candidates.append((not same_index, instance))
    return min(candidates)[1] if candidates else None


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
