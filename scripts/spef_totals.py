#!/usr/bin/env python3
"""Total capacitance and resistance of SPEF files, and their ratio to the first file net by net."""
import argparse
import statistics
import sys

UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """{net: (capacitance pF, resistance ohm)}."""
    nets = {}
    names = {}
    scale = {"C": None, "R": None}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                scale[line[1]] = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                else:
                    section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                net = names.get(parts[1], parts[1])
                nets[net] = [float(parts[2]), 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) == 4:
                    nets[net][1] += float(parts[3])
    if None in scale.values():
        sys.exit(f"spef_totals: {path} has no C_UNIT or R_UNIT")
    if not nets:
        sys.exit(f"spef_totals: {path} has no net")
    return {net: (cap * scale["C"], res * scale["R"]) for net, (cap, res) in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--ratio", type=float,
                        help="capacitance ratio that every later file must have to the first, with equal resistance")
    args = parser.parse_args()

    first = None
    faults = 0
    print(f"{'file':60s} {'nets':>7s} {'C (pF)':>10s} {'R (kohm)':>10s} {'C ratio':>8s} {'R ratio':>8s} "
          f"{'net C ratio (median)':>21s}")
    for path in args.spef:
        nets = read_spef(path)
        capacitance = sum(value[0] for value in nets.values())
        resistance = sum(value[1] for value in nets.values())
        ratios = ("", "", "")
        if first is None:
            first = (nets, capacitance, resistance)
        else:
            shared = [net for net in nets if net in first[0] and first[0][net][0] > 0]
            median = statistics.median(nets[net][0] / first[0][net][0] for net in shared) if shared else float("nan")
            ratios = (f"{capacitance / first[1]:.4f}", f"{resistance / first[2]:.4f}", f"{median:.4f} of {len(shared)}")
            if args.ratio and (abs(capacitance / first[1] / args.ratio - 1) > 0.005
                               or abs(resistance / first[2] - 1) > 0.001 or len(nets) != len(first[0])):
                faults += 1
        print(f"{path[-60:]:60s} {len(nets):7d} {capacitance:10.3f} {resistance / 1e3:10.1f} "
              f"{ratios[0]:>8s} {ratios[1]:>8s} {ratios[2]:>21s}")
    if args.ratio:
        print(f"SPEF RATIO {'PASS' if not faults else 'FAIL'} (capacitance {args.ratio:.4f} of the first, "
              "resistance equal)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
