#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from itertools import zip_longest
from pathlib import Path

import testbench

parser = argparse.ArgumentParser(
    description="Run the metal stepping's bench on a revision's RTL and on the stepping's RTL (+stepping=metal), "
                "and compare the port traces of the two runs cycle by cycle.")
parser.add_argument("--root", default=".", help="project root")
parser.add_argument("--design", default="design_900.json", help="design file of the grade, for the clock period")
parser.add_argument("--runs", help="design file whose bench runs are compared, the grade's design file by default")
parser.add_argument("--bench", default="build/metal/tb", help="the patched bench folder")
parser.add_argument("--revision-rtl", help="the revision's RTL folder; without it the runs use the stepping alone")
parser.add_argument("--stepping-rtl", default="build/metal/rtl", help="the stepping's RTL folder")
parser.add_argument("--build", default="build/metal/bench", help="folder of the builds")
parser.add_argument("--out", help="folder of the traces and logs, the build folder by default")
parser.add_argument("--run", action="append", metavar="PLUSARGS",
                    help="a run of its own in place of the design's bench runs, repeatable")
parser.add_argument("--name", default="metal-trace-compare", help="name in the result lines")
parser.add_argument("--coverage", action="store_true", help="build the stepping with line coverage")
parser.add_argument("--tag", help="suffix of the stepping's build folder, for a build of other sources beside it")
parser.add_argument("--compare", nargs=2, metavar=("REVISION", "STEPPING"), help="only compare two trace files")
parser.add_argument("--keep", action="store_true", help="keep the traces of identical runs")
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
args = parser.parse_args()

ID = {"revision": "5f01", "stepping": "5f02"}


def fail(message):
    print(f"{args.name}: FAIL {message}")
    sys.exit(1)


# TRACES
# A C line holds the ports at one clk edge and an R line those of the ring at one ring_clk edge.
def records(path):
    names = {}
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "#":
                names[fields[1]] = fields[2:]
            elif fields and fields[0] in ("C", "R"):
                yield fields[0], fields[1], fields[2:], names.get(fields[0], [])


def id_word(names, header, one, two):
    """The one field that differs is ring_out_data, and it carries the ID of a read response."""
    differing = [index for index, (a, b) in enumerate(zip(one, two)) if a != b]
    if len(differing) != 1 or names[differing[0]] != "ring_out_data":
        return False
    if (one[differing[0]], two[differing[0]]) != (ID["revision"], ID["stepping"]):
        return False
    # Word 0 of a read response of address 0x00 with no error leaves just before the data word.
    return header is not None and header[1] == "1" and int(header[0], 16) & 0xC1FF == 0x8000


def compare(revision_path, stepping_path):
    """Returns (passed, verdict)."""
    lines = 0
    id_lines = 0
    word = {}
    header = {}
    for one, two in zip_longest(records(revision_path), records(stepping_path)):
        if one is None or two is None:
            kind, cycle = (one or two)[:2]
            return False, f"one trace ends before {kind} {cycle}, with no difference before it"
        if one[:2] != two[:2]:
            return False, f"the traces step differently ({' '.join(one[:2])} and {' '.join(two[:2])})"
        kind, cycle, values, names = one
        lines += 1
        # The ring word as the revision shows it, and the word that left before it
        now = (values[names.index("ring_out_data")], values[names.index("ring_out_valid")])
        if word.get(kind) != now:
            header[kind] = word.get(kind)
            word[kind] = now
        if values != two[2]:
            if not id_word(names, header.get(kind), values, two[2]):
                differing = [names[i] if i < len(names) else f"field{i}"
                             for i, (a, b) in enumerate(zip(values, two[2])) if a != b]
                clock = "clk" if kind == "C" else "ring_clk"
                return False, f"first differs at {clock} edge {cycle} ({' '.join(differing)})"
            id_lines += 1
    if lines == 0:
        return False, "no port lines in the traces"
    return True, f"same ports at {lines} edges, apart from the ID read data at {id_lines} of them"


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
out = Path(args.out).resolve() if args.out else build
bench_dir = (root / args.bench).resolve()
if shutil.which(args.verilator) is None:
    fail(f"{args.verilator} not found")
