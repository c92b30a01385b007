#!/bin/sh
if [ $# -lt 5 ]; then
    echo "scan-shift: FAIL usage: scan_shift.sh NETLIST CHAIN_LIST OUTPUT_DIR KIT_MODEL_DIR SIMULATOR [OPTION...]"
    exit 1
fi
netlist=$1
chains=$2
out=$3
kit=$4
shift 4

for file in "$netlist" "$chains" tests/scan_shift_tb.sv tb/fakeram_256x128.v; do
    [ -f "$file" ] || { echo "scan-shift: FAIL missing $file"; exit 1; }
done
command -v "$1" > /dev/null || { echo "scan-shift: FAIL simulator $1 not found"; exit 1; }

# CHAIN LENGTHS
lengths=$(awk '!/^#/ && NF { n[$1]++ } END { for (c in n) printf "+length%d=%d ", c, n[c] }' "$chains")
[ -n "$lengths" ] || { echo "scan-shift: FAIL no chains in $chains"; exit 1; }
echo "scan-shift: chain lengths $lengths"

# CELL MODELS
mkdir -p "$out"
python3 scripts/cell_models.py "$out/cells.v" "$netlist" "$kit"/asap7sc7p5t_*.v || exit 1

# RUN
log=$out/scan_shift.log
timeout 900 "$@" $lengths "$out/cells.v" tb/fakeram_256x128.v "$netlist" tests/scan_shift_tb.sv > "$log" 2>&1
status=$?
grep -v -i warning "$log" | tail -15
if [ $status -eq 124 ]; then
    echo "scan-shift: FAIL timed out after 900 s, see $log"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN-SHIFT PASS' "$log"; then
    echo "scan-shift: FAIL $netlist (exit $status), see $log"
    exit 1
fi
echo "scan-shift: PASS $netlist"
