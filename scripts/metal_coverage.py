#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Run a metal stepping's bench with line coverage and report the coverage points on the lines "
                "that metal/rtl.patch adds or changes.")
parser.add_argument("--stepping-rtl", default="build/metal/rtl")
parser.add_argument("--revision-rtl", default="rtl", help="the revision's RTL, to find the new lines")
parser.add_argument("--bench", default="build/metal/tb")
parser.add_argument("--build", default="build/metal/bench")
parser.add_argument("--out", default="build/metal/coverage")
parser.add_argument("--design", default="design_900.json")
parser.add_argument("--runs", help="design file of the revision's runs")
parser.add_argument("--cases", default="+test=sig_off +seed=1")
parser.add_argument("--name", default="metal-coverage")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--report-only", action="store_true", help="report from the annotation of the last run")
args = parser.parse_args()


def fail(message):
    print(f"{args.name}: FAIL {message}")
    sys.exit(1)


# RUNS
# Every revision run and the stepping's own cases, on the stepping built with coverage
out = Path(args.out)
runs = json.loads(Path(args.runs or args.design).read_text())["bench"]["plusargs"] + [args.cases]
if not args.report_only:
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    command = [sys.executable, "scripts/metal_trace_compare.py", "--design", args.design, "--bench", args.bench,
               "--stepping-rtl", args.stepping_rtl, "--build", args.build, "--out", str(out / "runs"), "--coverage",
               "--name", args.name, "--verilator", args.verilator, "--threads", str(args.threads)]
    for entry in runs:
        command += ["--run", entry]
    if subprocess.run(command).returncode:
        fail("a run failed on the coverage build")
    points = sorted((out / "runs").glob("*.coverage.dat"))
    if len(points) != len(runs):
        fail(f"{len(points)} coverage files for {len(runs)} runs")
    tool = shutil.which(args.verilator + "_coverage") or "verilator_coverage"
    merged = out / "merged.dat"
    subprocess.run([tool, "--write", str(merged), *map(str, points)], check=True, capture_output=True)
    subprocess.run([tool, "--annotate", str(out / "annotated"), "--annotate-all", "--annotate-points", str(merged)],
                   check=True, capture_output=True)


# NEW LINES
def new_lines(revision, stepping):
    shown = subprocess.run(["diff", str(revision), str(stepping)], capture_output=True, text=True).stdout
    numbers = []
    for found in re.finditer(r"^\d+(?:,\d+)?[ac](\d+)(?:,(\d+))?$", shown, re.MULTILINE):
        first = int(found.group(1))
        numbers += range(first, int(found.group(2) or first) + 1)
    return numbers


# Each source line of an annotated file is shown with the count of its points, or none, and the
# points that --annotate-points lists follow it, marked + when hit and - when not.
def annotated(path):
    lines = []
    for text in path.read_text().splitlines():
        point = re.match(r"^([+-])(\d+)\s+point: (.*)$", text)
        if point:
            lines[-1][1].append((int(point.group(2)), point.group(3)))
            continue
        if not re.match(r"^//\s+// verilator_coverage annotation", text):
            lines.append((text, []))
    return lines


total = 0
hit = 0
rows = []
for stepping in sorted(Path(args.stepping_rtl).glob("*.sv")):
    numbers = new_lines(Path(args.revision_rtl) / stepping.name, stepping)
    if not numbers:
        continue
    found = list((out / "annotated").rglob(stepping.name))
    if not found:
        # Verilator annotates only files with coverage points, and wiring has none
        print(f"{stepping.name:16} lines {' '.join(map(str, numbers))}: no coverage points")
        continue
    lines = annotated(found[0])
    source = stepping.read_text().splitlines()
    if len(lines) < len(source) or any(line.strip() and line.strip() not in lines[index][0]
                                         for index, line in enumerate(source)):
        fail(f"the annotated {stepping.name} does not follow its source line by line")
    for number in numbers:
        text, marks = lines[number - 1]
        for count, comment in marks:
            kind = re.search(r"comment=(\w+)", comment)
            total += 1
            hit += count > 0
            rows.append((stepping.name, number, kind.group(1) if kind else "point", count, source[number - 1].strip()))

for name, number, kind, count, text in rows:
    print(f"{name:16} {number:4}  {kind:8} {count:8}  {text[:90]}")
print(f"{args.name}: {hit} of {total} coverage points on the new lines hit, over {len(runs)} runs")
sys.exit(0 if hit == total and total > 0 else 1)
