#!/usr/bin/env python3
"""Gather the peak fill and event lines of the probe runs into two tables.

Each run folder holds sim.log and status (the simulator's exit code). A run that did not pass, an
array or event without its line, a line that does not parse, a peak above the built depth or a push
refused by a full array fails."""
import argparse
import pathlib
import re
import sys

FILL = re.compile(r"^FILL (\w+) (\S+) width (\d+) depth (\d+) peak (\d+)$")
EVENT = re.compile(r"^EVENT (\w+) (\d+)$")
REFUSED = re.compile(r"^REFUSED (\w+) (\d+)$")


def read_events(run, lines, names, problems):
    counts = {}
    for line in lines:
        if not line.startswith("EVENT "):
            continue
        match = EVENT.match(line)
        if not match or match.group(1) not in names or match.group(1) in counts:
            problems.append(f"{run}: unparsed or unexpected line: {line}")
            continue
        counts[match.group(1)] = match.group(2)
    for name in names:
        if name not in counts:
            problems.append(f"{run}: no event line for {name}")
    return counts


def read_refused(run, lines, names, problems):
    counts = {}
    for line in lines:
        if not line.startswith("REFUSED "):
            continue
        match = REFUSED.match(line)
        if not match or match.group(1) not in names or match.group(1) in counts:
            problems.append(f"{run}: unparsed or unexpected line: {line}")
            continue
        counts[match.group(1)] = int(match.group(2))
        if counts[match.group(1)] != 0:
            problems.append(f"{run}: {match.group(1)} refused {match.group(2)} pushes while full")
    for name in names:
        if name not in counts:
            problems.append(f"{run}: no refused line for {name}")
    return counts


def format_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    return "\n".join("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)).rstrip()
                     for row in [header] + rows)


def read_run(folder, arrays, events, queues, event_counts, refused_counts, problems):
    run = folder.name
    status = folder / "status"
    log = folder / "sim.log"
    if not status.is_file() or not log.is_file():
        problems.append(f"{run}: no status or log")
        return {}
    code = status.read_text().strip()
    if code != "0":
        problems.append(f"{run}: simulator exit {code}")
    lines = log.read_text(errors="replace").splitlines()
    event_counts[run] = read_events(run, lines, events, problems)
    refused_counts[run] = read_refused(run, lines, queues, problems)
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        problems.append(f"{run}: the bench did not pass")
    found = {}
    for line in lines:
        if not line.startswith("FILL "):
            continue
        match = FILL.match(line)
        if not match:
            problems.append(f"{run}: unparsed line: {line}")
            continue
        name, instance, width, depth, peak = match.group(1), match.group(2), *map(int, match.group(3, 4, 5))
        if name in found:
            problems.append(f"{run}: {name} reported twice")
        found[name] = (instance, width, depth, peak)
        if peak > depth:
            problems.append(f"{run}: {name} peak {peak} exceeds its built depth {depth}")
    for name in arrays:
        if name not in found:
            problems.append(f"{run}: no fill line for {name}")
    for name in found:
        if name not in arrays:
            problems.append(f"{run}: fill line for {name}, which is not in the list of arrays")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--arrays", nargs="+", required=True)
    parser.add_argument("--events", nargs="+", required=True)
    parser.add_argument("--queues", nargs="+", required=True, help="arrays that take pushes")
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()

    problems = []
    event_counts = {}
    refused_counts = {}
    results = {run: read_run(args.dir / run, args.arrays, args.events, args.queues, event_counts, refused_counts,
                             problems)
               for run in args.runs}

    # TABLE
    header = ["array", "instance", "width", "depth"] + args.runs
    rows = []
    for name in args.arrays:
        shape = next((results[run][name] for run in args.runs if name in results[run]), None)
        if shape is None:
            rows.append([name, "?", "?", "?"] + ["?"] * len(args.runs))
            continue
        for run in args.runs:
            if name in results[run] and results[run][name][:3] != shape[:3]:
                problems.append(f"{run}: {name} differs in instance, width or depth from the other runs")
        peaks = [str(results[run][name][3]) if name in results[run] else "?" for run in args.runs]
        rows.append([name, shape[0], str(shape[1]), str(shape[2])] + peaks)
    text = format_table(header, rows)
    events = [[name] + [event_counts.get(run, {}).get(name, "?") for run in args.runs] for name in args.events]
    text += "\n\n" + format_table(["event"] + args.runs, events)
    refused = [[name] + [str(refused_counts.get(run, {}).get(name, "?")) for run in args.runs] for name in args.queues]
    text += "\n\n" + format_table(["refused pushes"] + args.runs, refused)
    print(text)
    if args.output:
        args.output.write_text(text + "\n")

    for problem in problems:
        print(f"FAIL {problem}")
    print("BENCH FILL FAIL" if problems else "BENCH FILL PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
