#!/bin/sh
if [ $# -lt 4 ]; then
    echo "four-state: FAIL usage: four_state.sh NETLIST OUTPUT_DIR KIT_MODEL_DIR SIMULATOR [OPTION...]"
    exit 1
fi
netlist=$1
out=$2
kit=$3
shift 3

for file in "$netlist" tests/four_state_tb.sv tb/fakeram_256x128.v; do
    [ -f "$file" ] || { echo "four-state: FAIL missing $file"; exit 1; }
done
command -v "$1" > /dev/null || { echo "four-state: FAIL simulator $1 not found"; exit 1; }

# CELL MODELS
mkdir -p "$out"
python3 scripts/cell_models.py "$out/cells.v" "$netlist" "$kit"/asap7sc7p5t_*.v || exit 1

# RUN
log=$out/four_state.log
timeout 900 "$@" "$out/cells.v" tb/fakeram_256x128.v "$netlist" tests/four_state_tb.sv > "$log" 2>&1
status=$?
grep -v -i warning "$log" | tail -15
if [ $status -eq 124 ]; then
    echo "four-state: FAIL timed out after 900 s, see $log"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$log"; then
    echo "four-state: FAIL $netlist (exit $status), see $log"
    exit 1
fi
echo "four-state: PASS $netlist"
