#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def children_map():
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def tree_resident(root):
    children = children_map()
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        pending.extend(children.get(pid, []))
        try:
            with open(f"/proc/{pid}/statm") as handle:
                total += int(handle.read().split()[1]) * PAGE
        except OSError:
            pass
    return total


def machine_used():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True, help="table that gains one line for the run")
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    start = time.time()
    process = subprocess.Popen(command)
    peak_tree = 0
    peak_machine = 0
    while process.poll() is None:
        peak_tree = max(peak_tree, tree_resident(process.pid))
        peak_machine = max(peak_machine, machine_used())
        time.sleep(args.interval)
    seconds = time.time() - start

    # Resident pages are summed over the tree, so shared pages count once per process.
    gib = 1024 ** 3
    new_table = not os.path.exists(args.out)
    with open(args.out, "a") as table:
        if new_table:
            table.write("label\tseconds\ttree_peak_gib\tmachine_peak_gib\texit\n")
        table.write(f"{args.label}\t{seconds:.0f}\t{peak_tree / gib:.2f}\t{peak_machine / gib:.2f}\t{process.returncode}\n")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
