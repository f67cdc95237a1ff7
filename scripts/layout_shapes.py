"""Pins, outline and obstructions of a LEF abstract and of a DEF, in database
units (nanometres), for the view scripts and checks."""

import re

UNITS = 1000


class ParseError(Exception):
    pass


def to_units(text):
    return round(float(text) * UNITS)


def subtract(rect, cutter):
    """Parts of rect outside cutter, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = cutter
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    parts = []
    if x1 < a1:
        parts.append((x1, y1, a1, y2))
    if a2 < x2:
        parts.append((a2, y1, x2, y2))
    left, right = max(x1, a1), min(x2, a2)
    if y1 < b1:
        parts.append((left, y1, right, b1))
    if b2 < y2:
        parts.append((left, b2, right, y2))
    return parts


def subtract_all(rects, cutters):
    for cutter in cutters:
        rects = [part for rect in rects for part in subtract(rect, cutter)]
    return rects


def read_lef(path):
    """Returns the macro's name, size, pins {name: {direction, use, shapes}}
    and obstructions {layer: [rect]}."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "SIZE" and section is None:
                size = (to_units(words[1]), to_units(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                section = "pin"
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
            elif section == "pin" and keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif section == "pin" and keyword == "USE":
                pins[pin]["use"] = words[1]
            elif section in ("pin", "obs") and keyword == "LAYER":
                layer = words[1]
            elif section in ("pin", "obs") and keyword == "RECT":
                rect = tuple(to_units(value) for value in words[1:5])
                if section == "pin":
                    pins[pin]["shapes"].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif section in ("pin", "obs") and keyword in ("POLYGON", "PATH", "VIA"):
                raise ParseError(f"{path}:{number}: {keyword} shapes are not read")
    if macro is None or size is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    """Returns the die (x1, y1, x2, y2) and pins {name: {direction, use,
    shapes}} with each shape placed on the die."""
    die = None
    pins = {}
    text = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                if len(values) != 4:
                    raise ParseError(f"{path}: DIEAREA is not a rectangle")
                die = tuple(int(value) for value in values)
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if die is None or not text:
        raise ParseError(f"{path}: no DIEAREA or PINS")
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: pin statement '{statement.strip()[:60]}' not read")
        name = words[1]
        pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise ParseError(f"{path}: pin {name}: '{word}' not read")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                ports.append({"shapes": [], "place": None})
                index += 2
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = words[index + 2]
                index += 3
                if words[index] == "MASK" or words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                    raise ParseError(f"{path}: pin {name}: LAYER {words[index]} not read")
                rect = tuple(int(value) for value in words[index:index + 4])
                ports[-1]["shapes"].append((layer, rect))
                index += 4
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    raise ParseError(f"{path}: pin {name}: placed before any shape")
                ports[-1]["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 4])
                index += 5
            else:
                raise ParseError(f"{path}: pin {name}: '+ {keyword}' not read")
        for port in ports:
            if port["place"] is None:
                raise ParseError(f"{path}: pin {name}: a port is not placed")
            origin_x, origin_y, orientation = port["place"]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                ax, ay = orient(x1, y1, orientation)
                bx, by = orient(x2, y2, orientation)
                pin["shapes"].append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                              origin_x + max(ax, bx), origin_y + max(ay, by))))
    return die, pins


def format_units(value):
    text = f"{value / UNITS:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text
