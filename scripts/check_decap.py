#!/usr/bin/env python3
"""Check that the decap cells inserted before detailed routing all reach the final layout, and that no stage
log reports a failed legalization, filler cells in the way or a gap that no filler fits."""
import argparse
import re
import sys

# Failed legalization, filler cells in the way, and a gap that no filler fits
MESSAGES = ("DPL-0036", "DPL-0037", "DPL-0002")


def def_count(path, pattern):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"check_decap: no COMPONENTS in {path}")
    return len(re.findall(r"^\s*- \S+ " + pattern + r"\b", section.group(2), re.M))


def netlist_count(path, pattern):
    with open(path) as handle:
        return len(re.findall(r"^\s*" + pattern + r"\s+\S+\s*\(", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inserted", help="log of the stage that inserts the decap cells; else the DEF's count")
    parser.add_argument("--def", dest="final_def", required=True, help="final DEF")
    parser.add_argument("--netlist", action="append", default=[], help="netlist that must hold every decap cell")
    parser.add_argument("--logs", nargs="+", default=[], help="stage logs")
    args = parser.parse_args()

    faults = []
    pattern = r"sg13g2_decap_\w+"
    final = def_count(args.final_def, pattern)
    if args.inserted:
        with open(args.inserted) as handle:
            found = re.findall(r"^DECAP inserted (\d+) cells", handle.read(), re.M)
        if len(found) != 1:
            sys.exit(f"check_decap: {len(found)} lines 'DECAP inserted' in {args.inserted}")
        inserted = int(found[0])
        print(f"inserted {inserted} decap cells ({args.inserted})")
    else:
        inserted = final
    if inserted == 0:
        faults.append("no decap cell was inserted")
    print(f"final DEF {final} decap cells ({args.final_def})")
    if final != inserted:
        faults.append(f"final DEF holds {final} decap cells, {inserted} were inserted")
    for path in args.netlist:
        count = netlist_count(path, pattern)
        print(f"netlist {count} decap cells ({path})")
        if count != inserted:
            faults.append(f"netlist {path} holds {count} decap cells, {inserted} were inserted")

    for path in args.logs:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if any(message in line for message in MESSAGES):
                    faults.append(f"{path}:{number}: {line.strip()}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"DECAP CHECK {'FAIL' if faults else 'PASS'}: {len(args.logs)} stage logs read")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
