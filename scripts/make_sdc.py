#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Write the functional and shift SDC of every speed grade from the description of its clocks and budgets.")
parser.add_argument("--grades", default="constraints/grades.toml", help="the description of the grades")
parser.add_argument("--out", default="constraints", help="folder of the SDCs, named MODE_GRADE.sdc")
parser.add_argument("--check", action="store_true", help="write nothing, and fail where a file differs")
args = parser.parse_args()

# TEMPLATES
# Each @name@ is a value of the description, in ps.
TEMPLATES = {}

TEMPLATES["func"] = r"""# CLOCKS
create_clock -name clk -period @clk_period@ [get_ports clk]
create_clock -name ring_clk -period @ring_clk_period@ [get_ports ring_clk]

set_clock_uncertainty -setup @setup_uncertainty@ [all_clocks]
set_clock_uncertainty -hold @hold_uncertainty@ [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tag SRAM has a typical view only, so its arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN
# Shift enable is tied low in functional mode, which closes the scan mux and the clock gates' test input.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Mesh stop
set mesh_inputs [get_ports {snp_req_valid snp_req_id* snp_req_op snp_req_addr* snp_rsp_ready}]
set mesh_outputs [get_ports {snp_req_ready snp_rsp_valid snp_rsp_id* snp_rsp_hit snp_rsp_presence* snp_rsp_aborted* snp_rsp_recall_*}]
set_input_delay {*}$core -max @mesh_input@ $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
set_output_delay {*}$core -max @mesh_output@ $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs

# Core updates and transactions
set core_inputs [get_ports {upd*_valid upd*_op* upd*_thread upd*_addr* tx_begin tx_commit}]
set core_outputs [get_ports {upd*_ready tx_abort* tx_committed*}]
set_input_delay {*}$core -max @core_input@ $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max @core_output@ $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max @ring_input@ $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max @ring_output@ $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains, chain 7 in the ring domain
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max @scan_input@ $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max @scan_output@ $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$ring -max @scan_input@ [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max @scan_output@ [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# RESETS
# A zero input delay gives the timer an arrival at the reset pins, so that the bound below
# starts there. The bound, not this delay, is what the paths are held to.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Both resets are asynchronous at the pins and go only to their two-stage synchronizers.
# Their arrival is bounded to one core period, and hold is not checked because the
# synchronizer settles whatever edge the pin shows.
set_max_delay @clk_period@ -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold on the raw resets is meaningless for the same reason.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE CROSSING
# The CSR request and acknowledge cross through two-stage synchronizers, and the address,
# write data and read data behind them stay stable while the handshake is open. Each path
# between the clocks is held to one core period so that the held data settles before the
# synchronized request or acknowledge is seen.
set_max_delay @clk_period@ -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The reverse direction carries the acknowledge and the read data, bounded alike.
set_max_delay @clk_period@ -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a hold check between them is meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same for the reverse direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
"""

TEMPLATES["shift"] = r"""# CLOCKS
# Both clock ports carry the 100 MHz tester clock.
create_clock -name clk -period @tester_period@ [get_ports clk]
create_clock -name ring_clk -period @tester_period@ [get_ports ring_clk]

set_clock_uncertainty -setup @setup_uncertainty@ [all_clocks]
set_clock_uncertainty -hold @hold_uncertainty@ [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tag SRAM has a typical view only, so its arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN
# Shift enable is held high for the whole of this mode, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains, chain 7 in the ring domain
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max @tester_input@ $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max @tester_output@ $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$ring -max @tester_input@ [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max @tester_output@ [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Functional ports, driven and strobed by the tester
set core_inputs [get_ports {snp_req_valid snp_req_id* snp_req_op snp_req_addr* snp_rsp_ready upd*_valid upd*_op* upd*_thread upd*_addr* tx_begin tx_commit}]
set core_outputs [get_ports {snp_req_ready snp_rsp_valid snp_rsp_id* snp_rsp_hit snp_rsp_presence* snp_rsp_aborted* snp_rsp_recall_* upd*_ready tx_abort* tx_committed*}]
set_input_delay {*}$core -max @tester_input@ $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max @tester_output@ $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max @tester_input@ $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max @tester_output@ $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# A zero input delay gives the timer an arrival at the reset pins, so that the bound below
# starts there. The bound, not this delay, is what the paths are held to.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Both resets stay asynchronous at the pins and go only to their two-stage synchronizers.
# Their arrival is bounded as in functional mode, and hold is not checked because the
# synchronizer settles whatever edge the pin shows.
set_max_delay @clk_period@ -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold on the raw resets is meaningless for the same reason.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE CROSSING
# The two clock ports have separate trees that are not balanced against each other, and no
# chain crosses between them. The handshake paths keep the functional bound of one core period.
set_max_delay @clk_period@ -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The reverse direction carries the acknowledge and the read data, bounded alike.
set_max_delay @clk_period@ -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The trees are not balanced against each other, so a hold check between them is meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same for the reverse direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
"""


def fail(message):
    print(f"make_sdc: FAIL {message}")
    sys.exit(1)


# DESCRIPTION
try:
    description = tomllib.loads(Path(args.grades).read_text())
    grades = description["grade"]
    shared = {name: description[name] for name in ("clocks", "func", "shift")}
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {args.grades}: {error}")
if not grades:
    fail(f"no grade in {args.grades}")

used = set()


def fill(mode, grade, values):
    def value(match):
        name = match.group(1)
        if name not in values:
            fail(f"{mode}: no value for @{name}@ in grade {grade}")
        number = values[name]
        if not isinstance(number, int) or isinstance(number, bool) or number <= 0:
            fail(f"{mode}: {name} = {number!r} in grade {grade} is not a positive whole number of ps")
        used.add(name)
        return str(number)

    header = f"# Generated by scripts/make_sdc.py from {args.grades}, grade {grade}. Do not edit.\n\n"
    return header + re.sub(r"@(\w+)@", value, TEMPLATES[mode])


# SDC FILES
# Nothing is written until every file is filled. A file is rewritten only when its text changes,
# so that its time stamp moves only then.
texts = {}
for grade, own in grades.items():
    for mode in TEMPLATES:
        values = {**shared["clocks"], **shared[mode], **own}
        texts[Path(args.out) / f"{mode}_{grade}.sdc"] = fill(mode, grade, values)

unused = {name for section in (*shared.values(), *grades.values()) for name in section} - used
if unused:
    fail(f"values in {args.grades} that no SDC uses: {', '.join(sorted(unused))}")

differ = [path for path, text in texts.items() if not path.is_file() or path.read_text() != text]
if args.check:
    if differ:
        fail(f"not as {args.grades} describes them: {', '.join(map(str, differ))}; run make sdc")
    print(f"make_sdc: PASS, {len(texts)} SDCs as {args.grades} describes them")
    sys.exit(0)

for path in differ:
    path.write_text(texts[path])
    print(f"make_sdc: wrote {path}")
