#!/usr/bin/env python3
"""Read back the hand-off LEF and hold it to the final DEF and netlist."""
import argparse
import re
import sys

from lef_abstract import LefError, bus_bits, number, read_macro
from outline import DefError, EDGE_REACH, approach, bounding_box, nearest_edge, notches, overlap, read_def


def netlist_ports(path, module):
    """{bit name: direction} of the module's ports, buses expanded."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not header:
        raise LefError(f"{path}: no module {module}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", header.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            name = name.lstrip("\\").strip()
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise LefError(f"{path}: module {module} has no port declarations")
    return ports


def polygon_corners(values):
    return [(values[index], values[index + 1]) for index in range(0, len(values), 2)]


def same_cycle(first, second):
    """Same corners in the same cyclic order, either way round."""
    if len(first) != len(second) or not first:
        return False
    for candidate in (second, second[::-1]):
        for shift in range(len(candidate)):
            turned = candidate[shift:] + candidate[:shift]
            if all(abs(a[0] - b[0]) < 1e-6 and abs(a[1] - b[1]) < 1e-6 for a, b in zip(first, turned)):
                return True
    return False


def touching(first, second):
    return min(first[2], second[2]) >= max(first[0], second[0]) and min(first[3], second[3]) >= max(first[1], second[1])


def foreign(pin_box, way, shapes):
    """Shapes in the way that no chain of touching shapes in the way joins to the pin; another net's metal."""
    inside = [shape for shape in shapes if overlap(shape, way) > 0]
    joined = [pin_box]
    pending = list(inside)
    grew = True
    while grew:
        grew = False
        for shape in list(pending):
            if any(touching(shape, member) for member in joined):
                joined.append(shape)
                pending.remove(shape)
                grew = True
    return pending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--macro", default="dsrx")
    parser.add_argument("--clearance", type=float, required=True,
                        help="um that must be free on both sides of the way from a notch pin to its edge")
    parser.add_argument("--exact", help="abstract with the exact shapes, to hold the ways to the notch pins to")
    args = parser.parse_args()

    try:
        outline, def_pins = read_def(args.def_file)
        macro = read_macro(args.lef, args.macro)
        ports = netlist_ports(args.netlist, args.macro)
    except (DefError, LefError) as error:
        print(f"FAIL {error}")
        print("LEF CHECK FAIL")
        sys.exit(1)

    faults = []

    def judge(passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            faults.append(text)

    print(f"LEF check of {args.lef} against {args.def_file} and {args.netlist}")

    # SIZE AND OUTLINE
    low_x, low_y, high_x, high_y = bounding_box(outline)
    size = (high_x - low_x, high_y - low_y)
    judge(macro["class"] == "BLOCK", f"class {macro['class']} (BLOCK)")
    judge(macro["size"] is not None and all(abs(a - b) < 1e-6 for a, b in zip(macro["size"], size)),
          f"size {macro['size'] and ' x '.join(number(value) for value in macro['size'])} "
          f"(die {number(size[0])} x {number(size[1])})")
    overlaps = [values for layer, kind, values in macro["obstructions"] if layer == "OVERLAP"]
    polygons = [values for layer, kind, values in macro["obstructions"] if layer == "OVERLAP" and kind == "POLYGON"]
    judge(len(overlaps) == 1 and len(polygons) == 1 and same_cycle(polygon_corners(polygons[0]), outline),
          f"outline: {len(overlaps)} OVERLAP shape(s), corners "
          + (" ".join(f"({number(x)}, {number(y)})" for x, y in polygon_corners(polygons[0])) if polygons else "none")
          + f" against the die's {len(outline)}")

    # OBSTRUCTIONS BY LAYER
    cuts = notches(outline)
    spans = " ".join(f"({number(a)}, {number(b)}) to ({number(c)}, {number(d)})" for a, b, c, d in cuts)
    judge(len(cuts) > 0, f"notch {spans or 'none'}")
    layers = {}
    for layer, kind, values in macro["obstructions"]:
        if layer == "OVERLAP":
            continue
        if kind != "RECT":
            judge(False, f"obstruction {kind} on {layer} (rectangles expected)")
            continue
        count, inside = layers.get(layer, (0, 0))
        layers[layer] = (count + 1, inside + any(overlap(values, cut) > 0 for cut in cuts))
    for layer, (count, inside) in layers.items():
        judge(inside == 0, f"obstructions {layer}: {count} rectangles, {inside} reaching into the notch")
    judge(len(layers) > 0, f"obstructions on {len(layers)} layers")

    # PINS AGAINST THE NETLIST
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    judge(not missing and not extra, f"signal pins {len(signal)} against {len(ports)} netlist ports"
          + (f", missing {' '.join(missing[:5])}" if missing else "") + (f", extra {' '.join(extra[:5])}" if extra else ""))
    wrong = sorted(name for name in set(ports) & set(signal)
                   if signal[name]["direction"].lower() != ports[name])
    judge(not wrong, f"pin directions against the netlist: {len(wrong)} differ" + (f" ({' '.join(wrong[:5])})" if wrong else ""))
    supplies = " ".join(f"{name} ({len(pin['shapes'])} shapes)" for name, pin in sorted(supply.items()))
    judge(sorted(supply) == ["VDD", "VSS"] and all(pin["shapes"] for pin in supply.values()),
          f"supply pins {supplies or 'none'}")
    buses = {}
    for name in signal:
        base, bit = bus_bits(name)
        if bit is not None:
            buses.setdefault(base, set()).add(bit)
    gaps = sorted(base for base, bits in buses.items() if bits != set(range(max(bits) + 1)))
    judge(not gaps, f"buses {len(buses)}, with gaps: {' '.join(gaps) or 'none'}")

    # PIN SHAPES AGAINST THE NOTCH AND THE DEF
    in_notch = sorted(name for name, pin in macro["pins"].items()
                      for layer, *box in pin["shapes"] if any(overlap(box, cut) for cut in cuts))
    judge(not in_notch, f"pin shapes in the notch: {len(in_notch)}" + (f" ({' '.join(in_notch[:5])})" if in_notch else ""))
    placed = {pin["name"]: pin["shapes"] for pin in def_pins if pin["use"] not in ("POWER", "GROUND")}
    moved = sorted(name for name, pin in signal.items()
                   if sorted(tuple(round(value, 3) for value in shape[1:]) for shape in pin["shapes"])
                   != sorted(tuple(round(value, 3) for value in shape[1:]) for shape in placed.get(name, [])))
    judge(not moved, f"signal pin shapes against the DEF: {len(moved)} differ" + (f" ({' '.join(moved[:5])})" if moved else ""))

    # WAY IN FROM THE NOTCH
    # A pin that stands back from a notch edge must be reachable from the notch on its own layer, with room for
    # the spacing to the obstructions beside it. In the exact shapes, only the pin's own metal may lie in that way.
    exact = None
    if args.exact:
        try:
            exact = read_macro(args.exact, args.macro)["obstructions"]
        except LefError as error:
            judge(False, f"exact abstract: {error}")
    blocked = []
    crossed = []
    reached = 0
    for name, pin in sorted(signal.items()):
        for layer, *box in pin["shapes"]:
            gap, edge, segment = nearest_edge(outline, box)
            if not edge.startswith("notch") or gap > EDGE_REACH:
                continue
            reached += 1
            way = approach(box, segment, args.clearance)
            if any(kind == "RECT" and obstruction_layer == layer and overlap(values, way) > 0
                   for obstruction_layer, kind, values in macro["obstructions"]):
                blocked.append(name)
            if exact is not None:
                shapes = [values for shape_layer, kind, values in exact if shape_layer == layer and kind == "RECT"]
                if foreign(tuple(box), way, shapes):
                    crossed.append(name)
    judge(reached > 0 and not blocked, f"notch pins open to the notch on their layer, {number(args.clearance)} um "
          f"clear on each side: {reached - len(blocked)} of {reached}"
          + (f" (blocked: {' '.join(blocked[:5])}{' ...' if len(blocked) > 5 else ''})" if blocked else ""))
    if args.exact:
        judge(exact is not None and not crossed, f"ways to the notch pins free of other metal in the exact shapes: "
              f"{reached - len(crossed)} of {reached}"
              + (f" (crossed: {' '.join(crossed[:5])}{' ...' if len(crossed) > 5 else ''})" if crossed else ""))

    print("LEF CHECK " + ("PASS" if not faults else f"FAIL ({len(faults)} faults)"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
