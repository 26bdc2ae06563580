#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(2)


# MUTATED COPY
def make_copy(work, patch):
    copy = work / "mutant"
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    with open(patch) as handle:
        status = subprocess.run(["patch", "-s", "-p1", "-d", str(copy)], stdin=handle).returncode
    if status != 0:
        fail(f"{patch} does not apply to rtl/")
    if subprocess.run(["diff", "-rq", str(ROOT / "rtl"), str(copy / "rtl")], stdout=subprocess.DEVNULL).returncode == 0:
        fail(f"{patch} changes nothing")
    return copy


# ONE SIDE OF THE MITER
def prepare(side, source, proof, work):
    files = [str(source / name) for name in proof["files"]]
    files += [str(ROOT / name) for name in proof.get("context", [])]
    files.append(str(ROOT / "formal/sram_model.v"))
    top = proof["top"]

    script = [f"read_verilog -sv {' '.join(files)}"]
    if proof.get("cut"):
        script.append(f"read_verilog -lib {' '.join(str(source / name) for name in proof['cut'])}")
    for name, value in proof.get("parameters", {}).items():
        script.append(f"chparam -set {name} {value} {top}")

    # A parameter set on the top and a parameter inside a mutated copy can leave the top under its derived
    # name, so it is renamed back.
    script += [
        f"hierarchy -check -top {top}",
        f"rename -top {top}",
        "proc",
        "flatten",
        # The macro pins are kept as outputs: equal pins in both copies are what lets them share one read value.
        "expose w:*.u_macro.?_MEN w:*.u_macro.?_WEN w:*.u_macro.?_REN w:*.u_macro.?_ADDR w:*.u_macro.?_DIN "
        "w:*.u_macro.?_BM w:*.u_macro.?_BIST_EN",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        # Undefined values (a read past the end of a register array, a case without default) are taken as
        # zero in both copies, so that no difference can come from them.
        "setundef -zero",
        "design -save flat",
        "blackbox =*",
        f"write_json {side}_ports.json",
        "design -load flat",
        "expose -dff",
        f"write_json {side}_state.json",
        f"expose -evert {top}/t:*dsrx_gated_register*",
        "setundef -undriven -expose",
        f"rename -top {side}",
        f"write_rtlil {side}.il",
        "blackbox =*",
        f"write_json {side}_final.json",
    ]
    (work / f"{side}.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", f"{side}_yosys.log", "-s", f"{side}.ys"], work / f"{side}_yosys.out", cwd=work):
        fail(f"yosys failed on the {side} copy, see {work}/{side}_yosys.log")


def ports(path, module):
    data = json.loads(path.read_text())["modules"][module]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in data.items()}


# The exposed registers, and the bits of every output that alias a left-out register bit. Every
# flip-flop must drive an output, so that the assumption on the first state covers the whole state.
def selected_bits(netlist, spec):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)(?::(\d+))?\])?", spec)
    name = match.group(1)
    if name not in netlist["netnames"]:
        fail(f"no register {name}")
    bits = netlist["netnames"][name]["bits"]
    offset = netlist["netnames"][name].get("offset", 0)
    if match.group(2) is None:
        return bits
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) else high
    return bits[low - offset:high - offset + 1]


def exposed_outputs(path, module, excluded):
    netlist = json.loads(path.read_text())["modules"][module]
    outputs = {name: port["bits"] for name, port in netlist["ports"].items() if port["direction"] == "output"}
    state = set()
    for cell in netlist["cells"].values():
        if "latch" in cell["type"] or cell["type"] in ("$sr", "$_SR_"):
            fail(f"{module} has a latch, which the proof does not model")
        if "dff" in cell["type"]:
            state.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    exposed = set(bit for bits in outputs.values() for bit in bits if isinstance(bit, int))
    if state - exposed:
        fail(f"{len(state - exposed)} register bits of {module} drive no output")
    left_out = set()
    for spec in excluded:
        bits = selected_bits(netlist, spec)
        if not bits or not set(bits) <= state:
            fail(f"{spec} is not a register of {module}")
        left_out.update(bits)
    masks = {}
    for name, bits in outputs.items():
        positions = [index for index, bit in enumerate(bits) if bit in left_out]
        if positions:
            masks[name] = positions
    return set(outputs), masks


