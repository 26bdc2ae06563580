"""Outline and pins of a DEF, in microns, for the hand-off scripts."""
import re


# The notch pins stand back from their edge, so a pin belongs to the nearest edge within this reach.
EDGE_REACH = 1.0


class DefError(Exception):
    pass


# Pin shapes turn with the pin's orientation about its placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Units, die polygon and pins of a DEF. The file is read up to the end of its PINS section."""
    units = None
    polygon = None
    pins = []
    in_pins = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                    polygon = points
                elif re.match(r"PINS\s+\d+\s*;", text):
                    in_pins = True
                    expected = int(text.split()[1])
                continue
            if text.startswith("END PINS"):
                break
            statement += " " + text
            if text.endswith(";"):
                pins.append(parse_pin(statement))
                statement = ""
        else:
            raise DefError(f"{path}: no END PINS")
    if units is None or polygon is None:
        raise DefError(f"{path}: no UNITS or DIEAREA ahead of PINS")
    if statement.strip():
        raise DefError(f"{path}: unfinished pin statement: {statement.strip()[:80]}")
    if len(pins) != expected:
        raise DefError(f"{path}: PINS {expected} announced, {len(pins)} read")
    scale = 1.0 / units
    outline = [(x * scale, y * scale) for x, y in polygon]
    for pin in pins:
        pin["shapes"] = [(layer, *(value * scale for value in box)) for layer, *box in pin["shapes"]]
    return outline, pins


def parse_pin(statement):
    head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if not head:
        raise DefError(f"unreadable pin: {statement.strip()[:80]}")
    pin = {"name": head.group(1), "net": head.group(2), "direction": "", "use": "SIGNAL", "shapes": []}
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    if direction:
        pin["direction"] = direction.group(1)
    if use:
        pin["use"] = use.group(1)

    # Each PORT has its layers, then one placement.
    ports = re.split(r"\+\s+PORT\b", statement)[1:] or [statement]
    for port in ports:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not place:
            raise DefError(f"pin {pin['name']} has a port without a placement")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            port)
        if not layers:
            raise DefError(f"pin {pin['name']} has a port without a layer shape")
        for layer, x0, y0, x1, y1 in layers:
            corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return pin


def bounding_box(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    return min(xs), min(ys), max(xs), max(ys)


def inside(outline, x, y):
    """Point in polygon by crossings, for points off the edges."""
    count = 0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            count += 1
    return count % 2 == 1


def notches(outline):
    """The bounding box less the outline, as rectangles (one for an L)."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    found = []
    for low_y, high_y in zip(ys, ys[1:]):
        row = []
        for low_x, high_x in zip(xs, xs[1:]):
            if inside(outline, (low_x + high_x) / 2, (low_y + high_y) / 2):
                continue
            if row and row[-1][2] == low_x:
                row[-1][2] = high_x
            else:
                row.append([low_x, low_y, high_x, high_y])
        for box in row:
            above = next((old for old in found if old[0] == box[0] and old[2] == box[2] and old[3] == low_y), None)
            if above:
                above[3] = high_y
            else:
                found.append(box)
    return [tuple(box) for box in found]


# Coordinates are written to 1 nm, so a sliver thinner than this comes from rounding, not from a shape.
ROUNDING = 1e-6


def overlap(first, second):
    """Area shared by two rectangles (x0, y0, x1, y1)."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > ROUNDING and height > ROUNDING else 0.0


def subtract(box, cut):
    """Pieces of box outside cut."""
    if not overlap(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = max(x0, cut[0]), max(y0, cut[1]), min(x1, cut[2]), min(y1, cut[3])
    pieces = [(x0, y0, x1, cy0), (x0, cy1, x1, y1), (x0, cy0, cx0, cy1), (cx1, cy0, x1, cy1)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def edges(outline):
    """Named edges of the outline: the outer ones by side, the others as the notch floor or side."""
    low_x, low_y, high_x, high_y = bounding_box(outline)
    named = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            name = "west" if x0 == low_x else "east" if x0 == high_x else "notch side"
        else:
            name = "south" if y0 == low_y else "north" if y0 == high_y else "notch floor"
        named.append((name, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return named


def distance(box, segment):
    """Gap between a rectangle and an axis-parallel segment, 0 where they touch."""
    gap_x = max(segment[0] - box[2], box[0] - segment[2], 0.0)
    gap_y = max(segment[1] - box[3], box[1] - segment[3], 0.0)
    return max(gap_x, gap_y)


def nearest_edge(outline, box):
    return min(((distance(box, segment), name, segment) for name, segment in edges(outline)), key=lambda item: item[0])


def approach(box, segment, clearance):
    """The way from a pin shape to the edge that it faces, widened by the clearance on both sides."""
    x0, y0, x1, y1 = box
    if segment[1] == segment[3]:
        edge = segment[1]
        low, high = (y1, edge) if edge >= y1 else (edge, y0)
        return (x0 - clearance, low, x1 + clearance, high)
    edge = segment[0]
    low, high = (x1, edge) if edge >= x1 else (edge, x0)
    return (low, y0 - clearance, high, y1 + clearance)
