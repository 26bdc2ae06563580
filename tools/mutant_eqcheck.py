#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
]
LIBS = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
LIBS += [KIT / f"sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in MACROS]
DONT_USE = ["sg13g2_sdf*", "sg13g2_dlh*", "sg13g2_dll*", "sg13g2_dlygate*", "sg13g2_ebufn_*", "sg13g2_einvn_*"]


# Exit 1 stays the checker's verdict of a difference, so every failure before the check exits 5.
def fail(message, status=5):
    print(f"mutant_eqcheck: {message}")
    sys.exit(status)


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                              cwd=cwd).returncode


def sources(tree, proof):
    names = proof["files"] + proof.get("cut", [])
    # The proofs cut the gated register groups out. Here they stay in, with the kit's clock gate.
    if proof.get("cut"):
        names.append("rtl/dsrx_clock_gate.v")
    return [tree / name for name in names] + [ROOT / name for name in proof.get("context", [])]


def design_flags(proof):
    flags = ["--top", proof["top"]]
    for name, value in proof.get("parameters", {}).items():
        flags += ["-G", f"{name}={value}"]
    for lib in LIBS:
        flags += ["--lib", lib]
    return flags


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    proofs = tomllib.loads((ROOT / "formal/proofs.toml").read_text())
    if args.name not in proofs:
        fail(f"no entry {args.name} in formal/proofs.toml")
    proof = proofs[args.name]

    # The checker refuses paths through links and inputs in its own folder, so the work folder is resolved
    # and the inputs go one folder below it.
    work = Path(os.path.realpath(args.work)) / args.name
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    # MUTATED COPY
    mutant = inputs / "mutant"
    shutil.copytree(ROOT / "rtl", mutant / "rtl")
    with open(ROOT / proof["patch"]) as handle:
        if subprocess.run(["patch", "-s", "-p1", "-d", str(mutant)], stdin=handle).returncode != 0:
            fail(f"{proof['patch']} does not apply to rtl/")
    if subprocess.run(["diff", "-rq", str(ROOT / "rtl"), str(mutant / "rtl")],
                      stdout=subprocess.DEVNULL).returncode == 0:
        fail(f"{proof['patch']} changes nothing")

    # GOLDEN
    status = run(["gatesyn", "ref", *design_flags(proof), "--threads", args.threads,
                  "--findings", inputs / "golden.findings", "-o", inputs / "golden.v",
                  *sources(ROOT, proof)], work / "golden.log", work)
    if status != 0:
        fail(f"the golden was not written, see {work}/golden.log")

    # The job leaves golden_x at free, so an x of the RTL must match whatever value it takes. Other open
    # values are not covered by the job and stop the run.
    findings = (inputs / "golden.findings").read_text().splitlines()
    for line in findings:
        if line.startswith("x "):
            print(f"mutant_eqcheck: RTL value left open: {line}")
    uncovered = [line for line in findings
                 if re.match(r"(z|undriven|full_case|parallel_case|latch|stop) ", line)]
    if uncovered:
        fail("the golden has findings that the job does not cover: " + "; ".join(uncovered), 4)

    # CANDIDATE
    # The checker takes no word-level cells in the candidate, so the mutated copy is synthesized, and the
    # synthesis self-check has to prove that netlist equal to the mutated copy.
    status = run(["gatesyn", *design_flags(proof), "--lef", KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef",
                  "--period", "8140", "--same-polarity", "--registers", "keep", "--provable",
                  *[word for cell in DONT_USE for word in ("--dont-use", cell)],
                  "--stages", inputs / "stages", "--threads", args.threads, "-o", inputs / "candidate.v",
                  *sources(mutant, proof)], work / "candidate.log", work)
    synthesis_log = (work / "candidate.log").read_text()
    if status != 0 or "[PROOF-001] self-check: proved" not in synthesis_log:
        fail(f"the mutated copy was not synthesized with a passing self-check, see {work}/candidate.log")

    # JOB
    top_ports = re.search(r"module\s+" + re.escape(proof["top"]) + r"\s*\((.*?)\);",
                          (inputs / "golden.v").read_text(), re.S)
    if not top_ports:
        fail("the golden has no top module")
    constants = "{scan_en: 0}" if re.search(r"\bscan_en\b", top_ports.group(1)) else "{}"
    job = (ROOT / "tools/eqcheck_mutant.yaml").read_text()
    for key, value in {
        "@TOP@": proof["top"],
        "@LIBS@": ", ".join(f"'{lib}'" for lib in LIBS),
        "@CLOCK@": proof["clock"],
        "@RESET@": proof["reset"],
        "@CONSTANTS@": constants,
        "@THREADS@": str(args.threads),
        "@BUDGET@": str(args.budget),
    }.items():
        job = job.replace(key, value)
    (work / "job.yaml").write_text(job)

    # CHECK
    # The checker keeps to its own budget. The limit here only catches a run that overshoots it.
    start = time.monotonic()
    try:
        with open(work / "run.log", "w") as handle:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=args.budget + 120).returncode
    except subprocess.TimeoutExpired:
        status = 2
    elapsed = time.monotonic() - start

    for line in (work / "run.log").read_text().splitlines():
        if re.search(r"Verdict|Found difference|diagnosis", line):
            print(re.sub(r"^\[[^]]*\] \[\w+\] \[eqcheck\] ", "", line))
    summary = f"{args.name}: exit {status} after {elapsed:.0f} s"
    (work / "summary.txt").write_text(summary + "\n")
    print(f"mutant_eqcheck: {summary}, see {work}/run.log")
    sys.exit(status)


if __name__ == "__main__":
    main()
