import hashlib
import re
import subprocess
import tomllib
from pathlib import Path


# MACRO MODELS
# The configuration and the files that it includes, since the macros stand in a common file.
def macro_models(root, config):
    if not config.is_file():
        return []
    text = tomllib.loads(config.read_text())
    found = [name for macro in text.get("macro", []) for name in macro.get("model", [])]
    included = text.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found += macro_models(root, root / name)
    return found


# RTL OF A REVISION
def short_revision(root, revision):
    found = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "--verify", f"{revision}^{{commit}}"],
                           capture_output=True, text=True)
    return None if found.returncode else found.stdout.strip()


def revision_files(root, revision, names):
    """The bytes of each file at a git revision, or the first name that the revision lacks."""
    files = {}
    for name in names:
        shown = subprocess.run(["git", "-C", str(root), "show", f"{revision}:{name}"], capture_output=True)
        if shown.returncode:
            return None, name
        files[name] = shown.stdout
    return files, None


def write_files(folder, files):
    for name, data in files.items():
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_bytes(data)


def digest_of(paths):
    return hashlib.sha256(b"".join(Path(path).read_bytes() for path in paths)).hexdigest()[:16]


# CLOCK GATE STAND-IN
# Verilator cannot run the kit's latch primitive, so every clock gate cell that the RTL
# names gets a behavioural model here, outside the repository.
def write_clock_gates(rtl_paths, path):
    text = "".join(Path(name).read_text() for name in rtl_paths)
    gates = sorted(set(re.findall(r"\b(ICG\w*_ASAP7_75t_\w+)\s", text)))
    path.write_text("".join(
        f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
        "  reg enabled;\n"
        "  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;\n"
        "  assign GCLK = CLK & enabled;\n"
        "endmodule\n" for name in gates))


# BUILD
def verilator_command(verilator, design, bench, folder, threads, includes):
    # The bench's test thread compiles to one C++ file of about 17 MB, which took over twenty
    # minutes at -O1 and takes about a minute at -O0, so that optimization stays off.
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--output-split-cfuncs", "1000", "--output-groups", "4", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1",
               "--top-module", bench["top"], "-Mdir", str(folder), "-j", str(threads)]
    command += [f"-I{path}" for path in includes]
    for name, value in {**design.get("defines", {}), **bench.get("defines", {})}.items():
        command.append(f"+define+{name}={value}")
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    return command


def run_name(entry):
    words = [word for word in entry.split() if not word.startswith("+revision=")]
    name = ",".join(word.lstrip("+") for word in words)
    return words, name, re.sub(r"[^\w=,.-]", "_", name)


# PORT TRACES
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


def differing_ports(names, one, two):
    return [names[index] if index < len(names) else f"field{index}"
            for index, (a, b) in enumerate(zip(one, two)) if a != b]


def finish_traced(process, timeout):
    """Output of a bench run under +trace, split into its trace lines and the rest."""
    try:
        text = process.communicate(timeout=timeout)[0]
    except subprocess.TimeoutExpired:
        process.kill()
        text = process.communicate()[0] + f"timed out after {timeout} s\n"
    # The bench writes no file: its trace lines come on standard output, marked @trace.
    lines = text.splitlines(keepends=True)
    traced = "".join(line[len("@trace "):] for line in lines if line.startswith("@trace "))
    return traced, "".join(line for line in lines if not line.startswith("@trace "))


def bench_passed(text):
    return "BENCH PASS" in text and "BENCH FAIL" not in text
