#!/usr/bin/env python3
"""Writes a faulty copy of an SDF file for the failing cases of the timed phase check.

late-leaf: every wire into the last probed clk_d4 leaf of the bench include gets DELAY ns more.
lost-cell: the first cell entry after the top names an instance that the netlist does not hold.
"""

import argparse
import re
import sys


def escaped(pin):
    instance, _, port = pin.rpartition("/")
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", instance) + "/" + port


def last_d4_leaf(include):
    text = open(include).read()
    domains = [int(value) for value in re.search(r"LEAF_DOMAIN \[LEAF_COUNT\] = '\{([^}]*)\}", text)[1].split(",")]
    names = re.findall(r'^\s+"([^"]+)"', text, re.M)
    if len(names) != len(domains) or 2 not in domains:
        sys.exit(f"{include}: no clk_d4 leaf")
    return names[len(domains) - 1 - domains[::-1].index(2)]


def late_leaf(lines, pin, delay):
    target = escaped(pin)
    changed = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 3 and fields[0] == "(INTERCONNECT" and fields[2] == target:
            head = line[:line.index(fields[3])]
            values = re.sub(r"[-0-9.]+", lambda match: f"{float(match[0]) + delay:.4f}", line[len(head):])
            lines[number] = head + values
            changed += 1
    return changed


def lost_cell(lines):
    seen_top = False
    for number, line in enumerate(lines):
        if line.strip().startswith("(INSTANCE"):
            if not seen_top:
                seen_top = True
                continue
            lines[number] = line.replace("(INSTANCE ", "(INSTANCE no_such_cell_", 1)
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind", choices=["late-leaf", "lost-cell"])
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("--leaves", help="bench include that names the probed leaves")
    parser.add_argument("--delay", type=float, default=0.7)
    options = parser.parse_args()

    lines = open(options.sdf).read().split("\n")
    if options.kind == "late-leaf":
        pin = last_d4_leaf(options.leaves)
        changed = late_leaf(lines, pin, options.delay)
        print(f"late-leaf: {changed} wire into {pin} delayed by {options.delay} ns")
    else:
        changed = lost_cell(lines)
        print(f"lost-cell: {changed} instance renamed")
    if changed == 0:
        sys.exit("nothing was changed")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
