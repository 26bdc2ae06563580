#!/bin/bash
# Usage: eqcheck.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES..
# Environment: TOP, LIBS, CLOCKS, REMOVED_PORTS, THREADS, BUDGET_S
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

# The checker refuses paths through links and inputs in its own folder, so the work folder is resolved and the
# inputs go one folder below it.
rm -rf "$work/in"
mkdir -p "$work/in"

# REFERENCE
lib_flags=()
for lib in $LIBS; do
    lib_flags+=(--lib "$lib")
done
remove_flags=()
for port in $REMOVED_PORTS; do
    remove_flags+=(--remove-port "$port")
done
gatesyn ref --top "$TOP" "${lib_flags[@]}" "${remove_flags[@]}" --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# The job takes an x of the RTL as free, as synthesis does. The x findings (out-of-range reads of arrays
# whose depth is not a power of two) are printed so each run shows them; any other finding stops the run.
grep -E '^x ' "$work/in/ref.findings" | sed 's/^/eqcheck: RTL value left open, taken as free: /' || true
if grep -E '^(z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/ref.findings"; then
    echo "eqcheck: the reference has findings that the job does not cover" >&2
    exit 1
fi

# CANDIDATE
python3 scripts/remove_ports.py "$netlist" "$TOP" $REMOVED_PORTS -o "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# JOB
quoted_libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
quoted_clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${quoted_libs%, }|" -e "s|@CLOCKS@|${quoted_clocks%, }|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET_S|" tools/eqcheck.yaml > "$work/job.yaml"

# Only exit 0 is a proof. 1 is a difference, 2 is no answer, and the others mean the check did not run.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|No difference|difference' run.log | tail -5
if [ "$status" -ne 0 ]; then
    echo "eqcheck: exit $status, see $work/run.log" >&2
fi
exit "$status"
