#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Mutate the lines that metal/rtl.patch adds to a stepping, all in one build selected by +mutant=N, "
                "run the stepping's own cases on each mutant, and every revision run on each survivor.")
parser.add_argument("--stepping-rtl", default="build/metal/rtl")
parser.add_argument("--revision-rtl", default="rtl")
parser.add_argument("--bench", default="build/metal/tb")
parser.add_argument("--build", default="build/metal/bench", help="the stepping's bench build folder")
parser.add_argument("--out", default="build/metal/mutants")
parser.add_argument("--design", default="design_900.json")
parser.add_argument("--runs", help="design file of the revision's runs")
parser.add_argument("--cases", default="+test=sig_off +seed=1")
parser.add_argument("--name", default="metal-mutants")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--verilator", default="verilator")
parser.add_argument("--only", type=int, action="append", help="run this mutant alone, repeatable")
args = parser.parse_args()

# MUTANTS
# File, text of the line, which of its equal lines, the text replaced, its replacement, and what
# the change means. Each is on a line that the patch adds or changes, or on the use of a changed
# constant.
MERGE = "end else if (sig_off & update_sig_mask[c][t]) begin"
JOIN = "update_abort_any[t] = update_abort_any_base[t] | sig_off_abort[t];"
CAUSE = "update_cause_first[t] = sig_off_first[t] ? CAUSE_CAPACITY : update_cause_first_base[t];"
WRITE = "sig_off <= csr_wdata[2];"
TERM = "sig_off & update_sig_mask[c][t]"
MUTANTS = [
    ("sf_conflict.sv", MERGE, 1, TERM, "update_sig_mask[c][t]", "SIG_OFF ignored, always on"),
    ("sf_conflict.sv", MERGE, 1, TERM, "sig_off", "insert mask dropped"),
    ("sf_conflict.sv", MERGE, 1, TERM, "sig_off | update_sig_mask[c][t]", "AND made OR"),
    ("sf_conflict.sv", MERGE, 1, TERM, "~sig_off & update_sig_mask[c][t]", "SIG_OFF inverted"),
    ("sf_conflict.sv", MERGE, 1, TERM, "sig_off & update_sig_mask[c][t ^ 1]", "the other thread of the core"),
    ("sf_conflict.sv", MERGE, 1, TERM, "sig_off & update_sig_mask[0][t]", "port 0's mask"),
    ("sf_conflict.sv", MERGE, 1, TERM, "1'b0", "never aborts"),
    ("sf_conflict.sv", MERGE, 1, TERM, "sig_off & update_sig_mask[c][t] & ~update_abort_any_base[t]",
     "a later port's abort takes the cause"),
    ("sf_conflict.sv", MERGE, 1, "end else if (", "end if (", "else dropped, so the sig mask overrides the port's own cause"),
    ("sf_conflict.sv", "sig_off_first[t] = 1'b0;", 2, "1'b0", "sig_off_first[t]",
     "an earlier port's abort leaves CAPACITY"),
    ("sf_conflict.sv", "sig_off_abort[t] = 1'b1;", 1, "1'b1", "1'b0", "abort flag not set"),
    ("sf_conflict.sv", "sig_off_first[t] = 1'b1;", 1, "1'b1", "1'b0", "CAPACITY never first"),
    ("sf_conflict.sv", JOIN, 1, "update_abort_any_base[t] | sig_off_abort[t]", "update_abort_any_base[t]",
     "term left out of the merge"),
    ("sf_conflict.sv", JOIN, 1, "update_abort_any_base[t] | sig_off_abort[t]",
     "update_abort_any_base[t] & sig_off_abort[t]", "merge OR made AND"),
    ("sf_conflict.sv", CAUSE, 1, "CAUSE_CAPACITY", "CAUSE_WRITE_SET_EVICTED", "cause WRITE_SET_EVICTED"),
    ("sf_conflict.sv", CAUSE, 1, "sig_off_first[t]", "sig_off_abort[t]", "CAPACITY over every port's cause"),
    ("sf_csr.sv", "read_value = STEPPING_ID;", 1, "STEPPING_ID", "ID_VALUE", "ID of the revisions"),
    ("sf_csr.sv", "sig_off <= 1'b0;", 1, "1'b0", "1'b1", "reset value 1"),
    ("sf_csr.sv", WRITE, 1, "csr_wdata[2]", "csr_wdata[1]", "written from bit 1"),
    ("sf_csr.sv", WRITE, 1, "csr_wdata[2]", "csr_wdata[0]", "written from bit 0"),
    ("sf_csr.sv", WRITE, 1, "csr_wdata[2]", "sig_off", "never written"),
    ("sf_csr.sv", WRITE, 1, "csr_wdata[2]", "csr_wdata[2] | sig_off", "cannot be cleared"),
    ("sf_csr.sv", WRITE, 1, "csr_wdata[2]", "csr_wdata[2] & ~csr_wdata[1]", "dropped by a clear"),
    ("sf_csr.sv", WRITE, 1, "csr_wdata[2]", "csr_wdata[2] & csr_wdata[0]", "set only with counting on"),
    ("sf_csr.sv", "read_value[2] = sig_off;", 1, "sig_off", "1'b0", "bit 2 reads 0"),
    ("sf_csr.sv", "read_value[2] = sig_off;", 1, "sig_off", "count_enable", "bit 2 reads the count enable"),
    ("sf_csr.sv", "if (csr_addr == ADDR_CONTROL) begin", 1, "ADDR_CONTROL", "ADDR_STATUS", "read back at STATUS"),
    ("frome_sf.sv", ".sig_off               (sig_off),", 1, "(sig_off)", "(1'b0)", "conflict unit's input tied to 0"),
]


