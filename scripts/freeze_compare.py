#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from itertools import zip_longest
from pathlib import Path

import testbench

parser = argparse.ArgumentParser(
    description="Run the traced bench on the work tree's RTL and on the RTL of the freeze revision at one clk "
                "period, and require identical port traces in every cycle of every run.")
parser.add_argument("--root", default=".", help="project root that holds design.json")
parser.add_argument("--bench", default="build/eco/tb", help="the bench folder with the port trace (+trace)")
parser.add_argument("--revision", default="9926252", help="git revision of the RTL freeze")
parser.add_argument("--period", default="1.111", help="clk period in ns")
parser.add_argument("--build", default="build/freeze_compare")
parser.add_argument("--run", action="append", metavar="PLUSARGS",
                    help="a run of its own in place of the design's bench runs, repeatable")
parser.add_argument("--name", default="freeze-compare", help="name in the result lines")
parser.add_argument("--keep", action="store_true", help="keep the traces of identical runs")
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
args = parser.parse_args()


def fail(message):
    print(f"{args.name}: FAIL {message}")
    sys.exit(1)


# SOURCES
root = Path(args.root).resolve()
build = Path(args.build).resolve()
bench_dir = (root / args.bench).resolve()
if shutil.which(args.verilator) is None:
    fail(f"{args.verilator} not found")
try:
    float(args.period)
    design = json.loads((root / "design.json").read_text())
    bench = design["bench"]
    runs = args.run or bench["plusargs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the bench from {root / 'design.json'}, or the period {args.period}: {error}")

models = testbench.macro_models(root, root / "signoff" / f"{design['top']}.toml")
if not models:
    fail("no SRAM model in the sign-off configuration")
bench_files = [bench_dir / name[len("tb/"):] if name.startswith("tb/") else root / name
               for name in bench["files"]] + [root / name for name in models]
includes = [bench_dir] + [root / folder for folder in design.get("inc", [])]
missing = [str(path) for path in bench_files if not path.is_file()]
missing += [name for name in design["files"] if not (root / name).is_file()]
if missing:
    fail(f"missing sources: {' '.join(missing)}")

revision = testbench.short_revision(root, args.revision)
if revision is None:
    fail(f"no revision {args.revision} in {root}")
# The freeze's own file list is taken, so that a later revision may split or add RTL files.
try:
    listed, _ = testbench.revision_files(root, revision, ["design.json"])
    freeze_names = json.loads(listed["design.json"])["files"]
except (TypeError, ValueError, KeyError):
    fail(f"no file list in design.json of revision {revision}")
freeze_files, lacking = testbench.revision_files(root, revision, freeze_names)
if lacking:
    fail(f"revision {revision} has no {lacking}")

# BUILD FOLDERS
# The freeze build is kept in a folder named by the digest of everything that goes into it, and
# is reused while that digest holds. The work tree's RTL is built again on every call.
build.mkdir(parents=True, exist_ok=True)
threads = max(1, args.threads)
version = subprocess.run([args.verilator, "--version"], capture_output=True, text=True).stdout
command = testbench.verilator_command(args.verilator, design, bench, "obj", 1, includes)
fingerprint = hashlib.sha256()
for part in [version.encode(), " ".join(command).encode(), *freeze_files.values(),
             *(path.read_bytes() for path in bench_files),
             *(path.read_bytes() for path in sorted(bench_dir.glob("*.svh")))]:
    fingerprint.update(hashlib.sha256(part).digest())
freeze_dir = build / f"freeze_{revision}_{fingerprint.hexdigest()[:16]}"
work_dir = build / "work"
folders = {"freeze": freeze_dir, "work": work_dir}
binaries = {label: folder / "obj" / f"V{bench['top']}" for label, folder in folders.items()}
cached = (freeze_dir / "built").is_file() and binaries["freeze"].is_file()

