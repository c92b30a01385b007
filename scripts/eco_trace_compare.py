#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from itertools import zip_longest
from pathlib import Path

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
# A T line holds the ports of one clk edge, and an M line a snoop that met its thread's commit in
# one conflict cycle, as the reference model saw it.
def records(path, names, meetings):
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            if fields[:2] == ["#", "T"]:
                names[:] = fields[3:]
            elif fields[0] == "M":
                conflict, thread, first, accepted, sampled = map(int, fields[1:6])
                meetings.setdefault(conflict, {})[thread] = (first, accepted, sampled)
            elif fields[0] == "T":
                yield int(fields[1]), fields[2:]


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
    base = records(base_path, names, meetings)
    eco = records(eco_path, [], meetings)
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
        differing = [names[index] if index < len(names) else f"field{index}"
                     for index, (a, b) in enumerate(zip(one[1], two[1])) if a != b]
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


def macro_models(config):
    """SRAM models of the sign-off configuration and of the files it includes."""
    if not config.is_file():
        return []
    text = tomllib.loads(config.read_text())
    models = [name for macro in text.get("macro", []) for name in macro.get("model", [])]
    for name in text.get("include", []):
        models += macro_models(root / name)
    return models


def patched(name, folder, patched_folder):
    return patched_folder / name[len(folder) + 1:] if name.startswith(folder + "/") else root / name


models = macro_models(root / "signoff" / f"{design['top']}.toml")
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

# CLOCK GATE STAND-IN
# Verilator cannot run the kit's latch primitive, so every clock gate cell that the RTL
# names gets a behavioural model here, outside the repository.
build.mkdir(parents=True, exist_ok=True)
rtl_text = "".join(path.read_text() for revision in sources for path in sources[revision][:len(design["files"])])
gates = sorted(set(re.findall(r"\b(ICG\w*_ASAP7_75t_\w+)\s", rtl_text)))
gate_models = build / "clock_gates.v"
gate_models.write_text("".join(
    f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
    "  reg enabled;\n"
    "  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;\n"
    "  assign GCLK = CLK & enabled;\n"
    "endmodule\n" for name in gates))

# BUILD
# Both revisions build side by side, each with half of the threads.
jobs = {}
for revision, files in sources.items():
    # The bench's test thread compiles to one C++ file of about 17 MB, which took over twenty
    # minutes at -O1 and takes about a minute at -O0, so that optimization stays off.
    command = [args.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--output-split-cfuncs", "1000", "--output-groups", "4", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1",
               "--top-module", bench["top"], "-Mdir", str(build / revision), "-j", str(max(1, args.threads // 2)),
               f"-I{bench_dir}"]
    command += [f"-I{root / folder}" for folder in design.get("inc", [])]
    for name, value in {**design.get("defines", {}), **bench.get("defines", {})}.items():
        command.append(f"+define+{name}={value}")
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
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
    words = [word for word in entry.split() if not word.startswith("+revision=")]
    name = ",".join(word.lstrip("+") for word in words)
    stem = re.sub(r"[^\w=,.-]", "_", name)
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
        try:
            text = process.communicate(timeout=args.timeout)[0]
        except subprocess.TimeoutExpired:
            process.kill()
            text = process.communicate()[0] + f"timed out after {args.timeout} s\n"
        # The bench writes no file: its trace lines come on standard output, marked @trace.
        lines = text.splitlines(keepends=True)
        traced = [line[len("@trace "):] for line in lines if line.startswith("@trace ")]
        text = "".join(line for line in lines if not line.startswith("@trace "))
        if traced:
            outputs[revision][0].write_text("".join(traced))
        outputs[revision][1].write_text(text)
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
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
