#!/usr/bin/env python3
"""Count the instances of a flat netlist by master, and refuse masters that the hand-off netlist must not hold."""
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--refuse", nargs="+", default=[], help="master patterns that must not be instantiated")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    body = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\b.*?^\s*endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"check_netlist: no module {args.top} in {args.netlist}")
    masters = {}
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", body.group(0), re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
    if not masters:
        sys.exit(f"check_netlist: module {args.top} has no instance")
    refused = {master: count for master, count in masters.items()
               if any(fnmatch.fnmatch(master, pattern) for pattern in args.refuse)}
    print(f"check_netlist: {sum(masters.values())} instances of {len(masters)} masters in {args.top}")
    for master, count in sorted(refused.items()):
        print(f"FAIL {count} instances of {master}")
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    main()
