#!/usr/bin/env python3
"""Write a copy of a flat netlist whose top module lacks the given output ports."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"remove_ports: module {args.top} has no endmodule")
    body = text[header.end():body_end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\s*\n)", re.M)
        # The port becomes an internal net, so every pin on it stays connected.
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as an output of {args.top}")
    names = [name for name in names if name not in args.ports]

    text = text[:header.start(1) - 1] + "(" + ", ".join(names) + ");" + body + text[body_end:]
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
