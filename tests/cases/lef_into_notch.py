#!/usr/bin/env python3
"""Copy a block LEF with one more Metal2 obstruction, reaching 1 um into the notch at its far end."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from lef_abstract import number, read_macro  # noqa: E402
from outline import notches  # noqa: E402


def main():
    source, target = sys.argv[1:3]
    macro = read_macro(source, "dsrx")
    polygon = [values for layer, kind, values in macro["obstructions"] if layer == "OVERLAP" and kind == "POLYGON"]
    if not polygon:
        sys.exit("lef_into_notch: the LEF has no OVERLAP outline")
    outline = [(polygon[0][index], polygon[0][index + 1]) for index in range(0, len(polygon[0]), 2)]
    x0, y0, x1, y1 = notches(outline)[0]
    box = (x1 - 10.0, y0 - 1.0, x1 - 5.0, y0 + 1.0)
    lines = macro["lines"]
    at = next(index for index in range(*macro["obs_span"]) if lines[index].split() == ["LAYER", "Metal2", ";"])
    lines.insert(at + 1, f"     RECT  {' '.join(number(value) for value in box)} ;")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
