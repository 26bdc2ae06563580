#!/bin/bash
# Usage: eco_changes.sh WORK_DIR RELEASE_NETLIST PATCHED_NETLIST CHANGED_LIST
# Environment: TOP, LIBS, CLOCKS, THREADS, BUDGET_S
set -euo pipefail
trap 'echo "eco_changes: the job could not be set up" >&2; exit 5' ERR

work=$(realpath -m "$1")
release=$2
patched=$3
changed=$(realpath -m "$4")
differences=2000

# The checker stops listing after a few differences, so each round leaves out the registers found so far, until a
# round lists all that it found.
rm -rf "$work/in" "$work/rounds"
mkdir -p "$work/rounds"
: > "$work/found.txt"
quoted_libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
quoted_clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)
trap - ERR
for round in 1 2 3 4 5 6 7 8; do
    folder="$work/rounds/$round"
    mkdir -p "$folder/in"
    python3 scripts/register_cut.py "$release" "$patched" --golden-output "$folder/in/golden.v" \
        --candidate-output "$folder/in/net.v" --registers "$work/registers.txt" --skip "$work/found.txt" ||
        { echo "eco_changes: the netlists could not be cut" >&2; exit 5; }
    sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${quoted_libs%, }|" -e "s|@CLOCKS@|${quoted_clocks%, }|" \
        -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET_S|" -e "s|@DIFFERENCES@|$differences|" \
        tools/eqcheck_cut.yaml > "$folder/job.yaml"

    # Exit 0 means that no register left in the round changed, 1 that some did. Anything else is no answer.
    status=0
    (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    grep -E 'Verdict|Found difference' "$folder/run.log" | tail -5 || true
    if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
        echo "eco_changes: the check gave no answer (exit $status), see $folder/run.log" >&2
        exit 5
    fi
    verdict=$(python3 - "$folder" "$status" "$work/registers.txt" "$work/found.txt" <<'PYTHON'
import json, re, sys
folder, status, registers, found = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
comparison = json.load(open(f"{folder}/report.json"))["comparison"]
if status == 1 and not comparison["differences"]:
    sys.exit("eco_changes: a difference was found but none is listed")
plain = {re.sub(r"[^A-Za-z0-9_]", "_", line.split(None, 1)[1].strip()): line.split(None, 1)[1].strip()
         for line in open(registers)}
names = set()
for difference in comparison["differences"]:
    point = difference["golden"]
    match = re.fullmatch(r"cut_d_(.+)_(D|CLK|RESET_B|SCD|SCE)", point)
    if not match or match.group(1) not in plain:
        sys.exit(f"eco_changes: {point} is no register pin")
    names.add(plain[match.group(1)])
with open(found, "a") as handle:
    handle.writelines(f"{name}\n" for name in sorted(names))
print("more" if comparison["differences_truncated"] else "done")
PYTHON
) || exit 5
    [ "$verdict" = done ] && break
    if [ "$round" -eq 8 ]; then
        echo "eco_changes: differences were still cut off after $round rounds" >&2
        exit 5
    fi
done

# CHANGED REGISTERS
# Registers only in the patched netlist are new.
{
    echo "# registers whose next state differs, then new and removed registers, written by tools/eco_changes.sh"
    sort -u "$work/found.txt" | sed 's/$/ changed/'
    awk '$1 == "candidate" { print $2 " new" }' "$work/registers.txt"
    awk '$1 == "golden" { print $2 " removed" }' "$work/registers.txt"
} > "$changed"
echo "eco_changes: $(grep -c ' changed$' "$changed" || true) changed, $(grep -c ' new$' "$changed" || true) new" \
    "and $(grep -c ' removed$' "$changed" || true) removed registers in $round rounds"
