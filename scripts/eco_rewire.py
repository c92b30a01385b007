#!/usr/bin/env python3
"""Derive the ECO revision's patch of the routed base netlist by moving the commit masks.

The ECO revision differs from the base only where a thread's commit meets a snoop in its conflict
cycle: the snoop's abort and the signature lookup are masked by commit_first (commit_now and not
snoop_first) instead of commit_now, and tx_committed and the epoch follow the commit only when no
abort was recorded. So the patch keeps the base's abort merge and changes what masks it:

* per thread, the new flop snoop_first with its next state, commit_first = commit_now & ~snoop_first
  and late = commit_now & snoop_first;
* each gate of the merge that masks the snoop's abort with commit_now reads commit_first instead;
* the lookup enable of the signature gets the term late & inval & ~snoop_abort;
* tx_committed takes commit_now & ~abort, and the epoch is corrected where both are set.

The nets are found by their function: the netlist is simulated from its register, SRAM and port
outputs, and the reference functions (the snoop's abort of a thread, the lookup enable, and so
on) are computed from the bank result registers by the RTL's equations. The patched base is then
simulated against the netlist synthesized from the patched RTL at every register input and output
port, and proved equal to it by ABC's cec; the script fails otherwise.
"""
import argparse
import re
import sys
from collections import defaultdict
from types import SimpleNamespace

import numpy as np

import eco_patch as E

THREADS = 8
BANKS = 8
L = "_ASAP7_75t_L"


def stem(name):
    return re.sub(r"\$_\w+_$", "", name)


class Values:
    """Every net's value on the same random patterns of the leaves, for one netlist."""

    def __init__(self, graph, keys, constants, patterns):
        self.graph = graph
        simulation = E.Simulation(graph, keys, constants)
        self.index = simulation.index
        words = patterns.shape[1]
        values = np.zeros((len(self.index), words), dtype=np.uint64)
        zero = np.zeros(words, dtype=np.uint64)
        ones = np.full(words, E.MASK, dtype=np.uint64)
        rows = {key: row for row, key in enumerate(keys)}
        for net, key in graph.leaves.items():
            name = key.split(":", 1)[1]
            if key.startswith("port:") and name in constants:
                values[self.index[net]] = ones if constants[name] else zero
            else:
                values[self.index[net]] = patterns[rows[key]]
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
                arguments = [values[self.index[pins[p][0]]] if p in pins else zero for p in names]
                values[self.index[pins[pin][0]]] = function(zero, ones, *arguments) if names else \
                    function(zero, ones, zero)
        self.values = values

    def __call__(self, net):
        return self.values[self.index[net]]


def patterns_for(keys, seed, rounds, words, extra=()):
    """Random leaf values, one unbiased round and rounds with a one-probability of 1/8 to 7/8 per
    leaf, which reach the rare conditions (a commit, a signature hit), and a round around each
    counterexample of an earlier proof."""
    args = SimpleNamespace(seed=seed, rounds=rounds, words=words, seed_words=2, redraw=[0.05])
    return np.concatenate(list(E.leaf_patterns(keys, args, extra)), axis=1)


