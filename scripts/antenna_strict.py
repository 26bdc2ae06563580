#!/usr/bin/env python3
"""Strict antenna check of a GDS with a stricter copy of the kit's KLayout antenna deck.

The kit's deck decides once for the whole net whether a diffusion discharges it, so a gate whose
lower metal reaches its driver only through a higher metal passes however long that lower metal
is. The copy written here counts a layer's metal only on nets that have no diffusion joined by
that layer or the ones below it, which is how the charge builds up while the layer is etched.

The copy is written at run time into the output folder from the kit under $PDK_ROOT; nothing of
the kit is kept in the project. The run passes only if KLayout ends with 0, its report is read,
and the report holds no marker. Usage:

    antenna_strict.py GDS TOPCELL OUTDIR [--expect-markers]

With --expect-markers the run passes only if the report holds a marker (the check's failing case).
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Each edit names the text it replaces and how often that text must occur in the kit's deck.
EDITS = [
    # No net-wide diode flag: every net is judged against the limit without a diode.
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    # The diffusion joins the metal of each layer's evaluation...
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },', 1),
    # ...and a net with one of over 0.16 um2 at that layer counts no metal there.
    ("put('#{ratio_name}', area(#{var}) / area)", "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)", 1),
]


def fail(message, code=2):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(code)


def write_deck(out_dir):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    source = os.path.join(pdk, DECK)
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"the kit's antenna deck holds {found} of the expected {count} '{old}'")
        text = text.replace(old, new)
    # The deck finds its rule tables beside itself.
    lines = text.split("\n")
    script_lines = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir =")]
    if len(script_lines) != 1:
        fail(f"the kit's antenna deck sets script_dir {len(script_lines)} times, expected once")
    lines[script_lines[0]] = f"script_dir = '{os.path.dirname(source)}'"
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines))
    return deck


def read_report(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"the report {report} has no categories or items section")
    rules = [c.findtext("name") for c in categories.findall("category")]
    if not rules:
        fail(f"the report {report} lists no rule")
    counts = {}
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return rules, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out_dir")
    parser.add_argument("--expect-markers", action="store_true")
    args = parser.parse_args()
    # KLayout takes relative paths from elsewhere: give it absolute ones.
    args.gds = os.path.abspath(args.gds)
    args.out_dir = os.path.abspath(args.out_dir)
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.out_dir, exist_ok=True)
    deck = write_deck(args.out_dir)
    report = os.path.join(args.out_dir, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.out_dir, "antenna_strict.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}"]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"KLayout ended with {status}; see {log}")
    rules, counts = read_report(report)
    total = sum(counts.values())
    print(f"ANTENNA STRICT {args.gds} ({args.top}): {len(rules)} rules, {total} markers")
    for name in sorted(counts):
        print(f"  {name}: {counts[name]}")
    if args.expect_markers:
        if total == 0:
            fail("the failing case gave no marker", 1)
        print("ANTENNA STRICT PASS: the failing case is flagged")
    else:
        if total != 0:
            fail(f"{total} markers", 1)
        print("ANTENNA STRICT PASS")


if __name__ == "__main__":
    main()