def fail(message):
    print(f"{args.name}: FAIL {message}")
    sys.exit(1)


# SCHEMA
# Every mutated line selects its text by +mutant=N at run time, so one build serves all mutants.
out = Path(args.out)
rtl = out / "rtl"
shutil.rmtree(rtl, ignore_errors=True)
shutil.copytree(args.stepping_rtl, rtl)
choices = {}
for number, (name, text, which, old, new, _) in enumerate(MUTANTS, 1):
    lines = (rtl / name).read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip() == text]
    if len(found) < which:
        fail(f"no line '{text}' (number {which}) in {args.stepping_rtl}/{name}")
    choices.setdefault((name, found[which - 1], old), []).append((number, new))
# The conditional mutants of a line go in first. A dropped else then wraps the condition that
# they leave, since a keyword cannot sit in a conditional.
for (name, index, old), picks in sorted(choices.items(), key=lambda item: item[0][2].endswith("(")):
    path = rtl / name
    lines = path.read_text().splitlines(keepends=True)
    line = lines[index]
    if line.count(old) != 1:
        fail(f"'{old}' is not once in line {index + 1} of {name}")
    if old == "end else if (":
        number = picks[0][0]
        condition = line[line.index(old) + len(old):line.rindex(") begin")]
        line = (line[:line.index(old)] + f"end if (((metal_mutant == {number}) || !update_abort[c][t]) && ({condition})) begin\n")
    else:
        expression = f"({old})"
        for number, new in reversed(picks):
            expression = f"((metal_mutant == {number}) ? ({new}) : {expression})"
        line = line.replace(old, expression, 1)
    lines[index] = line
    path.write_text("".join(lines))
for name in sorted({name for name, *_ in MUTANTS}):
    path = rtl / name
    text = path.read_text()
    end = re.search(r"^\);\n", text, re.MULTILINE)
    text = (text[:end.end()] + "\n  int metal_mutant = 0;\n  initial void'($value$plusargs(\"mutant=%d\", metal_mutant));\n"
            + text[end.end():])
    path.write_text(text)

# RUNS
# The stepping's own cases on every mutant, then every revision run on each survivor, with the
# port traces compared against the revision's RTL.
compare = [sys.executable, "scripts/metal_trace_compare.py", "--design", args.design, "--bench", args.bench,
           "--stepping-rtl", str(rtl), "--build", args.build, "--tag", "mutants", "--verilator", args.verilator,
           "--threads", str(args.threads)]


def run(number, full):
    command = compare + ["--out", str(out / f"mutant_{number}"), "--name", f"mutant {number}"]
    if full:
        command += ["--revision-rtl", args.revision_rtl] + (["--runs", args.runs] if args.runs else [])
        for entry in json.loads(Path(args.runs or args.design).read_text())["bench"]["plusargs"]:
            command += ["--run", f"{entry} +mutant={number}"]
    else:
        command += ["--run", f"{args.cases} +mutant={number}"]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    (out / f"mutant_{number}.{'full' if full else 'cases'}.txt").write_text(text)
    return result.returncode == 0, time.time() - started, text


numbers = args.only or range(len(MUTANTS) + 1)
rows = []
for number in numbers:
    passed, seconds, text = run(number, False)
    if number == 0:
        if not passed:
            print(text[-3000:])
            fail("the unmutated stepping fails its own cases")
        print(f"{args.name}: the unmutated stepping passes its own cases in {seconds:.0f} s")
        continue
    name, text_line, _, old, new, meaning = MUTANTS[number - 1]
    verdict = "killed by the stepping's cases"
    if passed:
        passed, more, text = run(number, True)
        seconds += more
        verdict = "survived every run" if passed else "killed by the revision runs"
    first = next((line for line in text.splitlines() if line.startswith("ERROR") or "FAIL" in line), "")
    logs = sorted((out / f"mutant_{number}").glob("*.stepping.log"))
    for log in logs:
        errors = [line for line in log.read_text().splitlines() if line.startswith("ERROR")]
        if errors:
            first = errors[0]
            break
    rows.append((number, name, meaning, verdict, seconds, first))
    print(f"{number:3} {name:15} {meaning:58} {verdict:30} {seconds:5.0f} s  {first[:160]}")

survivors = [row for row in rows if row[3] == "survived every run"]
print(f"{args.name}: {len(rows) - len(survivors)} of {len(rows)} mutants killed"
      + (f", survivors {' '.join(str(row[0]) for row in survivors)}" if survivors else ""))
sys.exit(1 if survivors else 0)
