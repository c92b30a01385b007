set -euo pipefail

netlist=$1
folder=$(realpath -m "$2")
start=$(date +%s)

# The checker refuses paths through links and inputs in its working folder, so it runs in
# the real folder with every input copied one folder below.
rm -rf "$folder"
mkdir -p "$folder/in"

library_flags=()
for library in $SYNTH_LIBS; do
    library_flags+=(--lib "$library")
done
parameter_flags=()
if [ -n "${SIG_BITS:-}" ]; then
    parameter_flags+=(-G "SIG_BITS=$SIG_BITS")
fi

# REFERENCE
# The scan outputs are tied low in the RTL and wired to the chains after placement, so they
# leave both designs. Functional mode holds scan_en at 0.
gatesyn ref --top frome_sf "${library_flags[@]}" "${parameter_flags[@]}" --threads "$THREADS" \
    --remove-port scan_out --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $RTL_FILES \
    > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }

# CANDIDATE
tclsh tools/strip_ports.tcl "$netlist" "$folder/in/net.v" frome_sf scan_out
cp -r "$(realpath "$STAGES")" "$folder/in/stages"

# JOB
# Where the RTL leaves a value open (an x, or a read past the end of an array), the netlist
# may take any value there, so the job lets the reference's x match either value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
    golden_x=dont_care
    echo "the reference holds open values, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) |this read of' "$folder/in/findings.txt" | sed 's/^/  /'
fi
liberty=$(printf "'%s', " $(realpath $SYNTH_LIBS))
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@GOLDEN_X@|$golden_x|" \
    tools/equiv.yaml > "$folder/job.yaml"

status=0
(cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict" "$folder/run.log" || tail -5 "$folder/run.log"
echo "equivalence of $netlist: exit $status after $(( $(date +%s) - start )) s"
exit $status
