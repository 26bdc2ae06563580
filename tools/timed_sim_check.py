#!/usr/bin/env python3
"""Judges a timed Poppy run: the SDF annotation summary against the SDF file, and the timing-check report."""

import argparse
import re
import sys
from pathlib import Path

# Figures of Poppy's annotation summary, one line for each -sdf option
FIGURES = {
    "cells": r"cells (\d+)/\d+ matched",
    "cells_total": r"cells \d+/(\d+) matched",
    "not_found": r"\((\d+) not found",
    "mismatch": r"(\d+) CELLTYPE mismatch",
    "iopath": r"IOPATH (\d+) \(",
    "iopath_applied": r"IOPATH \d+ \((\d+) applied",
    "interconnect": r"INTERCONNECT/PORT (\d+) \(",
    "interconnect_applied": r"INTERCONNECT/PORT \d+ \((\d+) applied",
    "unresolved": r"(\d+) unresolved",
    "checks": r"TIMINGCHECK (\d+) \(",
    "checks_applied": r"TIMINGCHECK \d+ \((\d+) applied",
    "skipped": r"skipped constructs (\d+)",
    "parse_errors": r"parse errors (\d+)",
    "infeasible": r"(\d+) infeasible",
}
COVERAGE = re.compile(r"coverage: (\d+) of (\d+) annotatable instances fully annotated "
                      r"\((\d+) partial, (\d+) not, (\d+) path rows at default\)")
CHECK_KEYWORDS = ("SETUPHOLD", "SETUP", "HOLD", "RECREM", "RECOVERY", "REMOVAL", "WIDTH", "PERIOD", "SKEW", "NOCHANGE")
RESET_LINE = re.compile(r"^reset asserted at ([0-9.]+) ns")
TCHK_TOTAL = re.compile(r"^\[tchk\] timing checks .*: (\d+) violation")


def sdf_counts(path):
    """Cells, IOPATH, INTERCONNECT and timing-check entries written in the SDF file."""
    counts = {"cells": 0, "iopath": 0, "interconnect": 0, "checks": 0, "to_ports": 0, "port_delay": 0.0,
              "macros": 0, "bist_clocks": 0}
    check = re.compile(r"^\s*\((%s) " % "|".join(CHECK_KEYWORDS))
    with open(path) as handle:
        for line in handle:
            stripped = line.lstrip()
            if stripped.startswith("(CELL") and not stripped.startswith("(CELLTYPE"):
                counts["cells"] += 1
            elif stripped.startswith("(IOPATH"):
                counts["iopath"] += 1
            elif stripped.startswith("(INTERCONNECT"):
                counts["interconnect"] += 1
                fields = stripped.split()
                if "/" not in fields[2]:
                    counts["to_ports"] += 1
                    values = [float(value) for value in re.findall(r"[-0-9.]+", " ".join(fields[3:]))]
                    counts["port_delay"] = max([counts["port_delay"], *values])
                elif fields[2].endswith("_BIST_CLK"):
                    counts["bist_clocks"] += 1
            elif stripped.startswith('(CELLTYPE "RM_IHPSG13_'):
                counts["macros"] += 1
            elif check.match(line):
                counts["checks"] += 1
    return counts