try:
    design = json.loads((root / args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    listed = json.loads((root / (args.runs or args.design)).read_text())
    bench = listed["bench"]
    runs = args.run or bench["plusargs"]
except (OSError, ValueError, KeyError, IndexError) as error:
    fail(f"cannot read the bench from {args.design} or {args.runs}: {error}")

models = testbench.macro_models(root, root / "signoff" / f"{design['top']}.toml")
if not models:
    fail("no SRAM model in the sign-off configuration")
bench_files = [bench_dir / Path(name).name for name in bench["files"]] + [root / name for name in models]
folders = {"stepping": (root / args.stepping_rtl).resolve()}
if args.revision_rtl:
    folders = {"revision": (root / args.revision_rtl).resolve(), **folders}
sources = {side: [folder / Path(name).name for name in listed["files"]] + bench_files
           for side, folder in folders.items()}
missing = sorted({str(path) for files in sources.values() for path in files if not path.is_file()})
if missing:
    fail(f"missing sources: {' '.join(missing)}")

# BUILD
# Both sides build at once, each with half of the threads. A side whose sources and command are
# those of its last build is not built again, so the grades and targets of a stepping share it.
build.mkdir(parents=True, exist_ok=True)
gate_models = build / "clock_gates.v"
testbench.write_clock_gates([path for side in sources for path in sources[side][:len(listed["files"])]], gate_models)
started = time.time()
jobs = {}
for side, files in sources.items():
    tag = args.tag or ("coverage" if args.coverage else "")
    folder = build / (f"obj_{side}_{tag}" if tag and side == "stepping" else f"obj_{side}")
    command = testbench.verilator_command(args.verilator, design, bench, folder,
                                          max(1, args.threads // len(sources)), [bench_dir])
    if args.coverage and side == "stepping":
        command.append("--coverage-line")
    command += [str(path) for path in files] + [str(gate_models)]
    included = sorted(bench_dir.glob("*.svh"))
    jobs_at = command.index("-j")
    kept = command[:jobs_at] + command[jobs_at + 2:]
    stamp = hashlib.sha256("\n".join(kept).encode() + testbench.digest_of(files + included + [gate_models]).encode()).hexdigest()
    binary = folder / f"V{bench['top']}"
    if binary.is_file() and (folder / "stamp").is_file() and (folder / "stamp").read_text() == stamp:
        jobs[side] = (None, None, binary, stamp)
        continue
    (folder / "stamp").unlink(missing_ok=True)
    log = open(folder.with_suffix(".log"), "w")
    jobs[side] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, binary, stamp)
for side, (job, log, binary, stamp) in jobs.items():
    if job is None:
        continue
    job.wait()
    log.close()
    if job.returncode:
        print("\n".join(binary.parent.with_suffix(".log").read_text().splitlines()[-20:]))
        fail(f"the bench did not build on the {side} RTL, see {binary.parent.with_suffix('.log')}")
    (binary.parent / "stamp").write_text(stamp)
binaries = {side: jobs[side][2] for side in sources}
built = [side for side in jobs if jobs[side][0] is not None]
print(f"{args.name}: {'built ' + ' and '.join(built) if built else 'builds up to date'} in {time.time() - started:.0f} s")

# RUNS
out.mkdir(parents=True, exist_ok=True)
# The summary lines of the stepping's own cases are shown with the result.
shown = re.compile(r"^(sig off|FIGURE )")
failed = []
for entry in runs:
    words, name, stem = testbench.run_name(entry)
    words = [word for word in entry.split() if not word.startswith("+stepping=")]
    outputs = {}
    processes = {}
    started = time.time()
    for side in sources:
        trace = out / f"{stem}.{side}.trace"
        trace.unlink(missing_ok=True)
        outputs[side] = (trace, out / f"{stem}.{side}.log")
        extra = ["+stepping=metal"] if side == "stepping" else []
        if args.revision_rtl:
            extra.append("+port_trace")
        if args.coverage and side == "stepping":
            extra.append(f"+verilator+coverage+file+{out / (stem + '.coverage.dat')}")
        processes[side] = subprocess.Popen([str(binaries[side]), *words, *extra, f"+period_ns={period}"],
                                           cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    problems = []
    for side, process in processes.items():
        try:
            text = process.communicate(timeout=args.timeout)[0]
        except subprocess.TimeoutExpired:
            process.kill()
            text = process.communicate()[0] + f"timed out after {args.timeout} s\n"
        # The bench writes no file: its trace lines come on standard output, marked @trace.
        lines = text.splitlines(keepends=True)
        if args.revision_rtl:
            outputs[side][0].write_text("".join(line[len("@trace "):] for line in lines if line.startswith("@trace ")))
        text = "".join(line for line in lines if not line.startswith("@trace "))
        outputs[side][1].write_text(text)
        if not testbench.bench_passed(text):
            problems.append(f"the {side} run failed its own checks, see {outputs[side][1]}")
        for line in text.splitlines():
            if shown.match(line):
                print(f"  {line.strip()}")
    seconds = time.time() - started
    if problems:
        passed, verdict = False, "; ".join(problems)
    elif not args.revision_rtl:
        passed, verdict = True, "passed"
    else:
        absent = [side for side in sources if not outputs[side][0].is_file()]
        if absent:
            passed, verdict = False, f"no trace from the {' and '.join(absent)} run"
        else:
            passed, verdict = compare(outputs["revision"][0], outputs["stepping"][0])
            if passed and not args.keep:
                for side in sources:
                    outputs[side][0].unlink()
    print(f"{name:56} {seconds:5.0f} s  {verdict}")
    if not passed:
        failed.append(name)

if failed:
    fail(f"{len(failed)} of {len(runs)} runs: {' '.join(failed)}")
if args.revision_rtl:
    print(f"{args.name}: PASS {len(runs)} runs with the same port traces on both RTLs, apart from the ID read")
else:
    print(f"{args.name}: PASS {len(runs)} runs on the stepping")
