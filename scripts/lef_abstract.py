"""Reading and writing the block's LEF abstract, for the hand-off scripts."""
import re


class LefError(Exception):
    pass


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def read_macro(path, macro):
    """The lines of the file, and the pins and obstructions of one macro.

    Pins are {name: {"direction", "use", "shapes": [(layer, x0, y0, x1, y1)]}}, obstructions a list of
    (layer, kind, coordinates) with kind RECT or POLYGON, and span the first and last line index of OBS.
    """
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["MACRO", macro]), None)
    if start is None:
        raise LefError(f"{path}: no MACRO {macro}")
    end = next((index for index in range(start, len(lines)) if lines[index].split()[:2] == ["END", macro]), None)
    if end is None:
        raise LefError(f"{path}: MACRO {macro} has no END")

    size = None
    macro_class = None
    pins = {}
    obstructions = []
    span = None
    index = start + 1
    while index < end:
        words = lines[index].replace(";", " ; ").split()
        if not words or words[0] == "#":
            index += 1
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
            index += 1
        elif words[0] == "CLASS":
            macro_class = words[1]
            index += 1
        elif words[0] in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            index += 1
        elif words[0] == "PIN":
            index = read_pin(path, lines, index, pins)
        elif words[0] == "OBS":
            first = index
            index = read_shapes(path, lines, index + 1, obstructions, "END")
            span = (first, index)
            index += 1
        else:
            raise LefError(f"{path}:{index + 1}: unexpected statement in MACRO {macro}: {lines[index].strip()}")
    return {"lines": lines, "size": size, "class": macro_class, "pins": pins, "obstructions": obstructions,
            "obs_span": span}


def read_pin(path, lines, index, pins):
    name = lines[index].split()[1]
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    index += 1
    while True:
        if index >= len(lines):
            raise LefError(f"{path}: PIN {name} has no END")
        words = lines[index].replace(";", " ; ").split()
        if not words:
            index += 1
        elif words[0] == "END" and words[1:2] == [name]:
            break
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
            index += 1
        elif words[0] == "USE":
            pin["use"] = words[1]
            index += 1
        elif words[0] == "PORT":
            shapes = []
            index = read_shapes(path, lines, index + 1, shapes, "END")
            for layer, kind, values in shapes:
                if kind != "RECT":
                    raise LefError(f"{path}: PIN {name} has a {kind} shape; only rectangles are handled")
                pin["shapes"].append((layer, *values))
            index += 1
        elif words[0].startswith("ANTENNA") or words[0] in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR"):
            index += 1
        else:
            raise LefError(f"{path}:{index + 1}: unexpected statement in PIN {name}: {lines[index].strip()}")
    if name in pins:
        raise LefError(f"{path}: PIN {name} is given twice")
    pins[name] = pin
    return index + 1


def read_shapes(path, lines, index, shapes, closing):
    """LAYER, RECT and POLYGON statements up to the closing line; returns the index of that line."""
    layer = None
    while True:
        if index >= len(lines):
            raise LefError(f"{path}: geometry without {closing}")
        words = lines[index].replace(";", " ; ").split()
        if not words:
            index += 1
            continue
        if words[0] == closing and len(words) == 1:
            return index
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{path}:{index + 1}: {words[0]} ahead of any LAYER")
            statement = words
            while ";" not in statement:
                index += 1
                statement = statement + lines[index].replace(";", " ; ").split()
            values = [float(value) for value in statement[1:statement.index(";")]]
            if words[0] == "RECT" and len(values) != 4 or words[0] == "POLYGON" and (len(values) < 8 or len(values) % 2):
                raise LefError(f"{path}:{index + 1}: malformed {words[0]}")
            shapes.append((layer, words[0], tuple(values)))
        else:
            raise LefError(f"{path}:{index + 1}: unexpected geometry statement: {lines[index].strip()}")
        index += 1


def bus_bits(name):
    """The name and index of a bit, or the name and None."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)