def check_annotation(log_lines, sdf):
    """Every entry of the SDF file must be read and applied, but for the stated exceptions, with no error."""
    faults = []
    summaries = [line for line in log_lines if line.startswith("[sdf] ")]
    if not summaries:
        return ["no SDF annotation summary in the log: the delays were not annotated"]
    if len(summaries) != 1:
        return [f"{len(summaries)} annotation summaries in the log, one expected"]
    found = {}
    for key, pattern in FIGURES.items():
        match = re.search(pattern, summaries[0])
        if not match:
            return [f"annotation summary without {key}: {summaries[0][:200]}"]
        found[key] = int(match[1])
    written = sdf_counts(sdf)
    print(f"annotation of {sdf}: cells {found['cells']} of {written['cells']}, "
          f"IOPATH {found['iopath_applied']} of {written['iopath']}, "
          f"INTERCONNECT {found['interconnect_applied']} of {written['interconnect']}, "
          f"timing checks {found['checks_applied']} of {written['checks']}, "
          f"parse errors {found['parse_errors']}, skipped {found['skipped']}")
    for key, applied in (("cells", "cells"), ("iopath", "iopath_applied"), ("interconnect", "interconnect_applied"),
                         ("checks", "checks_applied")):
        total = "cells_total" if key == "cells" else key
        if written[key] == 0:
            faults.append(f"the SDF file holds no {key} entry")
        if found[total] != written[key]:
            faults.append(f"the simulator read {found[total]} {key} entries of {written[key]} in the file")
    for key in ("iopath", "checks"):
        if found[f"{key}_applied"] != written[key]:
            faults.append(f"{found[key + '_applied']} of {written[key]} {key} entries applied")
    if found["cells"] != written["cells"]:
        faults.append(f"{found['cells']} of {written['cells']} cells matched")

    # The wires from the output buffers to the block's pins end on ports of the annotated scope, which
    # the simulator does not delay. Exactly those may be left.
    left = written["interconnect"] - found["interconnect_applied"]
    print(f"INTERCONNECT left: {left}, of which {written['to_ports']} end on a block pin (at most "
          f"{written['port_delay']:.4f} ns each)")
    if left != written["to_ports"]:
        faults.append(f"{left} INTERCONNECT entries left, {written['to_ports']} of them on block pins")
    for key in ("not_found", "mismatch", "unresolved", "skipped", "parse_errors"):
        if found[key]:
            faults.append(f"{key.replace('_', ' ')}: {found[key]}")

    # The SRAM models have a read path from the BIST clock, which the Liberty and so the SDF do not
    # have. The block ties the BIST port off, so only those rows may keep the model's default.
    coverage = COVERAGE.search(summaries[0])
    if not coverage:
        faults.append("annotation summary without instance coverage")
    else:
        full, annotatable, partial, missing, default_rows = map(int, coverage.groups())
        print(f"instances fully annotated {full} of {annotatable}, {partial} partly, {missing} not; "
              f"{default_rows} path rows at the model default, {written['bist_clocks']} BIST clock pins in "
              f"{written['macros']} SRAMs; {found['infeasible']} negative-limit pairs not met by delayed signals")
        if missing:
            faults.append(f"{missing} instances not annotated")
        if partial > written["macros"] or default_rows > written["bist_clocks"]:
            faults.append(f"{partial} instances partly annotated with {default_rows} rows at default, more than "
                          f"the {written['bist_clocks']} BIST read paths of {written['macros']} SRAMs")
    return faults


def check_violations(log_lines, report, period):
    """Timing-check violations are allowed only in the two core cycles after an asynchronous reset assertion."""
    faults = []
    asserted = [float(match[1]) for match in map(RESET_LINE.match, log_lines) if match]
    totals = [int(match[1]) for match in map(TCHK_TOTAL.match, log_lines) if match]
    if not totals:
        return ["no timing-check summary in the log"]
    if not Path(report).is_file():
        return [f"no timing-check report {report}"]
    rows = Path(report).read_text().splitlines()
    if not rows or not rows[0].startswith("t\tinstance"):
        return [f"unreadable timing-check report {report}"]
    near_reset = 0
    elsewhere = []
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) < 8:
            faults.append(f"unreadable row in {report}: {row}")
            continue
        time_ns = int(fields[0]) / 1000.0
        if any(start <= time_ns < start + 2 * period for start in asserted):
            near_reset += 1
        else:
            elsewhere.append(f"{fields[3]} at {time_ns:.3f} ns on {fields[1]}")
    if near_reset + len(elsewhere) != totals[-1]:
        faults.append(f"the report lists {near_reset + len(elsewhere)} violations and the summary {totals[-1]}")
    print(f"timing checks: {totals[-1]} violations, {near_reset} within two core cycles of a reset assertion, "
          f"{len(elsewhere)} elsewhere")
    for text in elsewhere[:10]:
        print(f"  {text}")
    if elsewhere:
        faults.append(f"{len(elsewhere)} timing-check violations away from a reset assertion")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--tchk", required=True)
    parser.add_argument("--period", type=float, default=8.138)
    options = parser.parse_args()

    lines = Path(options.log).read_text(errors="replace").splitlines() if Path(options.log).is_file() else []
    faults = check_annotation(lines, options.sdf) + check_violations(lines, options.tchk, options.period)
    for fault in faults:
        print(f"FAIL {fault}")
    print("TIMED RUN PASS" if not faults else "TIMED RUN FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
