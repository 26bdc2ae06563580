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

# CUT NETLISTS
# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work"/{job.yaml,run.log,report.json,eqcheck.log,difference.vcd}
python3 scripts/register_cut.py "$release" "$patched" --golden-output "$work/in/golden.v" \
    --candidate-output "$work/in/net.v" --registers "$work/registers.txt"

# JOB
quoted_libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
quoted_clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${quoted_libs%, }|" -e "s|@CLOCKS@|${quoted_clocks%, }|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET_S|" -e "s|@DIFFERENCES@|$differences|" \
    tools/eqcheck_cut.yaml > "$work/job.yaml"

# Exit 0 means that no common register changed, 1 lists the registers that did. Anything else is no answer.
trap - ERR
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -E 'Verdict|Found difference' "$work/run.log" | tail -5 || true
if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
    echo "eco_changes: the check gave no answer (exit $status), see $work/run.log" >&2
    exit 5
fi

# CHANGED REGISTERS
# A point that differs is a pin of a common register. Registers only in the patched netlist are new.
python3 - "$work" "$status" "$changed" "$differences" <<'PYTHON'
import json, re, sys
work, status, changed, limit = sys.argv[1], int(sys.argv[2]), sys.argv[3], int(sys.argv[4])
report = json.load(open(f"{work}/report.json"))
comparison = report["comparison"]
if comparison["differences_truncated"] or len(comparison["differences"]) >= limit:
    sys.exit("eco_changes: the list of differences is cut off")
if status == 1 and not comparison["differences"]:
    sys.exit("eco_changes: a difference was found but none is listed")
sides = [line.split(None, 1) for line in open(f"{work}/registers.txt")]
plain = {re.sub(r"[^A-Za-z0-9_]", "_", name.strip()): name.strip() for side, name in sides}
registers = set()
for difference in comparison["differences"]:
    point = difference["golden"]
    found = re.fullmatch(r"cut_d_(.+)_(D|CLK|RESET_B|SCD|SCE)", point)
    if not found or found.group(1) not in plain:
        sys.exit(f"eco_changes: {point} is no register pin")
    registers.add(plain[found.group(1)])
new = sorted(name.strip() for side, name in sides if side == "candidate")
gone = sorted(name.strip() for side, name in sides if side == "golden")
with open(changed, "w") as handle:
    handle.write("# registers whose next state differs, then new registers, written by tools/eco_changes.sh\n")
    for name in sorted(registers):
        handle.write(f"{name} changed\n")
    for name in new:
        handle.write(f"{name} new\n")
    for name in gone:
        handle.write(f"{name} removed\n")
print(f"eco_changes: {len(registers)} changed, {len(new)} new and {len(gone)} removed registers")
PYTHON
