#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import testbench

parser = argparse.ArgumentParser(description="Compare the bench's TRACE digests with the recorded ones.")
parser.add_argument("--root", default=".", help="project root that holds design.json")
parser.add_argument("--build", default="build/frome_sf/trace_match")
parser.add_argument("--reference", default="tests/cases/trace_digests.txt")
parser.add_argument("--record", action="store_true", help="write the reference instead of comparing")
parser.add_argument("--rtl-revision", metavar="REV",
                    help="build with the RTL of this git revision, read into the build folder, in place of the work tree's")
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
args = parser.parse_args()


def fail(message):
    print(f"trace-match: FAIL {message}")
    sys.exit(1)


def digest_of(names, folder=None):
    return testbench.digest_of((folder or root) / name for name in names)


root = Path(args.root).resolve()
build = Path(args.build).resolve()
reference = Path(args.reference)
if not args.record and not reference.is_file():
    fail(f"no reference file {reference}, run make trace-record")
if shutil.which(args.verilator) is None:
    fail(f"{args.verilator} not found")
try:
    design = json.loads((root / "design.json").read_text())
    bench = design["bench"]
    plusargs = bench["plusargs"]
    period = design["clocks"][0]["period_ns"]
except (OSError, ValueError, KeyError, IndexError) as error:
    fail(f"cannot read the bench from {root / 'design.json'}: {error}")

config = root / "signoff" / f"{design['top']}.toml"
if not config.is_file():
    fail(f"no sign-off configuration {config}")
models = testbench.macro_models(root, config)
if not models:
    fail(f"no macro model in {config} or the files that it includes")
# RTL OF A REVISION
# Each RTL file is read from git into the build folder, so the work tree's RTL takes no part.
build.mkdir(parents=True, exist_ok=True)
rtl_root = root
revision_name = None
if args.rtl_revision:
    revision_name = testbench.short_revision(root, args.rtl_revision)
    if revision_name is None:
        fail(f"no revision {args.rtl_revision} in {root}")
    files, lacking = testbench.revision_files(root, revision_name, design["files"])
    if lacking:
        fail(f"revision {revision_name} has no {lacking}")
    rtl_root = build / f"rtl_{revision_name}"
    shutil.rmtree(rtl_root, ignore_errors=True)
    testbench.write_files(rtl_root, files)

missing = [name for name in bench["files"] + models if not (root / name).exists()]
missing += [name for name in design["files"] if not (rtl_root / name).exists()]
if missing:
    fail(f"missing sources: {' '.join(missing)}")

# BUILD
gate_models = build / "clock_gates.v"
testbench.write_clock_gates([rtl_root / name for name in design["files"]], gate_models)
sources = [str(rtl_root / name) for name in design["files"]]
sources += [str(root / name) for name in models + bench["files"]] + [str(gate_models)]
command = testbench.verilator_command(args.verilator, design, bench, build / "obj", args.threads,
                                      [root / folder for folder in design.get("inc", []) + bench.get("inc", [])])
log = build / "build.log"
with open(log, "w") as output:
    if subprocess.run(command + sources, stdout=output, stderr=subprocess.STDOUT).returncode:
        print("".join(log.read_text().splitlines(keepends=True)[-20:]), end="")
        fail(f"the bench did not build, see {log}")
binary = build / "obj" / f"V{bench['top']}"

# A digest moves with the stimulus too, so the reference notes the sources it came from.
included = sorted(str(path.relative_to(root)) for folder in bench.get("inc", [])
                  for path in (root / folder).glob("*.svh"))
sources_now = {"rtl": digest_of(design["files"], rtl_root), "bench": digest_of(bench["files"] + models + included)}

# RUNS
digests = {}
passed = {}
for entry in plusargs:
    _, name, stem = testbench.run_name(entry)
    run_log = build / f"{stem}.log"
    try:
        result = subprocess.run([str(binary), *entry.split(), f"+period_ns={period}"], cwd=root,
                                capture_output=True, text=True, timeout=args.timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = f"timed out after {args.timeout} s\n"
    run_log.write_text(text)
    traces = re.findall(r"^TRACE ([0-9a-fA-F]+)\s*$", text, re.MULTILINE)
    digests[name] = traces[-1].lower() if traces else None
    passed[name] = testbench.bench_passed(text)

# RECORD
if args.record:
    lost = [name for name, digest in digests.items() if digest is None or not passed[name]]
    if lost:
        fail(f"not recorded, these runs failed or printed no TRACE line: {' '.join(lost)}")
    revision = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True).stdout.strip() or "unknown"
    rtl_from = f"the RTL of revision {revision_name}" if revision_name else "the work tree's RTL"
    lines = ["# Generated by 'make trace-record' (scripts/trace_match.py). Do not edit.",
             f"# The bench of the work tree at {revision} ran on {rtl_from}.",
             f"# recorded at {revision}, sources rtl {sources_now['rtl']} bench {sources_now['bench']}",
             *(f"{name} {digest}" for name, digest in digests.items())]
    reference.parent.mkdir(parents=True, exist_ok=True)
    reference.write_text("\n".join(lines) + "\n")
    for name, digest in digests.items():
        print(f"{name:64} {digest}")
    print(f"trace-record: {len(digests)} digests written to {reference}")
    sys.exit(0)

# COMPARE
expected = {}
sources_then = {}
for line in reference.read_text().splitlines():
    if line.startswith("#"):
        sources_then.update(re.findall(r"\b(rtl|bench) ([0-9a-f]+)", line))
    elif line.strip():
        fields = line.split()
        if len(fields) != 2:
            fail(f"unreadable line in {reference}: {line}")
        expected[fields[0]] = fields[1].lower()
differ = []
for name, digest in digests.items():
    if digest is None:
        verdict = "no TRACE line"
    elif name not in expected:
        verdict = "not in the reference"
    elif digest != expected[name]:
        verdict = f"differs, reference {expected[name]}"
    else:
        verdict = "match"
    if verdict != "match":
        differ.append(name)
    print(f"{name:64} {digest or '-':16} {verdict}{'' if passed[name] else ' (bench failed)'}")
for name in expected:
    if name not in digests:
        differ.append(name)
        print(f"{name:64} {'-':16} in the reference, not run")
for kind in ("rtl", "bench"):
    if sources_then.get(kind) != sources_now[kind]:
        print(f"note: the {kind} sources differ from those of the reference")
if differ:
    fail(f"{len(differ)} of {len(expected | digests)} runs differ: {' '.join(differ)}")
print(f"trace-match: PASS {len(digests)} runs match {reference}")