if not cached:
    for stale in build.glob("freeze_*"):
        shutil.rmtree(stale)
    testbench.write_files(freeze_dir / "rtl", freeze_files)
work_dir.mkdir(exist_ok=True)
rtl = {"freeze": [freeze_dir / "rtl" / name for name in freeze_names],
       "work": [root / name for name in design["files"]]}

# BUILD
# The two builds share the threads when the freeze build is not cached.
pending = ["work"] if cached else ["freeze", "work"]
jobs = {}
for label in pending:
    folder = folders[label]
    gate_models = folder / "clock_gates.v"
    testbench.write_clock_gates(rtl[label], gate_models)
    command = testbench.verilator_command(args.verilator, design, bench, folder / "obj",
                                          max(1, threads // len(pending)), includes)
    sources = [str(path) for path in rtl[label] + bench_files + [gate_models]]
    log = open(folder / "build.log", "w")
    jobs[label] = (subprocess.Popen(command + sources, stdout=log, stderr=subprocess.STDOUT), log)
for label, (job, log) in jobs.items():
    job.wait()
    log.close()
    if job.returncode:
        lines = (folders[label] / "build.log").read_text().splitlines()
        print("\n".join(lines[-20:]))
        fail(f"the bench did not build on the {label} RTL, see {folders[label] / 'build.log'}")
(freeze_dir / "built").write_text(f"{revision}\n")
print(f"freeze RTL of {revision}: {'cached build' if cached else 'built'} in {freeze_dir}")


# COMPARE
def compare(freeze_trace, work_trace):
    """Returns (passed, verdict)."""
    names = []
    cycles = 0
    for one, two in zip_longest(testbench.records(freeze_trace, names, {}), testbench.records(work_trace, [], {})):
        if one is None or two is None:
            shorter = "freeze" if one is None else "work tree"
            return False, f"the {shorter} trace ends after {cycles} cycles, the other goes on"
        if one[0] != two[0]:
            return False, f"the traces number their cycles differently ({one[0]} and {two[0]})"
        if one[1] != two[1]:
            return False, f"first differs in cycle {one[0]} ({' '.join(testbench.differing_ports(names, one[1], two[1]))})"
        cycles += 1
    if cycles == 0:
        return False, "no port lines in the traces"
    return True, f"identical ({cycles} cycles)"


# RUNS
failed = []
first = None
for entry in runs:
    words, name, stem = testbench.run_name(entry)
    processes = {label: subprocess.Popen(
                     [str(binaries[label]), *words, "+revision=base", "+trace", f"+period_ns={args.period}"],
                     cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                 for label in folders}
    traces = {label: build / f"{stem}.{label}.trace" for label in folders}
    missing = []
    broken = []
    for label, process in processes.items():
        traced, text = testbench.finish_traced(process, args.timeout)
        traces[label].write_text(traced)
        (build / f"{stem}.{label}.log").write_text(text)
        if not traced:
            missing.append(f"the {label} run wrote no trace, see {build / f'{stem}.{label}.log'}")
        if not testbench.bench_passed(text):
            broken.append(label)
    # A run that stops early leaves a short trace that may still match, so the bench's own
    # verdict must pass on both RTLs as well.
    if missing:
        passed, verdict = False, "; ".join(missing)
    else:
        passed, verdict = compare(traces["freeze"], traces["work"])
    if broken:
        passed = False
        verdict += f", and the bench failed its own checks on the {' and '.join(broken)} RTL"
    if passed and not args.keep:
        for path in traces.values():
            path.unlink()
    print(f"{name:64} {verdict}")
    if not passed:
        failed.append(name)
        first = first or f"{name}: {verdict}"

if failed:
    fail(f"{len(failed)} of {len(runs)} runs differ from the RTL of {revision} at {args.period} ns, "
         f"the first in {first}")
print(f"{args.name}: PASS {len(runs)} runs at {args.period} ns, every port identical in every cycle "
      f"on the work tree's RTL and the RTL of {revision}")
