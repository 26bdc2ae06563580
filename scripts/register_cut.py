#!/usr/bin/env python3
"""Cut two flat netlists at their registers, so that an equivalence check compares next-state logic alone."""

import argparse
import re
import sys

REGISTER_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
HEADER = re.compile(r"^(\s*module\s+\w+\s*\()(.*?)(\)\s*;)", re.S | re.M)


def register_name(text):
    # Registers pair by the RTL name. The suffix that synthesis appends names the inferred kind, which can
    # differ between two runs (an enable merged into the data logic, say).
    return re.sub(r"\$_[A-Z0-9_]+$", "", text.strip().lstrip("\\"))


def port_name(kind, register, pin=None):
    # Names are made plain, so both netlists must map each register to the same port.
    plain = re.sub(r"[^A-Za-z0-9_]", "_", register)
    return f"cut_{kind}_{plain}" + (f"_{pin}" if pin else "")


def read(path):
    with open(path) as handle:
        text = handle.read()
    header = HEADER.search(text)
    if not header or not re.search(r"^\s*endmodule\s*$", text, re.M):
        sys.exit(f"error: {path} is not one flat module")
    registers = {}
    for match in re.finditer(r"[^;]*;", text[header.end():]):
        statement = match.group(0)[:-1]
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        found = STATEMENT.match(statement)
        if not found:
            sys.exit(f"error: {path}: unparsed statement: {statement.strip()[:120]}")
        cell, name, pins = found.groups()
        if REGISTER_CELL.match(cell):
            start = header.end() + match.start()
            registers[register_name(name)] = (start, header.end() + match.end(), cell,
                                              {pin: net.strip() for pin, net in PIN.findall(pins)})
    return text, header, registers


def write(path, text, header, registers, inputs, outputs):
    pieces = []
    position = header.end()
    body = []
    for name in sorted(registers, key=lambda name: registers[name][0]):
        start, end, cell, pins = registers[name]
        pieces.append(text[position:start])
        position = end
        lines = []
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            if pin == "Q":
                lines.append(f"  assign {net} = {port_name('q', name)};")
            elif (name, pin) in outputs:
                lines.append(f"  assign {port_name('d', name, pin)} = {net} ;")
        body.append("\n".join(lines) + "\n")
        pieces.append(body[-1])
    pieces.append(text[position:])
    ports = [port_name("q", name) for name in inputs] + [port_name("d", name, pin) for name, pin in outputs]
    declarations = "".join(f"  input {port_name('q', name)};\n" for name in inputs)
    declarations += "".join(f"  output {port_name('d', name, pin)};\n" for name, pin in outputs)
    head = header.group(1) + header.group(2) + ", " + ", ".join(ports) + header.group(3) + "\n" + declarations
    with open(path, "w") as handle:
        handle.write(text[:header.start()] + head + "".join(pieces))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--golden-output", required=True)
    parser.add_argument("--candidate-output", required=True)
    parser.add_argument("--registers", required=True, help="list of common, golden-only and candidate-only registers")
    parser.add_argument("--skip", help="registers whose pins are not compared, one a line")
    args = parser.parse_args()
    skipped = set()
    if args.skip:
        with open(args.skip) as handle:
            skipped = {line.strip() for line in handle if line.strip()}

    golden = read(args.golden)
    candidate = read(args.candidate)
    golden_names = set(golden[2])
    candidate_names = set(candidate[2])
    common = sorted(golden_names & candidate_names)
    every = sorted(golden_names | candidate_names)
    plain = {}
    for name in every:
        plain.setdefault(port_name("q", name), []).append(name)
    clashes = [names for names in plain.values() if len(names) > 1]
    if clashes:
        sys.exit(f"error: registers share a plain name: {clashes[0]}")

    # Every register's output is an input of both copies. Only common registers' pins are compared.
    unknown = skipped - set(common)
    if unknown:
        sys.exit(f"error: skipped registers that both netlists do not hold: {sorted(unknown)[:5]}")
    outputs = []
    for name in common:
        if name in skipped:
            continue
        golden_pins = {pin for pin, net in golden[2][name][3].items() if net and pin != "Q"}
        candidate_pins = {pin for pin, net in candidate[2][name][3].items() if net and pin != "Q"}
        if golden_pins != candidate_pins:
            sys.exit(f"error: register {name} has pins {sorted(golden_pins)} against {sorted(candidate_pins)}")
        outputs.extend((name, pin) for pin in sorted(golden_pins))
    write(args.golden_output, *golden, every, outputs)
    write(args.candidate_output, *candidate, every, outputs)

    with open(args.registers, "w") as handle:
        for name in every:
            side = "common" if name in common else ("golden" if name in golden_names else "candidate")
            handle.write(f"{side} {name}\n")
    print(f"register_cut: {len(common)} common registers, {len(golden_names - candidate_names)} only in the "
          f"golden, {len(candidate_names - golden_names)} only in the candidate, {len(outputs)} compared pins")


if __name__ == "__main__":
    main()