class Patch:
    def __init__(self):
        self.nets = []
        self.instances = []
        self.connections = []
        self.rewires = {}
        self.inverted = []
        self.flops = []

    def cell_count(self):
        return len(self.instances) + len(self.flops)

    def gate(self, master, inputs, label):
        name = f"eco_cell_{len(self.instances)}"
        net = f"eco_net_{len(self.nets)}"
        self.nets.append(net)
        self.instances.append((name, master + L))
        for pin, source in inputs.items():
            self.connections.append((name, pin, source))
        self.connections.append((name, "Y", net))
        if master.startswith("INV"):
            self.inverted.append(name)
        self.labels[net] = label
        return net

    labels = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--prove", metavar="FOLDER", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    constants = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in args.constant}
    ignored = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in args.ignore]
    cells = E.read_liberty(args.liberty)
    base_netlist = E.Netlist(args.base, cells)
    patched_netlist = E.Netlist(args.patched, cells)

    # REGISTERS BY NAME
    base_state = {name for name, (master, _p) in base_netlist.instances.items() if not cells[master].combinational()}
    stems = defaultdict(list)
    for name in base_state:
        stems[stem(name)].append(name)
    names = {}
    new_flops = []
    for name, (master, _pins) in patched_netlist.instances.items():
        if cells[master].combinational():
            continue
        if name in base_state:
            names[name] = name
        elif len(stems.get(stem(name), [])) == 1:
            names[name] = stems[stem(name)][0]
        elif {"QN", "D", "CLK"} <= set(cells[master].directions):
            new_flops.append(name)
        else:
            raise ValueError(f"patched instance {name} ({master}) has no twin in the base and is no flop")
    expected = [f"u_conflict.snoop_first\\[{t}\\]" for t in range(THREADS)]
    if sorted(stem(name) for name in new_flops) != sorted(expected):
        raise ValueError(f"new flops of the patched netlist are {sorted(new_flops)}, not snoop_first of each thread")
    flop_of = {int(re.search(r"\[(\d+)\\\]", name).group(1)): name for name in new_flops}
    print(f"Registers: {len(base_state)} in the base, {len(names)} paired, {len(new_flops)} new")

    base = E.Graph(base_netlist, cells, constants)
    patched = E.Graph(patched_netlist, cells, constants, names)

    def register(name_stem):
        """The base's leaf net and polarity of a register: value = polarity ^ net."""
        matches = stems.get(name_stem, [])
        if len(matches) != 1:
            raise ValueError(f"register {name_stem}: {len(matches)} matches in the base")
        master, pins = base_netlist.instances[matches[0]]
        if "QN" in pins:
            return pins["QN"][0], True
        return pins["Q"][0], False

    def derive(extra):
        # SIMULATION
        flop_pins = {t: f"pin:{flop_of[t]}/QN" for t in range(THREADS)}
        keys = sorted(set(base.leaves.values()) | set(patched.leaves.values()))
        patterns = patterns_for(keys, args.seed, 6, 96, extra)
        bv = Values(base, keys, constants, patterns)
        pv = Values(patched, keys, constants, patterns)
        rows = {key: row for row, key in enumerate(keys)}
        print(f"Simulated {patterns.shape[1] * 64} patterns on {len(keys)} leaves")

        def reg(name_stem):
            net, inverted = register(name_stem)
            return ~bv(net) if inverted else bv(net)

        def same(a, b):
            return bool(np.array_equal(a, b))

        def count(a):
            return int(np.bitwise_count(a).sum())

        # REFERENCE FUNCTIONS (sf_conflict: result selection, abort merge)
        rst = reg("u_reset_sync.stage\\[1\\]")          # the register holds rst_n_sync's complement
        rst = ~rst
        sel0 = []
        inval = np.zeros_like(rst)
        for b in range(BANKS):
            prefix = f"g_bank\\[{b}\\].u_bank."
            valid = reg(prefix + "result_valid")
            src = [reg(prefix + f"result_src\\[{i}\\]") for i in range(3)]
            sel0.append(valid & ~src[0] & ~src[1] & ~src[2])
            inval |= sel0[b] & reg(prefix + "result_inval")
        snoop_cause = [np.zeros_like(rst) for _ in range(3)]
        for b in range(BANKS):
            for i in range(3):
                snoop_cause[i] |= sel0[b] & reg(f"g_bank\\[{b}\\].u_bank.result_abort_cause\\[{i}\\]")

        digests = defaultdict(list)
        for net, row in bv.index.items():
            if not net.startswith("1'b"):
                digests[bv.values[row].tobytes()].append(net)

        def find(target, within=None):
            """Base nets equal to the target, and nets equal to its complement."""
            equal = digests.get(target.tobytes(), [])
            complement = digests.get((~target).tobytes(), [])
            if within is not None:
                equal = [net for net in equal if net in within]
                complement = [net for net in complement if net in within]
            return sorted(equal), sorted(complement)

        nrst_nets, rst_nets = find(~rst)
        if not nrst_nets:
            raise ValueError("no net carries the reset's complement")

        patch = Patch()
        rewires = patch.rewires
        report = []

        # SHARED SIGNALS: the snoop and each update port taken in this cycle
        def port(name):
            if name not in bv.index:
                raise ValueError(f"no port {name}")
            return bv(name)

        taken_snoop = port("snp_req_valid") & port("snp_req_ready")
        pos, neg = find(taken_snoop)
        if neg:
            not_snoop_taken = neg[0]
            report.append(f"snoop taken: complement on {not_snoop_taken}")
        elif pos:
            # A base that holds the handshake in true polarity alone gets one inverter for the patch.
            not_snoop_taken = patch.gate("INVx1", {"A": pos[0]}, "snoop taken, inverted")
            report.append(f"snoop taken: inverted from {pos[0]}")
        else:
            raise ValueError("no net carries the snoop taken or its complement")

        def nearest(nets, site):
            """Of equal nets, the one whose driver is in the same unit as the site, else the first."""
            prefix = site.split(".")[0]
            for net in nets:
                driver = base.driver.get(net)
                if driver and driver[0].startswith(prefix):
                    return net
            return sorted(nets)[0]

        # KEPT NETS
        # A base synthesized with the conflict stage's nets kept (SPARES=1) carries the snoop's abort,
        # the update merge, the early abort and cause and the lookup enable of every thread by name.
        # The snoop's abort then wins where the late commit meets it: it is added to the early abort,
        # its cause replaces the early cause, and the lookup stays enabled, each where the kept net is
        # read. queue_snoop_aborted gains the same term at its input.
        def kept_net(name, value=None):
            if name not in bv.index:
                raise ValueError(f"no kept net {name} in the base")
            if value is not None and not same(bv(name), value):
                raise ValueError(f"kept net {name} does not carry its function")
            return name

        def move_loads(net, replacement):
            for instance, pin in base.loads.get(net, []):
                rewires[(instance, pin)] = replacement

        def hook_rewire(t, late):
            snoop_net = kept_net(f"u_conflict.snoop_abort\\[{t}\\]", snoop_abort)
            snoop_late = patch.gate("AND2x2", {"A": snoop_net, "B": late}, f"snoop wins late {t}")
            not_snoop_late = patch.gate("NAND2x1", {"A": snoop_net, "B": late}, f"~snoop wins late {t}")
            early = kept_net(f"u_conflict.early_abort\\[{t}\\]")
            move_loads(early, patch.gate("OR2x2", {"A": early, "B": snoop_late}, f"early abort {t}"))
            for i in range(3):
                cause = kept_net(f"u_conflict.early_cause\\[{3 * t + i}\\]")
                snoop_bit = kept_net(f"u_conflict.snoop_cause\\[{i}\\]", snoop_cause[i])
                move_loads(cause, patch.gate("AO22x1", {"A1": snoop_late, "A2": snoop_bit, "B1": not_snoop_late, "B2": cause},
                                             f"early cause {t}.{i}"))
            active_net, active_inverted = register(f"u_conflict.thread_active\\[{t}\\]")
            if not active_inverted:
                raise ValueError(f"thread_active[{t}] has no QN")
            open_lookup = patch.gate("NOR2x1", {"A": active_net, "B": snoop_net}, f"active, no snoop abort {t}")
            inval_net = kept_net("u_conflict.snoop_inval", inval)
            lookup = kept_net(f"u_conflict.lookup_enable\\[{t}\\]")
            late_lookup = patch.gate("AND3x1", {"A": inval_net, "B": late, "C": open_lookup}, f"late lookup {t}")
            move_loads(lookup, patch.gate("OR2x2", {"A": lookup, "B": late_lookup}, f"lookup enable {t}"))
            queue = f"u_conflict.queue_snoop_aborted\\[{t}\\]$_DFF_P_"
            queue_d = E.pin_net(base_netlist, queue, "D")
            rewires[(queue, "D")] = patch.gate("OR2x2", {"A": queue_d, "B": snoop_late}, f"snoop aborted {t}")
            report.append(f"thread {t}: kept nets of the conflict stage rewired")

        handshake_copies = {}
        for t in range(THREADS):
            sf_net = f"eco_sf_qn_{t}"
            patch.nets.append(sf_net)
            patch.flops.append((flop_of[t], "DFFHQNx1" + L, f"u_conflict.tx_abort\\[{t}\\]$_SDFF_PP0_"))
            patch.connections.append((flop_of[t], "QN", sf_net))
            sf_value = ~pv(patched_netlist.instances[flop_of[t]][1]["QN"][0])   # snoop_first itself

            # commit_now: the input of tx_committed's reset gate that does not carry the reset
            committed = f"u_conflict.tx_committed\\[{t}\\]$_SDFF_PP0_"
            committed_d = E.pin_net(base_netlist, committed, "D")
            driver = base.driver[committed_d][0]
            commit_now = None
            for _pin, net in base.inputs(driver):
                if net not in nrst_nets and same(bv(net) & ~rst, bv(committed_d)):
                    commit_now = net
            # Where synthesis folded the reset deeper, commit_now is sought in the register's cone,
            # in either polarity.
            if commit_now is None:
                for net in sorted(base.cone([committed_d], 4)):
                    if net == committed_d or net in nrst_nets or net.startswith("1'b"):
                        continue
                    if same(bv(net) & ~rst, bv(committed_d)) and not same(bv(net), bv(committed_d)):
                        commit_now = net
                        break
            if commit_now is None:
                for net in sorted(base.cone([committed_d], 4)):
                    if net == committed_d or net in nrst_nets or net.startswith("1'b"):
                        continue
                    if same(~bv(net) & ~rst, bv(committed_d)):
                        commit_now = patch.gate("INVx1", {"A": net}, f"commit_now {t}, inverted")
                        commit_value = ~bv(net)
                        report.append(f"thread {t}: commit_now inverted from {net}")
                        break
            elif commit_now is not None:
                commit_value = bv(commit_now)
            if commit_now is None or not same(bv(committed_d), commit_value & ~rst):
                raise ValueError(f"thread {t}: tx_committed's input is not commit_now & ~rst")
            cn = commit_value
            _, cn_neg = find(cn)
            not_commit_now = cn_neg[0] if cn_neg else patch.gate("INVx1", {"A": commit_now}, f"~commit_now {t}")

            commit_first = patch.gate("AND2x2", {"A": commit_now, "B": sf_net}, f"commit_first {t}")
            late = patch.gate("NOR2x1", {"A": not_commit_now, "B": sf_net}, f"late {t}")

            snoop_abort = np.zeros_like(rst)
            for b in range(BANKS):
                snoop_abort |= sel0[b] & reg(f"g_bank\\[{b}\\].u_bank.result_abort_mask\\[{t}\\]")
            active = reg(f"u_conflict.thread_active\\[{t}\\]")
            lookup_enable = inval & active & ~snoop_abort & ~cn

            ends = [E.pin_net(base_netlist, f"u_conflict.{name}$_{kind}_", "D") for name, kind in
                    [(f"queue_snoop_aborted\\[{t}\\]", "DFF_P"), (f"tx_abort\\[{t}\\]", "SDFF_PP0")] +
                    [(f"tx_abort_cause\\[{3 * t + i}\\]", "SDFF_PP0") for i in range(3)]]
            cone = set(base.cone(ends, 14))

            hook_abort = f"u_conflict.early_abort\\[{t}\\]"
            if hook_abort in bv.index:
                hook_rewire(t, late)
            else:
                # SNOOP MASKS: gates in the cone with a commit_now input whose output is the snoop's
                # abort masked by the commit, in either polarity
                masked = snoop_abort & ~cn
                masks = []
                for net in sorted(cone):
                    driver = base.driver.get(net)
                    if not driver or not base.is_gate(driver[0]):
                        continue
                    if not (same(bv(net), masked) or same(bv(net), ~masked)):
                        continue
                    for pin, source in base.inputs(driver[0]):
                        if source == commit_now or same(bv(source), cn):
                            masks.append((driver[0], pin, net, True))
                        elif same(bv(source), ~cn):
                            masks.append((driver[0], pin, net, False))
                if not masks:
                    raise ValueError(f"thread {t}: no gate masks the snoop's abort with commit_now")
                not_commit_first = None
                for instance, pin, net, positive in masks:
                    if positive:
                        rewires[(instance, pin)] = commit_first
                    else:
                        if not_commit_first is None:
                            not_commit_first = patch.gate("NAND2x1", {"A": commit_now, "B": sf_net}, f"~commit_first {t}")
                        rewires[(instance, pin)] = not_commit_first
                    report.append(f"thread {t}: snoop mask {instance}.{pin} ({net}) reads "
                                  f"{'commit_first' if positive else 'its complement'}")
                # After the move, late & mask_out is late & ~snoop_abort in the positive polarity
                # (~snoop_abort | commit_first), and late & ~mask_out in the negative one.
                mask_net = masks[0][2]
                mask_is_not_abort = same(bv(mask_net), ~masked)

                # LOOKUP ENABLE: its term active & ~commit_now, where a gate on the way to
                # queue_snoop_aborted reads it, becomes active & ~commit_first = (active & ~commit_now) | late.
                qsa = f"u_conflict.queue_snoop_aborted\\[{t}\\]$_DFF_P_"
                idle = active & ~cn
                idle_pos, idle_neg = find(idle, cone)
                idle_nets = set(idle_pos) | set(idle_neg)
                widened = 0
                for net in idle_pos + idle_neg:
                    replacement = None
                    for instance, pin in sorted(base.loads[net]):
                        if not base.is_gate(instance) or set(base.outputs(instance)) & idle_nets:
                            continue
                        reach = base.fanout(base.outputs(instance), 2000)
                        if reach is None or not any(end == qsa for end, _pin in reach[1]):
                            continue
                        if replacement is None:
                            if net in idle_pos:
                                replacement = patch.gate("OR2x2", {"A": net, "B": late}, f"active and not committing first {t}")
                            elif idle_pos:
                                replacement = patch.gate("NOR2x1", {"A": idle_pos[0], "B": late},
                                                         f"~(active and not committing first) {t}")
                            else:
                                not_late = patch.gate("OR2x2", {"A": not_commit_now, "B": sf_net}, f"~late {t}")
                                replacement = patch.gate("AND2x2", {"A": net, "B": not_late},
                                                         f"~(active and not committing first) {t}")
                        rewires[(instance, pin)] = replacement
                        widened += 1
                        report.append(f"thread {t}: lookup term {instance}.{pin} ({net}) reads "
                                      f"{'active & ~commit_first' if net in idle_pos else 'its complement'}")
                if not widened:
                    raise ValueError(f"thread {t}: no gate on the way to queue_snoop_aborted reads active & ~commit_now")

            # NEXT STATE OF snoop_first: set by a snoop taken since the thread's last update, held
            # while a commit waits, cleared by reset.
            core, odd = divmod(t, 2)
            accepted = port(f"upd{core}_valid") & port(f"upd{core}_ready")
            acc_pos, acc_neg = find(accepted)
            if not acc_pos and not acc_neg:
                raise ValueError(f"update port {core}: no net carries its handshake")
            # Where the base holds the handshake in one polarity alone, one inverter a port makes the other.
            if not acc_pos or not acc_neg:
                if core not in handshake_copies:
                    source = nearest(acc_pos or acc_neg, "u_conflict")
                    handshake_copies[core] = patch.gate("INVx1", {"A": source}, f"update port {core} taken, inverted")
                    report.append(f"update port {core}: handshake inverted from {source}")
                if acc_pos:
                    acc_neg = [handshake_copies[core]]
                else:
                    acc_pos = [handshake_copies[core]]
            # The thread number from behind the port's input buffer: no port may meet logic directly.
            thread_copies = [net for net in find(port(f"upd{core}_thread"))[0] if net not in base_netlist.ports]
            if not thread_copies:
                raise ValueError(f"upd{core}_thread has no buffered copy")
            thread_port = nearest(thread_copies, "u_")
            wait_pos, _ = find(reg(f"u_conflict.wire_wait\\[{t}\\]"))
            commit_pos, _ = find(reg(f"u_conflict.wire_commit\\[{t}\\]"))
            if wait_pos and commit_pos:
                # ~snoop taken | wire_wait & wire_commit
                open_ = patch.gate("AO21x1", {"A1": nearest(wait_pos, "u_conflict"), "A2": nearest(commit_pos, "u_conflict"),
                                              "B": not_snoop_taken}, f"no set {t}")
            else:
                wait, wait_inv = register(f"u_conflict.wire_wait\\[{t}\\]")
                commit, commit_inv = register(f"u_conflict.wire_commit\\[{t}\\]")
                if not (wait_inv and commit_inv):
                    raise ValueError(f"thread {t}: wire registers without QN")
                hold = patch.gate("NOR2x1", {"A": wait, "B": commit}, f"hold {t}")
                open_ = patch.gate("OR2x2", {"A": not_snoop_taken, "B": hold}, f"no set {t}")
            if odd:
                # ~(rst | accepted & thread | ~sf & no set)
                kept = patch.gate("AND2x2", {"A": sf_net, "B": open_}, f"neither set nor kept {t}")
                d = patch.gate("AOI211xp5", {"A1": nearest(acc_pos, "u_conflict"), "A2": thread_port,
                                             "B": nearest(rst_nets, "u_conflict"), "C": kept}, f"snoop_first next {t}")
            else:
                # ~rst & (~accepted | thread) & (sf | ~no set)
                kept = patch.gate("NAND2x1", {"A": sf_net, "B": open_}, f"set or kept {t}")
                d = patch.gate("OA211x2", {"A1": nearest(acc_neg, "u_conflict"), "A2": thread_port,
                                           "B": nearest(nrst_nets, "u_conflict"), "C": kept}, f"snoop_first next {t}")
            patch.connections.append((flop_of[t], "D", d))

            # COMMIT DONE AND EPOCH: tx_committed = commit_now & ~abort (the reset is in both D
            # inputs), and the epoch flips once for a late commit that aborts.
            abort_d = E.pin_net(base_netlist, f"u_conflict.tx_abort\\[{t}\\]$_SDFF_PP0_", "D")
            both = patch.gate("NAND2x1", {"A": committed_d, "B": abort_d}, f"~(commit & abort) {t}")
            done = patch.gate("AND2x2", {"A": committed_d, "B": both}, f"tx_committed {t}")
            rewires[(committed, "D")] = done
            epoch = f"u_conflict.thread_epoch\\[{t}\\]$_SDFF_PP0_"
            epoch_d = E.pin_net(base_netlist, epoch, "D")
            patch.epoch = getattr(patch, "epoch", {})
            patch.epoch[t] = (epoch, epoch_d, both)

        # CHECK AND EPOCH: the epoch is corrected only where the moved masks change it.
        def build():
            flops = [(name, master, reference) for name, master, reference in patch.flops]
            netlist = E.patched_base(base_netlist, patch, flops)
            graph = E.Graph(netlist, cells, constants, {n: n for n in netlist.instances})
            return netlist, graph

        netlist, graph = build()
        values = Values(graph, keys, constants, patterns)
        for t, (epoch, epoch_d, both) in sorted(patch.epoch.items()):
            key = f"pin:{epoch}/D"
            if not same(values(graph.ends[key]), pv(patched.ends[key])):
                fixed = patch.gate("XNOR2xp5", {"A": epoch_d, "B": both}, f"epoch {t}")
                rewires[(epoch, "D")] = fixed
                report.append(f"thread {t}: epoch corrected")
        netlist, graph = build()
        values = Values(graph, keys, constants, patterns)
        wrong = []
        for key, net in sorted(patched.ends.items()):
            if key.startswith("port:") and any(p.match(key[5:]) for p in ignored):
                continue
            if key not in graph.ends:
                raise ValueError(f"end point {key} of the patched netlist is missing in the patched base")
            if not same(values(graph.ends[key]), pv(net)):
                wrong.append(key)
        for line in report:
            print(line)
        if wrong:
            raise ValueError(f"the patched base differs at {len(wrong)} end points: " +
                             ", ".join(k[4:] for k in wrong[:12]))
        print(f"Check: the base with the patch matches the patched netlist at all {len(patched.ends)} end points "
              f"on {patterns.shape[1] * 64} patterns")
        keys_all = sorted(set(graph.leaves.values()) | set(patched.leaves.values()))
        failures = E.check_proof(graph, patched, keys_all, constants, ignored, args.prove, 4)
        # Counterexamples are given by the proof's inputs, and come back as leaf values.
        found = [{keys.index(keys_all[index]): bit for index, bit in assignment.items() if keys_all[index] in keys}
                 for assignment in failures]
        return found, patch

    # A net that matched on the random patterns alone can differ on a rare one, which the proof
    # finds: the patch is derived again with the proof's counterexamples among the patterns.
    extra = []
    for attempt in range(4):
        found, patch = derive(extra)
        if not found:
            break
        print(f"Proof round {attempt + 1}: {len(found)} counterexamples, derived again with them")
        extra += found
    else:
        raise ValueError("the proof still finds a difference after 3 rounds with its counterexamples")
    args_out = SimpleNamespace(out=args.out, base=args.base, patched=args.patched)
    E.write_patch(args_out, patch, patch.flops)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"eco_rewire: {error}", file=sys.stderr)
        sys.exit(1)
