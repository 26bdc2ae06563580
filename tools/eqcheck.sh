#!/bin/bash
# Usage: eqcheck.sh rtl WORK_DIR NETLIST STAGES_DIR RTL_FILES..
#        eqcheck.sh netlist WORK_DIR NETLIST GOLDEN_NETLIST
# Environment: TOP, LIBS, CLOCKS, THREADS, BUDGET_S
set -euo pipefail

# Exit 1 stays the checker's own verdict of a difference: a failure before the check exits 5.
trap 'echo "eqcheck: the job could not be set up" >&2; exit 5' ERR

kind=$1
work=$(realpath -m "$2")
netlist=$3
shift 3

# The checker refuses paths through links and inputs in its own folder, so the work folder is resolved and the
# inputs go one folder below it.
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work"/{job.yaml,run.log,ref.log,report.json,eqcheck.log,difference.vcd}
cp "$netlist" "$work/in/net.v"

case $kind in
rtl)
    stages=$1
    shift

    # REFERENCE
    lib_flags=()
    for lib in $LIBS; do
        lib_flags+=(--lib "$lib")
    done
    gatesyn ref --top "$TOP" "${lib_flags[@]}" --threads "$THREADS" \
        --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 ||
        { tail -5 "$work/ref.log" >&2; exit 5; }

    # The job lets an x of the RTL take any value (golden_x in the template), so the x findings are printed
    # with each run. Other kinds of open values would be let off the same way, so they stop the run.
    grep -E '^x ' "$work/in/ref.findings" | sed 's/^/eqcheck: RTL value left open: /' || true
    if grep -E '^(z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/ref.findings"; then
        echo "eqcheck: the reference has findings that the job does not cover" >&2
        exit 4
    fi

    cp -r "$stages" "$work/in/stages"
    template=tools/eqcheck.yaml
    ;;
netlist)
    cp "$1" "$work/in/golden.v"
    template=tools/eqcheck_netlist.yaml
    ;;
*)
    echo "eqcheck: unknown kind $kind" >&2
    exit 5
    ;;
esac

# JOB
quoted_libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
quoted_clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${quoted_libs%, }|" -e "s|@CLOCKS@|${quoted_clocks%, }|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET_S|" "$template" > "$work/job.yaml"

# Only exit 0 is a proof. 1 is a difference, 2 is no answer, and the others mean the check did not run.
trap - ERR
cd "$work"
status=0
SECONDS=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis|Found difference' run.log | tail -12 || true
echo "eqcheck: $kind job exit $status after $SECONDS s, see $work/run.log"
exit "$status"