# MITER HARNESS
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_harness(work, proof):
    top = proof["top"]
    original = ports(work / "gold_ports.json", top)
    gold = ports(work / "gold_final.json", "gold")
    gate = ports(work / "gate_final.json", "gate")
    state, masks = exposed_outputs(work / "gold_state.json", top, proof.get("excluded", []))
    gate_state, gate_masks = exposed_outputs(work / "gate_state.json", top, proof.get("excluded", []))
    state |= gate_state
    for name, positions in gate_masks.items():
        masks[name] = sorted(set(masks.get(name, [])) | set(positions))
    (work / "excluded.txt").write_text("".join(f"{name} bits {positions}\n" for name, positions in sorted(masks.items())))

    for name in masks:
        if name in original:
            fail(f"{name} is a port of {top} and cannot be left out of the comparison")
    for name in set(gold) ^ set(gate):
        if name not in masks:
            fail(f"{name} is only in one copy")
    for name in set(gold) & set(gate):
        if gold[name] != gate[name]:
            fail(f"{name} differs in direction or width between the copies")

    start_equal = [name for name in state if name in gold and name in gate]
    inputs = sorted(name for name, (direction, _) in gold.items() if direction == "input")
    outputs = sorted(name for name, (direction, _) in gold.items() if direction == "output")
    lines = ["module miter ("]
    lines.append(",\n".join(f"    input wire [{gold[name][1] - 1}:0] {verilog_name('in.' + name)}" for name in inputs))
    lines.append(");")
    for side in ("gold", "gate"):
        for name in outputs:
            lines.append(f"    wire [{gold[name][1] - 1}:0] {verilog_name(side + '.' + name)};")
    for side, side_ports in (("gold", gold), ("gate", gate)):
        connections = [f"        .{verilog_name(name)}({verilog_name('in.' + name)})" for name in inputs]
        connections += [f"        .{verilog_name(name)}({verilog_name(side + '.' + name)})"
                        for name in outputs if name in side_ports]
        lines.append(f"    {side} u_{side} (\n" + ",\n".join(connections) + "\n    );")

    # Both copies start from one state, taken at random, and reset is asserted in the first cycle.
    lines.append("    reg first = 1'b1;")
    lines.append(f"    always @(posedge {verilog_name('in.' + proof['clock'])}) first <= 1'b0;")
    lines.append("    always @* begin")
    lines.append("        if (first) begin")
    lines.append(f"            assume ({verilog_name('in.' + proof['reset'])} == 1'b0);")
    for name in start_equal:
        lines.append(f"            assume ({verilog_name('gold.' + name)} == {verilog_name('gate.' + name)});")
    lines.append("        end")
    compared = 0
    for name in outputs:
        width = gold[name][1]
        positions = masks.get(name, [])
        if len(positions) == width:
            continue
        compared += 1
        if not positions:
            lines.append(f"        assert ({verilog_name('gold.' + name)} == {verilog_name('gate.' + name)});")
        else:
            mask = "".join("0" if index in positions else "1" for index in reversed(range(width)))
            lines.append(f"        assert (({verilog_name('gold.' + name)} & {width}'b{mask}) == "
                         f"({verilog_name('gate.' + name)} & {width}'b{mask}));")
    if compared == 0:
        fail("the miter compares no output")
    lines.append("    end")
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")
    return len(start_equal), compared


# PROOF
def write_sby(work, depth, engine):
    (work / "proof.sby").write_text(f"""[options]
mode prove
depth {depth}

[engines]
{engine}

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal miter.sv
prep -top miter

[files]
gold.il
gate.il
miter.sv
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", help="name of a proof in formal/proofs.toml")
    parser.add_argument("--work", required=True)
    parser.add_argument("--depth", type=int, help="induction depth instead of the table's")
    parser.add_argument("--engine", help="engine line instead of the table's")
    args = parser.parse_args()

    table = tomllib.loads((ROOT / "formal/proofs.toml").read_text())
    if args.proof not in table:
        fail(f"no proof {args.proof} in formal/proofs.toml")
    proof = table[args.proof]
    if args.depth:
        proof["depth"] = args.depth
    if args.engine:
        proof["engine"] = args.engine

    work = Path(args.work).resolve() / args.proof
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    copy = make_copy(work, ROOT / proof["patch"])

    started = time.time()
    prepare("gold", ROOT, proof, work)
    prepare("gate", copy, proof, work)
    start_equal, compared = write_harness(work, proof)
    write_sby(work, proof["depth"], proof["engine"])

    # The solver processes are children of sby, so a time-out stops the whole process group.
    with open(work / "sby.out", "w") as log:
        solver = subprocess.Popen(["sby", "-f", "proof.sby"], stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                  start_new_session=True)
        try:
            status = solver.wait(timeout=proof.get("timeout", 1800))
        except subprocess.TimeoutExpired:
            os.killpg(solver.pid, signal.SIGTERM)
            solver.wait()
            status = None
    seconds = time.time() - started

    verdict_file = work / "proof" / "status"
    verdict = verdict_file.read_text().split()[0] if verdict_file.exists() else "ERROR"
    if status is None:
        verdict = "TIMEOUT"
    summary = (f"{args.proof}: {verdict} ({proof['engine']}, k-induction depth {proof['depth']}, {start_equal} outputs "
               f"equal at the start, {compared} compared, {seconds:.0f} s)")
    (work / "summary.txt").write_text(summary + "\n")
    print(summary)

    inductive = "successful proof by k-induction" in (work / "sby.out").read_text()
    if not (status == 0 and verdict == "PASS" and inductive):
        sys.exit(1)


if __name__ == "__main__":
    main()
