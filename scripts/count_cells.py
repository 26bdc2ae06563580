#!/usr/bin/env python3
"""Count the cells, registers, clock gates and cell area of a flat gate netlist by top-level
instance (u_*).

Areas are those of the kit's slow Liberty. Macros are counted apart, with their own area when
their Liberty files are given. With --registers N, also list the N largest register groups:
registers whose names are equal once bit and entry indices are taken off
(``u_bufmgr.u_payload_fifo.storage`` for all bits of all entries of that array)."""
import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;")
KIT_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"
CLOCK_GATE = "sg13g2_slgcp_1"


def register_group(name):
    """A register's name without bit and entry indices and without the synthesis suffix."""
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


def liberty_areas(path):
    """Area of every cell in a Liberty file, taken from the first area line of its group."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"count_cells: cannot read Liberty {path}: {error}")
    areas = {}
    cell = None
    for line in lines:
        match = CELL.match(line)
        if match:
            cell = match.group(1)
            continue
        match = AREA.match(line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    if not areas:
        sys.exit(f"count_cells: no cell areas found in {path}")
    return areas


def default_library(relative):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("count_cells: PDK_ROOT is not set, so give the Liberty files")
    return os.path.join(root, relative)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--liberty", help="standard-cell Liberty for the areas (the kit's slow corner by default)")
    parser.add_argument("--macro-liberty", nargs="*", help="macro Liberty files (the kit's slow corner by default)")
    parser.add_argument("--registers", type=int, default=0, help="list this many of the largest register groups")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty or default_library(KIT_LIB))
    macro_libraries = args.macro_liberty
    if macro_libraries is None:
        macro_libraries = [default_library(MACRO_LIB.format(macro)) for macro in args.macros]
    macro_areas = {}
    for path in macro_libraries:
        macro_areas.update(liberty_areas(path))

    text = open(args.netlist).read()
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
    if modules != [args.top]:
        sys.exit(f"count_cells: expected one flat module {args.top}, found {modules}")

    cells = collections.Counter()
    registers = collections.Counter()
    gates = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    macro_area = collections.Counter()
    groups = collections.Counter()
    unknown = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\")
        unit = re.split(r"[./]", name, maxsplit=1)[0]
        unit = unit if unit.startswith("u_") else "(top)"
        if master in args.macros:
            macros[unit] += 1
            if master not in macro_areas:
                unknown[master] += 1
            macro_area[unit] += macro_areas.get(master, 0.0)
            continue
        cells[unit] += 1
        if master not in areas:
            unknown[master] += 1
        area[unit] += areas.get(master, 0.0)
        if master == CLOCK_GATE:
            gates[unit] += 1
        if re.match(r"sg13g2_(s?dfrbp|sdfbbp|dlh|dll)", master):
            registers[unit] += 1
            groups[register_group(name)] += 1
    if not cells:
        sys.exit(f"count_cells: no cells found in {args.netlist}")
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        sys.exit(f"count_cells: no area in the Liberty files for {listed}")

    print(f"{'unit':<18}{'cells':>8}{'registers':>11}{'gates':>7}{'area um2':>12}{'macros':>8}{'macro um2':>12}")
    for unit in sorted(cells, key=lambda name: (name == "(top)", name)):
        print(f"{unit:<18}{cells[unit]:>8}{registers[unit]:>11}{gates[unit]:>7}{area[unit]:>12.0f}"
              f"{macros[unit]:>8}{macro_area[unit]:>12.0f}")
    print(f"{'total':<18}{sum(cells.values()):>8}{sum(registers.values()):>11}{sum(gates.values()):>7}"
          f"{sum(area.values()):>12.0f}{sum(macros.values()):>8}{sum(macro_area.values()):>12.0f}")
    if args.registers:
        print()
        print(f"{'registers':>9}  group")
        for group, count in groups.most_common(args.registers):
            print(f"{count:>9}  {group}")


if __name__ == "__main__":
    main()
