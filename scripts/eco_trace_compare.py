#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from itertools import zip_longest
from pathlib import Path

import testbench

parser = argparse.ArgumentParser(
    description="Run the patched bench on the base RTL (+revision=base) and on the ECO RTL (+revision=eco), "
                "and compare the port traces of the two runs cycle by cycle.")
parser.add_argument("--root", default=".", help="project root")
parser.add_argument("--design", default="design.json",
                    help="design file under the root that gives the bench and the clock period of the grade")
parser.add_argument("--bench", default="build/eco/tb", help="the patched bench folder")
parser.add_argument("--eco-rtl", default="build/eco/rtl", help="the patched RTL folder")
parser.add_argument("--build", default="build/eco_bench_work/make")
parser.add_argument("--run", action="append", metavar="PLUSARGS",
                    help="a run of its own in place of the design's bench runs, repeatable")
parser.add_argument("--name", default="eco-trace-compare", help="name in the result lines")
parser.add_argument("--compare", nargs=2, metavar=("BASE", "ECO"), help="only compare two trace files")
parser.add_argument("--keep", action="store_true", help="keep the traces of identical runs")
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
args = parser.parse_args()

END_PULSE_PORTS = {"tx_abort", "tx_abort_cause", "tx_committed"}


def fail(message):
    print(f"{args.name}: FAIL {message}")
    sys.exit(1)


