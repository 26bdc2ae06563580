#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by top-level instance (u_*).

With --registers N, also list the N largest register groups: registers whose names are equal
once bit and entry indices are taken off (``u_bufmgr.u_payload_fifo.storage`` for all bits of
all entries of that array)."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def register_group(name):
    """A register's name without bit and entry indices and without the synthesis suffix."""
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--registers", type=int, default=0, help="list this many of the largest register groups")
    args = parser.parse_args()

    text = open(args.netlist).read()
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
    if modules != [args.top]:
        sys.exit(f"count_cells: expected one flat module {args.top}, found {modules}")

    cells = collections.Counter()
    registers = collections.Counter()
    macros = collections.Counter()
    groups = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\")
        unit = re.split(r"[./]", name, maxsplit=1)[0]
        unit = unit if unit.startswith("u_") else "(top)"
        if master in args.macros:
            macros[unit] += 1
            continue
        cells[unit] += 1
        if re.match(r"sg13g2_(s?dfrbp|sdfbbp|dlh|dll)", master):
            registers[unit] += 1
            groups[register_group(name)] += 1
    if not cells:
        sys.exit(f"count_cells: no cells found in {args.netlist}")

    print(f"{'unit':<18}{'cells':>8}{'registers':>11}{'macros':>8}")
    for unit in sorted(cells, key=lambda name: (name == "(top)", name)):
        print(f"{unit:<18}{cells[unit]:>8}{registers[unit]:>11}{macros[unit]:>8}")
    print(f"{'total':<18}{sum(cells.values()):>8}{sum(registers.values()):>11}{sum(macros.values()):>8}")
    if args.registers:
        print()
        print(f"{'registers':>9}  group")
        for group, count in groups.most_common(args.registers):
            print(f"{count:>9}  {group}")


if __name__ == "__main__":
    main()
