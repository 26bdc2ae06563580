#!/usr/bin/env python3
"""Hold a timing model of the block to the netlist's ports: every port a pin, every output an arc."""
import argparse
import fnmatch
import re
import sys

from check_lef import netlist_ports
from lef_abstract import LefError


def pins(text):
    """{pin: (direction, [(related pin, timing type)])} from the cell's pin groups."""
    found = {}
    starts = [match for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = re.findall(r'related_pin\s*:\s*"([^"]+)"\s*;\s*(?:timing_sense\s*:\s*\w+\s*;\s*)?timing_type\s*:\s*(\w+)', body)
        found[match.group(1)] = (direction.group(1) if direction else "", arcs)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--voltage", type=float, required=True, help="nominal voltage of the corner")
    parser.add_argument("--no-arc", nargs="*", default=[], help="outputs known to have no arc (patterns)")
    args = parser.parse_args()

    faults = []

    def judge(passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            faults.append(text)

    with open(args.liberty) as handle:
        text = handle.read()
    try:
        ports = netlist_ports(args.netlist, args.top)
    except LefError as error:
        sys.exit(f"check_liberty: {error}")
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    judge(library is not None and library.group(1) == args.library, f"library {library and library.group(1)} ({args.library})")
    judge(voltage is not None and abs(float(voltage.group(1)) - args.voltage) < 1e-6,
          f"nominal voltage {voltage and voltage.group(1)} ({args.voltage})")
    judge(cells == [args.top], f"cells {' '.join(cells)} ({args.top})")
    found = pins(text)
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    judge(not missing and not extra, f"pins {len(found)} against {len(ports)} netlist ports"
          + (f", missing {' '.join(missing[:5])}" if missing else "") + (f", extra {' '.join(extra[:5])}" if extra else ""))
    wrong = sorted(name for name in set(ports) & set(found) if found[name][0] != ports[name])
    judge(not wrong, f"pin directions against the netlist: {len(wrong)} differ")
    arcs = sum(len(arcs) for _, arcs in found.values())
    checks = sum(1 for _, arcs in found.values() for _, kind in arcs if kind.startswith(("setup", "hold")))
    judge(arcs > 0 and checks > 0, f"{arcs} timing groups, {checks} of them setup or hold checks")
    bare = sorted(name for name, (direction, arcs) in found.items()
                  if direction == "output" and not any(kind in ("rising_edge", "falling_edge", "combinational") for _, kind in arcs))
    waived = [name for name in bare if any(fnmatch.fnmatch(name, pattern) for pattern in args.no_arc)]
    judge(len(waived) == len(bare), f"outputs without an arc: {len(bare)}"
          + (f" ({' '.join(bare[:8])})" if bare else "") + (f", of which known: {' '.join(waived)}" if waived else ""))
    print(f"LIBERTY CHECK {args.liberty} " + ("PASS" if not faults else f"FAIL ({len(faults)} faults)"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
