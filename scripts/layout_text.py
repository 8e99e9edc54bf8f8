"""Reading of the DEF and LEF text that the pin plan and its check take."""

import re


def unescape(name):
    return name.replace("\\", "")


def def_header(path):
    """Database units per micron and the die area's corners, in database units."""
    units = None
    die = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA before the first section")
    return units, die


def def_statements(path, section):
    """Token lists of the statements in one section of a DEF file."""
    inside = False
    tokens = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not inside:
                inside = words[:1] == [section]
                continue
            if words[:2] == ["END", section]:
                return
            tokens.extend(words)
            if words and words[-1] == ";":
                yield tokens
                tokens = []
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    raise ValueError(f"{path}: {section} section has no end")


def net_connections(tokens):
    """Name of a NETS statement and its (component, pin) pairs."""
    name = unescape(tokens[1])
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        pairs.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
        index = close + 1
    return name, pairs


def components(path, macro):
    """Placement of every instance of one macro: name to (x, y, orientation)."""
    placed = {}
    for tokens in def_statements(path, "COMPONENTS"):
        if len(tokens) < 3 or tokens[2] != macro:
            continue
        for keyword in ("FIXED", "PLACED", "COVER"):
            if keyword in tokens:
                at = tokens.index(keyword)
                placed[unescape(tokens[1])] = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                break
    return placed


def lef_macro(path, name):
    """Size of one LEF macro and its pins: name to direction, use and (layer, rect) shapes."""
    with open(path) as file:
        text = file.read()
    start = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$", text, re.M)
    if not start:
        raise ValueError(f"{path}: no macro {name}")
    end = re.search(rf"^\s*END\s+{re.escape(name)}\s*$", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()]

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    shapes.append((layer, (x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1])))
        pins[pin_name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return (float(size.group(1)), float(size.group(2))), pins


def place(point, origin, orientation, size):
    """A point in a macro's own frame, in the frame of the design that places it."""
    x, y = point
    width, height = size
    local = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orientation]
    return origin[0] + local[0], origin[1] + local[1]


def side(box, size):
    """Edge of a macro nearest to a shape's box."""
    width, height = size
    gaps = {
        "west": box[0],
        "south": box[1],
        "east": width - box[2],
        "north": height - box[3],
    }
    return min(gaps, key=gaps.get)
