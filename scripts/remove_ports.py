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
        declaration = re.compile(r"^\s*output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\s*\n", re.M)
        body, count = declaration.subn("", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as an output of {args.top}")

        # Pins on the port are left open. Any other use of it cannot be removed safely.
        reference = r"\\?" + re.escape(port) + r"(\s*\[\d+\])?\s*"
        body = re.sub(r"(\.\w+\s*\()\s*" + reference + r"\)", r"\1)", body)
        if re.search(r"(?<![\w$\\.])" + re.escape(port) + r"(?![\w$])", body):
            sys.exit(f"remove_ports: {port} is still used in {args.top} after its pins were opened")
    names = [name for name in names if name not in args.ports]

    text = text[:header.start(1) - 1] + "(" + ", ".join(names) + ");" + body + text[body_end:]
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
