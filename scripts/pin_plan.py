import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_NAMES = {"VDD", "VSS"}
SUPPLY_USES = {"POWER", "GROUND"}
EDGES = ["left", "bottom", "right", "top"]


class LefError(Exception):
    pass


def number(word, context):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{context}: '{word}' is not a number")


def design_name(name, bus_chars):
    # a LEF writer may escape the bus brackets (in_data\[3\]) or use other bus characters
    name = re.sub(r"\\(.)", r"\1", name)
    opening, closing = bus_chars
    match = re.fullmatch(r"(.+)" + re.escape(opening) + r"(\d+)" + re.escape(closing), name)
    return f"{match.group(1)}[{match.group(2)}]" if match else name


def read_lef(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")

    # statements with their line numbers, comments dropped
    # MACRO, PIN, PORT, OBS, UNITS and END end without a semicolon
    tokens = []
    for line_number, line in enumerate(lines, 1):
        tokens += [(line_number, word) for word in line.split("#", 1)[0].replace(";", " ; ").split()]
    statements = []
    position = 0
    while position < len(tokens):
        line_number, word = tokens[position]
        if word == "PROPERTYDEFINITIONS":
            while position < len(tokens) and [token for _, token in tokens[position:position + 2]] != ["END", "PROPERTYDEFINITIONS"]:
                position += 1
            position += 2
            continue
        if word in ("MACRO", "PIN"):
            count = 2
        elif word in ("PORT", "OBS", "UNITS"):
            count = 1
        elif word == "END":
            same_line = position + 1 < len(tokens) and tokens[position + 1][0] == line_number
            count = 2 if same_line else 1
        else:
            count = position
            while count < len(tokens) and tokens[count][1] != ";":
                count += 1
            if count == len(tokens):
                raise LefError(f"{path}:{line_number}: statement without a semicolon")
            statements.append((line_number, [word for _, word in tokens[position:count]]))
            position = count + 1
            continue
        statements.append((line_number, [word for _, word in tokens[position:position + count]]))
        position += count

    units = None
    bus_chars = "[]"
    macros = {}
    macro = pin = port = None
    in_obs = False
    layer = None
    for line_number, words in statements:
        where = f"{path}:{line_number}"
        keyword = words[0]
        if keyword == "END":
            if in_obs:
                in_obs = False
            elif port is not None:
                port = None
            elif pin is not None:
                pin = None
            elif macro is not None and len(words) > 1 and words[1] == macro["name"]:
                macro = None
            continue
        if in_obs:
            continue
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
                macros[words[1]] = macro
            elif keyword == "BUSBITCHARS":
                bus_chars = words[1].strip('"')
                if len(bus_chars) != 2:
                    raise LefError(f"{where}: unreadable BUSBITCHARS {words[1]}")
            elif keyword == "DATABASE" and len(words) >= 3:
                units = number(words[2], where)
            continue
        if pin is None:
            if keyword == "PIN":
                name = design_name(words[1], bus_chars)
                if name in macro["pins"]:
                    raise LefError(f"{where}: pin {name} given twice")
                pin = {"use": "SIGNAL", "ports": []}
                macro["pins"][name] = pin
            elif keyword == "SIZE":
                if len(words) != 4:
                    raise LefError(f"{where}: unreadable SIZE")
                macro["size"] = (number(words[1], where), number(words[3], where))
            elif keyword == "ORIGIN":
                if len(words) != 3:
                    raise LefError(f"{where}: unreadable ORIGIN")
                macro["origin"] = (number(words[1], where), number(words[2], where))
            elif keyword == "OBS":
                in_obs = True
            continue
        if port is None:
            if keyword == "PORT":
                port = []
                pin["ports"].append(port)
                layer = None
            elif keyword == "USE":
                pin["use"] = words[1].upper()
            continue
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            points = [number(value, where) for value in values]
            if layer is None or len(points) < 4 or len(points) % 2:
                raise LefError(f"{where}: unreadable shape: {' '.join(words)}")
            port.append((layer, keyword, tuple(points)))
        elif keyword == "VIA":
            port.append((words[-1], "VIA", tuple(number(value, where) for value in words[1:3])))
        elif keyword != "CLASS":
            raise LefError(f"{where}: unsupported port statement {keyword}")

    if macro is not None:
        raise LefError(f"{path}: MACRO {macro['name']} has no END")
    return units, macros


def single_macro(path):
    units, macros = read_lef(path)
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, expected one")
    macro = next(iter(macros.values()))
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no PIN")
    return units, macro


def edge_of(points, size):
    x0, y0, x1, y1 = points
    width, height = size
    touched = [edge for edge, hit in zip(EDGES, (x0 == 0, y0 == 0, x1 == width, y1 == height)) if hit]
    return touched[0] if len(touched) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("plan")
    arguments = parser.parse_args()

    try:
        units, macro = single_macro(arguments.lef)
    except LefError as error:
        sys.exit(f"pin plan: {error}")

    # LEF shapes are relative to the macro origin, which equals the die origin only at 0 0
    errors = []
    if macro["size"] is None:
        errors.append(f"MACRO {macro['name']} has no SIZE")
    if macro["origin"] != (0, 0):
        errors.append(f"MACRO {macro['name']} has ORIGIN {macro['origin'][0]} {macro['origin'][1]}, expected 0 0")
    if units is None:
        errors.append("no DATABASE MICRONS in UNITS")
    if errors:
        sys.exit("\n".join(f"pin plan: {error}" for error in errors))

    rows = []
    for name, pin in macro["pins"].items():
        if name in SUPPLY_NAMES or pin["use"] in SUPPLY_USES:
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        if not shapes:
            errors.append(f"pin {name} has no shape")
        for layer, kind, points in shapes:
            if kind != "RECT":
                errors.append(f"pin {name} has a {kind} on {layer}, only rectangles can be planned")
                continue
            if any(value * units % 1 for value in points):
                errors.append(f"pin {name} on {layer} is off the {1 / units} um grid: {' '.join(map(str, points))}")
            edge = edge_of(points, macro["size"])
            if edge is None:
                errors.append(f"pin {name} on {layer} does not touch exactly one edge: {' '.join(map(str, points))}")
                continue
            along = points[1] if edge in ("left", "right") else points[0]
            rows.append((EDGES.index(edge), along, name, edge, layer, points))
    if errors:
        sys.exit("\n".join(f"pin plan: {error}" for error in errors))

    width, height = macro["size"]
    with open(arguments.plan, "w") as plan:
        plan.write(f"# written by scripts/pin_plan.py from {arguments.lef} ({macro['name']}, {width} x {height} um, die origin 0 0)\n")
        plan.write("pin\tedge\tlayer\tx0\ty0\tx1\ty1\n")
        for _, _, name, edge, layer, points in sorted(rows):
            plan.write("\t".join([name, edge, layer] + [str(value) for value in points]) + "\n")

    pins = len({row[2] for row in rows})
    print(f"pin plan: {pins} pins, {len(rows)} shapes written to {arguments.plan}")


if __name__ == "__main__":
    main()