# TRACES
def threads_of(names, base, eco):
    """Threads whose end pulse ports differ, or None when another port differs."""
    threads = set()
    for index, (one, two) in enumerate(zip(base, eco)):
        if one == two:
            continue
        if names[index] not in END_PULSE_PORTS:
            return None
        changed = int(one, 16) ^ int(two, 16)
        width = 3 if names[index] == "tx_abort_cause" else 1
        threads |= {bit // width for bit in range(changed.bit_length()) if changed >> bit & 1}
    return threads


def compare(base_path, eco_path):
    """Returns (passed, verdict)."""
    names = []
    meetings = {}
    base = testbench.records(base_path, names, meetings)
    eco = testbench.records(eco_path, [], meetings)
    cycles = 0
    for one, two in zip_longest(base, eco):
        if one is None or two is None:
            last = (one or two)[0]
            return False, f"one trace ends before cycle {last}, with no difference before it"
        if one[0] != two[0]:
            return False, f"the traces number their cycles differently ({one[0]} and {two[0]})"
        cycles += 1
        if one[1] == two[1]:
            continue
        cycle = one[0]
        differing = testbench.differing_ports(names, one[1], two[1])
        where = f"first differs in cycle {cycle} ({' '.join(differing)})"
        met = meetings.get(cycle - 1, {})
        threads = threads_of(names, one[1], two[1])
        if not met:
            return False, f"{where}, which is not the pulse of a snoop meeting its thread's commit"
        if threads is None or not threads or not threads <= set(met):
            return False, f"{where}, where a snoop met a commit in cycle {cycle - 1} but other ports or threads differ"
        later = [thread for thread in threads if not met[thread][0]]
        if later:
            return False, (f"{where}, a meeting in cycle {cycle - 1} whose commit was sampled before the snoop "
                           f"was accepted, which both revisions resolve alike")
        detail = ", ".join(f"thread {thread}, snoop accepted in {met[thread][1]}, commit sampled in {met[thread][2]}"
                           for thread in sorted(threads))
        return True, f"{where}, the pulse of a snoop meeting its thread's commit in conflict cycle {cycle - 1} ({detail})"
    if cycles == 0:
        return False, "no port lines in the traces"
    return True, f"identical ({cycles} cycles)"


if args.compare:
    for path in args.compare:
        if not Path(path).is_file():
            fail(f"no trace {path}")
    passed, verdict = compare(*args.compare)
    print(f"{args.compare[0]} against {args.compare[1]}: {verdict}")
    print(f"{args.name}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)

# SOURCES
root = Path(args.root).resolve()
build = Path(args.build).resolve()
bench_dir = (root / args.bench).resolve()
eco_rtl = (root / args.eco_rtl).resolve()
if shutil.which(args.verilator) is None:
    fail(f"{args.verilator} not found")
try:
    design = json.loads((root / args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = args.run or bench["plusargs"]
except (OSError, ValueError, KeyError, IndexError) as error:
    fail(f"cannot read the bench from {root / args.design}: {error}")


def patched(name, folder, patched_folder):
    return patched_folder / name[len(folder) + 1:] if name.startswith(folder + "/") else root / name


models = testbench.macro_models(root, root / "signoff" / f"{design['top']}.toml")
bench_files = [patched(name, "tb", bench_dir) for name in bench["files"] + models]
sources = {
    "base": [root / name for name in design["files"]] + bench_files,
    "eco": [patched(name, "rtl", eco_rtl) for name in design["files"]] + bench_files,
}
if not models:
    fail("no SRAM model in the sign-off configuration")
missing = sorted({str(path) for files in sources.values() for path in files if not path.is_file()})
if missing:
    fail(f"missing sources: {' '.join(missing)}")

# BUILD
# Both revisions build side by side, each with half of the threads.
build.mkdir(parents=True, exist_ok=True)
gate_models = build / "clock_gates.v"
testbench.write_clock_gates([path for revision in sources for path in sources[revision][:len(design["files"])]],
                            gate_models)
jobs = {}
for revision, files in sources.items():
    command = testbench.verilator_command(args.verilator, design, bench, build / revision, max(1, args.threads // 2),
                                          [bench_dir] + [root / folder for folder in design.get("inc", [])])
    log = open(build / f"build_{revision}.log", "w")
    jobs[revision] = (subprocess.Popen(command + [str(path) for path in files] + [str(gate_models)],
                                       stdout=log, stderr=subprocess.STDOUT), log)
for revision, (job, log) in jobs.items():
    job.wait()
    log.close()
    if job.returncode:
        lines = (build / f"build_{revision}.log").read_text().splitlines()
        print("\n".join(lines[-20:]))
        fail(f"the bench did not build on the {revision} RTL, see {build / f'build_{revision}.log'}")
binaries = {revision: build / revision / f"V{bench['top']}" for revision in sources}

# RUNS
# The summary lines of a directed run are shown with its result.
shown = re.compile(r"^(commit against a snoop|  \S+ +j[<=>]k |commit order:|FIGURE )")
failed = []
identical = 0
meeting_first = 0
for entry in runs:
    words, name, stem = testbench.run_name(entry)
    outputs = {}
    processes = {}
    for revision in sources:
        trace = build / f"{stem}.{revision}.trace"
        trace.unlink(missing_ok=True)
        outputs[revision] = (trace, build / f"{stem}.{revision}.log")
        processes[revision] = subprocess.Popen(
            [str(binaries[revision]), *words, f"+revision={revision}", "+trace", f"+period_ns={period}"],
            cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    problems = []
    for revision, process in processes.items():
        traced, text = testbench.finish_traced(process, args.timeout)
        if traced:
            outputs[revision][0].write_text(traced)
        outputs[revision][1].write_text(text)
        if not testbench.bench_passed(text):
            problems.append(f"the {revision} run failed its own checks, see {outputs[revision][1]}")
        for line in text.splitlines():
            if shown.match(line):
                print(f"  {revision:4} {line.strip()}")
    if not problems:
        for revision in sources:
            if not outputs[revision][0].is_file():
                problems.append(f"the {revision} run wrote no trace")
    if problems:
        verdict = "; ".join(problems)
        passed = False
    else:
        passed, verdict = compare(outputs["base"][0], outputs["eco"][0])
        if passed and verdict.startswith("identical"):
            identical += 1
            if not args.keep:
                for revision in sources:
                    outputs[revision][0].unlink()
        elif passed:
            meeting_first += 1
    print(f"{name:64} {verdict}")
    if not passed:
        failed.append(name)

if failed:
    fail(f"{len(failed)} of {len(runs)} runs: {' '.join(failed)}")
print(f"{args.name}: PASS {len(runs)} runs, {identical} identical, "
      f"{meeting_first} first differ at the pulse of a snoop meeting its thread's commit")
