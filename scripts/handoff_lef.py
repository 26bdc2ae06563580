#!/usr/bin/env python3
"""Turn the block's bounding-box abstract into one with the L outline and nothing in the notch."""
import argparse
import sys

from lef_abstract import LefError, number, read_macro
from outline import DefError, EDGE_REACH, approach, nearest_edge, notches, overlap, read_def, subtract


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF abstract written by the router")
    parser.add_argument("def_file", help="final DEF, for the outline")
    parser.add_argument("--macro", default="dsrx")
    parser.add_argument("--clearance", type=float, required=True,
                        help="um kept free on both sides of the way from a notch pin to its edge")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        outline, _ = read_def(args.def_file)
        macro = read_macro(args.abstract, args.macro)
    except (DefError, LefError) as error:
        sys.exit(f"handoff_lef: {error}")
    cuts = notches(outline)
    if not cuts:
        sys.exit("handoff_lef: the outline is a rectangle, there is no notch to cut")
    if macro["obs_span"] is None:
        sys.exit("handoff_lef: the abstract has no OBS")

    # A pin in the notch is a layout fault, not something to cut away here.
    for name, pin in sorted(macro["pins"].items()):
        for layer, *box in pin["shapes"]:
            if any(overlap(box, cut) for cut in cuts):
                sys.exit(f"handoff_lef: pin {name} has a {layer} shape in the notch")

    # CUT THE NOTCH OUT OF EVERY LAYER
    kept = {}
    removed = {}
    for layer, kind, values in macro["obstructions"]:
        if kind != "RECT":
            sys.exit(f"handoff_lef: a {kind} obstruction on {layer}; only rectangles are cut")
        pieces = [values]
        for cut in cuts:
            pieces = [piece for box in pieces for piece in subtract(box, cut)]
        if pieces != [values]:
            removed[layer] = removed.get(layer, 0) + 1
        kept.setdefault(layer, []).extend(pieces)

    # OPEN THE WAY TO THE NOTCH PINS
    # The notch pins stand back from the edge, and the abstract's merged obstructions cover the gap. Each pin gets
    # a clear way to its edge on its own layer. The read-back check holds every such way to the exact layout.
    opened = 0
    for name, pin in sorted(macro["pins"].items()):
        for layer, *box in pin["shapes"]:
            gap, edge, segment = nearest_edge(outline, box)
            if not edge.startswith("notch") or gap > EDGE_REACH:
                continue
            way = approach(box, segment, args.clearance)
            kept[layer] = [piece for obstruction in kept.get(layer, []) for piece in subtract(obstruction, way)]
            opened += 1
    print(f"handoff_lef: a way opened to {opened} notch pins")

    # The outline goes first, as an OVERLAP polygon (LEF 5.8), so that a floorplan sees the L and not the box.
    body = ["  OBS", "    LAYER OVERLAP ;",
            "     POLYGON  " + " ".join(f"{number(x)} {number(y)}" for x, y in outline) + " ;"]
    for layer, boxes in kept.items():
        if not boxes:
            continue
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {' '.join(number(value) for value in box)} ;" for box in boxes]
    body.append("  END")

    first, last = macro["obs_span"]
    lines = macro["lines"][:first] + body + macro["lines"][last + 1:]
    if not any(line.startswith("VERSION 5.8") for line in lines[:20]):
        sys.exit("handoff_lef: the abstract is not LEF 5.8, which the OVERLAP polygon needs")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for layer in kept:
        print(f"handoff_lef: {layer:10s} {removed.get(layer, 0):6d} rectangles cut at the notch, "
              f"{len(kept[layer]):6d} kept")


if __name__ == "__main__":
    main()
