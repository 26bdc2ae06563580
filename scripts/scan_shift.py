#!/usr/bin/env python3
"""Scan chain parameters for the shift bench, clock gate enables for the reset bench, and broken copies of the
placed netlist for the bench tests."""

import argparse
import re
import sys

FLOP_PREFIX = "sg13g2_sdfrbpq_"
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    return text.strip()


def instance_name(text):
    # Names of the chain list carry DEF escapes, those of the netlist carry Verilog escapes.
    return text.strip().lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        if not re.search(r"^\s*endmodule\s*$", self.text, re.M):
            sys.exit(f"error: {path} has no endmodule, the copy may be cut off")
        self.cells = {}
        self.drivers = {}
        self.aliases = {}
        self.spans = {}
        body = self.text[self.text.index(";") + 1:]
        offset = self.text.index(";") + 1
        for match in re.finditer(r"[^;]*;", body):
            statement = match.group(0)[:-1]
            head = statement.strip().split(None, 1)[0] if statement.strip() else ""
            if head in ("input", "output", "wire", "inout", "endmodule", ""):
                continue
            if head == "assign":
                found = ASSIGN.match(statement)
                if not found:
                    sys.exit(f"error: unparsed assignment: {statement.strip()[:120]}")
                self.aliases[net_name(found.group(1))] = net_name(found.group(2))
                continue
            found = STATEMENT.match(statement)
            if not found:
                sys.exit(f"error: unparsed statement: {statement.strip()[:120]}")
            cell, name, pins_text = found.groups()
            pins = {pin: net_name(net) for pin, net in PIN.findall(pins_text)}
            name = instance_name(name)
            self.cells[name] = (cell, pins)
            self.spans[name] = (offset + match.start(), offset + match.end())
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q", "L_HI", "L_LO"):
                    self.drivers[net] = (name, pin)

    def trace(self, net):
        """Follow a net back through buffers and inverters to a register or a port."""
        inverted = 0
        net = self.aliases.get(net, net)
        while net in self.drivers:
            name, pin = self.drivers[net]
            cell = self.cells[name][0]
            if cell.startswith(FLOP_PREFIX) and pin == "Q":
                return name, inverted
            if INVERTER_CELL.match(cell):
                inverted ^= 1
            elif not BUFFER_CELL.match(cell):
                return f"{cell} {name}", inverted
            net = self.cells[name][1]["A"]
        return net, inverted


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 4:
                    sys.exit(f"error: {path}:{number}: unparsed chain line")
                chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]),
                               "registers": []})
            elif len(words) == 1 and chains:
                chains[-1]["registers"].append(instance_name(words[0]))
            else:
                sys.exit(f"error: {path}:{number}: unparsed line")
    for chain in chains:
        if len(chain["registers"]) != chain["length"]:
            sys.exit(f"error: chain {chain['index']} lists {len(chain['registers'])} registers "
                     f"for a length of {chain['length']}")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))) or not chains:
        sys.exit("error: chain indices are not 0 to N-1")
    return sorted(chains, key=lambda chain: chain["index"])


def chain_polarity(netlist, chain):
    """Return 0 (true), 1 (inverted) or -1 (unknown) and the first broken link, if any."""
    index = chain["index"]
    sources = [f"scan_in[{index}]"] + chain["registers"]
    sinks = [(name, netlist.cells.get(name, (None, {}))[1].get("SCD")) for name in chain["registers"]]
    sinks.append((f"scan_out[{index}]", f"scan_out[{index}]"))
    polarity = 0
    for source, (sink, net) in zip(sources, sinks):
        if net is None:
            return -1, f"{sink} is not a scan register of the netlist"
        found, inverted = netlist.trace(net)
        if found != source:
            return -1, f"the scan input of {sink} comes from {found}, not {source}"
        polarity ^= inverted
    return polarity, None


# PARAMETERS FOR THE SHIFT BENCH
def write_parameters(arguments):
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    flops = sum(1 for cell, _ in netlist.cells.values() if cell.startswith(FLOP_PREFIX))
    listed = sum(chain["length"] for chain in chains)
    if flops != listed:
        sys.exit(f"error: the netlist holds {flops} scan registers, the chain list {listed}")
    polarities = []
    for chain in chains:
        polarity, broken = chain_polarity(netlist, chain)
        polarities.append(polarity)
        word = {0: "true", 1: "inverted", -1: "unknown"}[polarity]
        print(f"chain {chain['index']} {chain['domain']} length {chain['length']} netlist polarity {word}")
        if broken:
            print(f"note: chain {chain['index']}: {broken}")
    with open(arguments.output, "w") as handle:
        handle.write(f"// Written by scripts/scan_shift.py from {arguments.chains} and {arguments.netlist}.\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};\n")
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam int CHAIN_POLARITY [CHAIN_COUNT] = '{{{', '.join(map(str, polarities))}}};\n")
        domains = ", ".join(f'"{chain["domain"]}"' for chain in chains)
        handle.write(f"localparam string CHAIN_DOMAIN [CHAIN_COUNT] = '{{{domains}}};\n")


