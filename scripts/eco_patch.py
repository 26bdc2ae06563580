#!/usr/bin/env python3
"""Edits that give the final netlist the resynthesized fan-in cones of the changed registers."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", re.S)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def plain(name):
    return name.strip().lstrip("\\")


def database_name(net):
    """Name of a netlist net in the layout database, which escapes the brackets of escaped names."""
    if net.startswith("\\"):
        return net[1:].replace("[", "\\[").replace("]", "\\]")
    return net


def base(name):
    return SUFFIX.sub("", name)


def read_directions(paths):
    """Output pins of every master in the LEF files."""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"^\s*endmodule\s*$", text, re.M):
            sys.exit(f"error: {path} has no endmodule")
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"[^;]*;", body):
            statement = match.group(0)[:-1]
            words = statement.split(None, 1)
            if not words or words[0] in ("wire", "endmodule"):
                continue
            if words[0] in ("input", "output", "inout"):
                found = PORT.match(statement)
                if not found:
                    sys.exit(f"error: {path}: unparsed port: {statement.strip()[:120]}")
                kind, high, low, name = found.groups()
                bits = [name] if high is None else [f"{name}[{index}]" for index in
                                                    range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if words[0] == "assign":
                found = ASSIGN.match(statement)
                if not found:
                    sys.exit(f"error: {path}: unparsed assignment: {statement.strip()[:120]}")
                self.aliases[found.group(1).strip()] = found.group(2).strip()
                continue
            found = STATEMENT.match(statement)
            if not found:
                sys.exit(f"error: {path}: unparsed statement: {statement.strip()[:120]}")
            cell, name, pins_text = found.groups()
            if cell not in outputs:
                sys.exit(f"error: {path}: no LEF names the master {cell}")
            name = plain(name)
            pins = {pin: net.strip() for pin, net in PIN.findall(pins_text) if net.strip()}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # Only output ports may be assigned, and the nets behind them count as outputs.
        for port, net in self.aliases.items():
            if plain(port) not in self.outputs:
                sys.exit(f"error: {path} assigns {port}, which the patch does not follow")
            self.outputs.add(plain(net))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="netlist of the release layout")
    parser.add_argument("--synth", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="registers whose next state differs, and new registers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register-cells", default=r"sg13g2_s?dfrbpq?_\d+")
    parser.add_argument("--scan-map", nargs="*", default=[], help="pairs of plain and scan masters")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    outputs = read_directions(args.lef)
    register_cell = re.compile(args.register_cells + "$")
    final = Netlist(args.final, outputs)
    synth = Netlist(args.synth, outputs)
    scan_map = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))

    final_registers = {base(name): name for name, (cell, _) in final.cells.items() if register_cell.match(cell)}
    synth_registers = {base(name): name for name, (cell, _) in synth.cells.items() if register_cell.match(cell)}
    changed = []
    with open(args.changed) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[1] not in ("changed", "new"):
                sys.exit(f"error: {args.changed}: the patch takes changed and new registers only: {line.strip()}")
            changed.append(words[0])
    missing = [name for name in changed if name not in synth_registers]
    if missing:
        sys.exit(f"error: changed registers not in the resynthesized netlist: {missing[:5]}")
    new_registers = [name for name in changed if name not in final_registers]

    edits = []
    net_map = {}
    cell_map = {}
    counter = {"net": 0, "cell": 0}

    def new_net():
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        edits.append(f"net {name}")
        return name

    # BOUNDARY OF THE CONES
    def final_net(net):
        """Net of the final netlist for a net of the resynthesized one, or None if the cone goes on."""
        if net in net_map:
            return net_map[net]
        driver = synth.drivers.get(net)
        if driver is None:
            if plain(net) not in synth.inputs:
                sys.exit(f"error: net {net} of the resynthesized netlist has no driver")
            mapped = net
            loads = final.loads.get(net, [])
            # An input port reaches the logic through its buffer.
            if len(loads) == 1 and final.cells[loads[0][0]][0].startswith("sg13g2_buf"):
                buffer_cell = final.cells[loads[0][0]]
                mapped = next(net for pin, net in buffer_cell[1].items() if pin in outputs[buffer_cell[0]])
            net_map[net] = mapped
            return mapped
        name, pin = driver
        cell = synth.cells[name][0]
        if register_cell.match(cell):
            key = base(name)
            if key in new_registers:
                mapped = net_map.setdefault(net, new_net())
                return mapped
            final_name = final_registers.get(key)
            if final_name is None:
                sys.exit(f"error: register {key} is in neither the final netlist nor the changed list")
            mapped = final.cells[final_name][1].get(pin)
            if mapped is None:
                # The layout left this output open, so it is connected here.
                mapped = new_net()
                edits.append(f"connect {final_name} {pin} {mapped}")
            net_map[net] = mapped
            return mapped
        if not cell.startswith("sg13g2_") or cell.startswith("sg13g2_slgcp"):
            if name not in final.cells:
                sys.exit(f"error: block {name} is missing from the final netlist")
            mapped = final.cells[name][1].get(pin)
            if mapped is None:
                sys.exit(f"error: pin {name}/{pin} is open in the final netlist")
            net_map[net] = mapped
            return mapped
        return None

    # COPY OF THE CONES
    def copy_cone(net):
        mapped = final_net(net)
        if mapped is not None:
            return mapped
        name, _ = synth.drivers[net]
        cell, pins = synth.cells[name]
        counter["cell"] += 1
        copy = f"eco_cell_{counter['cell']}"
        cell_map[name] = copy
        edits.append(f"cell {copy} {cell}")
        for pin, pin_net in sorted(pins.items()):
            if pin in outputs[cell] and (pin_net == net or pin_net in synth.loads):
                net_map[pin_net] = new_net()
                edits.append(f"connect {copy} {pin} {net_map[pin_net]}")
        for pin, pin_net in sorted(pins.items()):
            if pin not in outputs[cell]:
                edits.append(f"connect {copy} {pin} {copy_cone(pin_net)}")
        return net_map[net]

    def sibling_net(register, pin):
        """Net of the final netlist on PIN of an unchanged register that shares the resynthesized net."""
        net = synth.cells[register][1][pin]
        for load, load_pin in synth.loads.get(net, []):
            key = base(load)
            if load_pin == pin and key in final_registers and key not in changed:
                return final.cells[final_registers[key]][1][pin]
        sys.exit(f"error: no unchanged register shares {register}/{pin}")

    # NEW REGISTERS
    scan_pins = {}
    for key in changed:
        name = synth_registers[key]
        cell, pins = synth.cells[name]
        if key in new_registers:
            master = scan_map.get(cell, cell)
            edits.append(f"cell {name} {master}")
            if "Q" in pins:
                edits.append(f"connect {name} Q {final_net(pins['Q'])}")
            edits.append(f"connect {name} CLK {sibling_net(name, 'CLK')}")
            edits.append(f"connect {name} RESET_B {sibling_net(name, 'RESET_B')}")
            if master != cell:
                reference = final.cells[final_registers[next(k for k in changed if k in final_registers)]][1]
                edits.append(f"connect {name} SCE {reference['SCE']}")
                scan_pins[name] = master
        else:
            final_name = final_registers[key]
            for pin in ("CLK", "RESET_B"):
                if sibling_net(name, pin) is None:
                    sys.exit(f"error: {key}/{pin} changed, which the patch does not follow")

    # CONES
    for key in changed:
        name = synth_registers[key]
        target = name if key in new_registers else final_registers[key]
        d_net = synth.cells[name][1]["D"]
        if key not in new_registers:
            edits.append(f"disconnect {target} D")
        edits.append(f"connect {target} D {copy_cone(d_net)}")

    # SWEEP
    # The old cones lose their loads at the changed registers' data pins. A cell of the final netlist whose
    # outputs then drive nothing is removed, and so on backwards.
    loads = {net: list(items) for net, items in final.loads.items()}
    for key in changed:
        if key in final_registers:
            register = final_registers[key]
            d_net = final.cells[register][1]["D"]
            loads[d_net] = [item for item in loads[d_net] if item != (register, "D")]
    removed = []
    queue = [final.cells[final_registers[key]][1]["D"] for key in changed if key in final_registers]
    while queue:
        net = queue.pop()
        if loads.get(net) or plain(net) in final.outputs or net not in final.drivers:
            continue
        name, _ = final.drivers[net]
        cell, pins = final.cells[name]
        if name in removed or register_cell.match(cell) or not cell.startswith("sg13g2_"):
            continue
        driven = [pin_net for pin, pin_net in pins.items() if pin in outputs[cell]]
        if any(loads.get(pin_net) or plain(pin_net) in final.outputs for pin_net in driven):
            continue
        removed.append(name)
        for pin, pin_net in pins.items():
            if pin not in outputs[cell]:
                loads[pin_net] = [item for item in loads.get(pin_net, []) if item != (name, pin)]
                queue.append(pin_net)
    edits.extend(f"remove {name}" for name in removed)

    with open(args.output, "w") as handle:
        handle.write(f"# edits of the final netlist from {args.synth}, written by scripts/eco_patch.py\n")
        for edit in edits:
            words = edit.split(" ")
            if words[0] == "connect":
                words[3] = database_name(words[3])
            handle.write(" ".join(words) + "\n")
        for name, master in sorted(scan_pins.items()):
            handle.write(f"scan {name}\n")
    print(f"eco_patch: {len(changed)} changed registers, {len(new_registers)} of them new, "
          f"{counter['cell']} cone cells copied, {counter['net']} nets made, {len(removed)} cells swept")


if __name__ == "__main__":
    main()
