#!/usr/bin/env python3
"""Hold the port slack under a hand-off SDC to the slack under the committed SDC of the same mode and corner."""
import argparse
import sys

# Rounding of the written latencies to 1 ps, on both ends of a path.
TOLERANCE = 0.002


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in ("input", "output"):
                sys.exit(f"compare_ports: {path}:{number}: unreadable line: {line.strip()}")
            slack[words[0]] = [words[1]] + [None if word == "-" else float(word) for word in words[2:]]
    if not slack:
        sys.exit(f"compare_ports: {path} lists no port")
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("committed")
    parser.add_argument("handoff")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    committed = read_slack(args.committed)
    handoff = read_slack(args.handoff)
    faults = []
    widest = {"input": 0.0, "output": 0.0}
    worst = None
    if {port: values[0] for port, values in committed.items()} != {port: values[0] for port, values in handoff.items()}:
        faults.append("the two runs list different ports or directions")
    for port in sorted(set(committed) & set(handoff)):
        kind = committed[port][0]
        for check, before, after in zip(("setup", "hold"), committed[port][1:], handoff[port][1:]):
            if (before is None) != (after is None):
                faults.append(f"{port} {check}: timed under one SDC only ({before} against {after})")
                continue
            if before is None:
                continue
            change = after - before
            worst = after if worst is None else min(worst, after)
            if after < 0:
                faults.append(f"{port} {check}: {after:.4f} ns under the hand-off SDC")
            if kind == "input" and abs(change) > TOLERANCE:
                faults.append(f"{port} {check}: {before:.4f} ns committed, {after:.4f} ns hand-off")
            if kind == "output" and change > TOLERANCE:
                faults.append(f"{port} {check}: {after:.4f} ns hand-off is looser than {before:.4f} ns committed")
            if abs(change) > abs(widest[kind]):
                widest[kind] = change
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print(f"PORT SLACK {args.label}: {len(committed)} ports, widest change {widest['input']:+.4f} ns on inputs "
          f"and {widest['output']:+.4f} ns on outputs, worst hand-off slack {worst if worst is None else f'{worst:.4f}'} ns")
    print(f"PORT SLACK {args.label} " + ("PASS" if not faults else f"FAIL ({len(faults)} faults)"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