def replace_pin(netlist, name, pin, net):
    start, end = netlist.spans[name]
    statement = netlist.text[start:end]
    changed, count = re.subn(rf"\.{pin}\((\\\S+\s|[^()]*?)\)", lambda _: f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"error: pin {pin} of {name} not found exactly once")
    return netlist.text[:start] + changed + netlist.text[end:]


# BROKEN CHAIN
def break_chain(arguments):
    netlist = Netlist(arguments.netlist)
    chain = read_chains(arguments.chains)[arguments.chain]
    middle = chain["length"] // 2
    victim = chain["registers"][middle]
    skipped = chain["registers"][middle - 1]
    bypass = netlist.cells[skipped][1]["SCD"]
    print(f"chain {chain['index']}: scan input of {victim} moved to {bypass}, bypassing {skipped}")
    with open(arguments.output, "w") as handle:
        handle.write(replace_pin(netlist, victim, "SCD", bypass + " "))


# RESET TIED INACTIVE
def untie_reset(arguments):
    netlist = Netlist(arguments.netlist)
    found, _ = netlist.trace(arguments.port)
    if found not in netlist.cells or not netlist.cells[found][0].startswith(FLOP_PREFIX):
        sys.exit(f"error: {arguments.port} is not driven by a register through buffers ({found})")
    tie = next((pins["L_HI"] for cell, pins in netlist.cells.values() if cell == "sg13g2_tiehi"), None)
    if tie is None:
        sys.exit("error: no tie-high cell in the netlist")
    print(f"{arguments.port}: reset of {found} tied to {tie}")
    with open(arguments.output, "w") as handle:
        handle.write(replace_pin(netlist, found, "RESET_B", tie + " "))


# CLOCK GATE ENABLES
def clock_gates(netlist):
    return sorted(name for name, (cell, _) in netlist.cells.items() if CLOCK_GATE_CELL.match(cell))


def write_gate_enables(arguments):
    netlist = Netlist(arguments.netlist)
    gates = clock_gates(netlist)
    print(f"{len(gates)} clock gates")
    with open(arguments.output, "w") as handle:
        handle.write(f"// Written by scripts/scan_shift.py from {arguments.netlist}.\n")
        handle.write(f"localparam int GATE_COUNT = {len(gates)};\n")
        if not gates:
            handle.write("wire [0:0] gate_enable = 1'b0;\n")
            handle.write("localparam string GATE_NAME [1] = '{\"none\"};\n")
            return
        handle.write("wire [GATE_COUNT-1:0] gate_enable;\n")
        handle.write("localparam string GATE_NAME [GATE_COUNT] = '{\n    ")
        handle.write(",\n    ".join(f'"{name}"' for name in gates))
        handle.write("};\n")
        for index, name in enumerate(gates):
            handle.write(f"assign gate_enable[{index}] = dut.\\{name} .GATE;\n")


# GATE ENABLE CUT
def cut_gate_enable(arguments):
    netlist = Netlist(arguments.netlist)
    gates = clock_gates(netlist)
    if not gates:
        sys.exit("error: no clock gate in the netlist")
    victim = gates[len(gates) // 2]
    print(f"enable of {victim} moved to the undriven net {arguments.net}")
    with open(arguments.output, "w") as handle:
        handle.write(replace_pin(netlist, victim, "GATE", arguments.net + " "))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    parameters = commands.add_parser("parameters", help="chain lengths and polarities as a bench include")
    parameters.add_argument("--netlist", required=True)
    parameters.add_argument("--chains", required=True)
    parameters.add_argument("--output", required=True)
    parameters.set_defaults(run=write_parameters)
    broken = commands.add_parser("break-chain", help="copy with one register bypassed in the middle of a chain")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--output", required=True)
    broken.set_defaults(run=break_chain)
    reset = commands.add_parser("untie-reset", help="copy with the reset of the register behind a port tied high")
    reset.add_argument("--netlist", required=True)
    reset.add_argument("--port", required=True)
    reset.add_argument("--output", required=True)
    reset.set_defaults(run=untie_reset)
    enables = commands.add_parser("gate-enables", help="enable pins of every clock gate as a bench include")
    enables.add_argument("--netlist", required=True)
    enables.add_argument("--output", required=True)
    enables.set_defaults(run=write_gate_enables)
    cut = commands.add_parser("cut-gate-enable", help="copy with one clock gate enabled from an undriven net")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--net", default="gate_enable_cut")
    cut.add_argument("--output", required=True)
    cut.set_defaults(run=cut_gate_enable)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
