import argparse
import os
import re
import sys
from collections import Counter

TOLERANCE = 0.005


def fail(messages):
    for message in messages:
        print(f"pin table: {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(path):
    if not os.path.isfile(path):
        fail([f"{path} is missing"])
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    header = re.search(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        fail([f"no module header in {path}"])

    ports = []
    direction = None
    msb = lsb = 0
    for item in header.group(2).split(","):
        words = item.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
            msb = lsb = 0
            width = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", item)
            if width:
                msb, lsb = int(width.group(1)), int(width.group(2))
            elif "[" in item:
                fail([f"cannot read the width of '{item.strip()}' in {path}"])
        if direction is None:
            fail([f"cannot read the port list of {path}"])
        ports.append((re.sub(r"\[.*?\]", " ", item).split()[-1], msb, lsb))
    return header.group(1), ports


def read_macros(path):
    if not os.path.isfile(path):
        fail([f"{path} is missing"])
    with open(path) as source:
        text = source.read()
    text = re.sub(r"#[^\n]*", " ", text)
    tokens = text.replace(";", " ; ").split()

    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def block_end():
        return position >= len(tokens) or tokens[position] == "END"

    def read_port(pin):
        nonlocal position
        layer = None
        while not block_end():
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        position += 1

    def read_pin():
        nonlocal position
        pin = {"direction": "unspecified", "use": "signal", "shapes": []}
        while not block_end():
            if tokens[position] == "PORT":
                position += 1
                read_port(pin)
                continue
            words = statement()
            if words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1].lower()
        position += 2
        return pin

    def read_macro(name):
        nonlocal position
        macro = {"size": None, "pins": {}}
        while not block_end():
            keyword = tokens[position]
            if keyword == "PIN":
                pin_name = tokens[position + 1]
                position += 2
                macro["pins"][pin_name] = read_pin()
            elif keyword == "OBS":
                position += 1
                while not block_end():
                    statement()
                position += 1
            else:
                words = statement()
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
        if position >= len(tokens):
            fail([f"{path} ends inside MACRO {name}"])
        position += 2
        return macro

    macros = {}
    while position < len(tokens):
        if tokens[position] == "MACRO":
            name = tokens[position + 1]
            position += 2
            macros[name] = read_macro(name)
        elif tokens[position] == "PROPERTYDEFINITIONS":
            while position < len(tokens) and tokens[position:position + 2] != ["END", "PROPERTYDEFINITIONS"]:
                position += 1
            position += 2
        else:
            position += 1
    return macros


def edge_of(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    if x1 <= TOLERANCE:
        return "west"
    if x2 >= width - TOLERANCE:
        return "east"
    if y1 <= TOLERANCE:
        return "south"
    if y2 >= height - TOLERANCE:
        return "north"
    return "inside"


def place(bits, size):
    positions = {}
    for pin in bits:
        for shape in pin["shapes"]:
            edge = edge_of(shape, size)
            _, x1, y1, x2, y2 = shape
            along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
            positions.setdefault(edge, []).append(along)

    edges = sorted(positions, key=["west", "east", "south", "north", "inside"].index)
    spans = []
    for edge in edges:
        axis = "y" if edge in ("west", "east") else "x"
        low, high = min(positions[edge]), max(positions[edge])
        if high - low < 0.05:
            spans.append(f"{axis} {low:,.1f}")
        else:
            spans.append(f"{axis} {low:,.1f} to {high:,.1f}")
    return ", ".join(edges), ", ".join(spans)


def describe_supply(pin):
    shapes = pin["shapes"]
    vertical = [y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in shapes]
    if all(vertical):
        summary = f"{len(shapes)} north-south shapes"
    elif not any(vertical):
        summary = f"{len(shapes)} east-west shapes"
    else:
        summary = f"{len(shapes)} shapes"

    groups = {}
    for (layer, x1, y1, x2, y2), upright in zip(shapes, vertical):
        width = round(x2 - x1 if upright else y2 - y1, 3)
        centre = (x1 + x2) / 2 if upright else (y1 + y2) / 2
        groups.setdefault((layer, upright, width), []).append(centre)

    parts = []
    for (layer, upright, width), centres in sorted(groups.items(), key=lambda item: -len(item[1])):
        shape_text = f"{width:g} um"
        if not all(vertical) and any(vertical):
            shape_text += " north-south" if upright else " east-west"

        # a pitch is named only when at least three stripes of a group sit on one grid, and the rest
        # of the group is counted apart so that a short extra stripe does not hide the grid
        distinct = sorted(set(round(centre, 3) for centre in centres))
        gaps = Counter(round(later - earlier, 3) for earlier, later in zip(distinct, distinct[1:]))
        on_grid = []
        if gaps:
            pitch, _ = gaps.most_common(1)[0]
            for origin in distinct:
                members = []
                for centre in centres:
                    steps = (centre - origin) / pitch
                    if abs(steps - round(steps)) * pitch < TOLERANCE:
                        members.append(centre)
                if len(members) > len(on_grid):
                    on_grid = members
        if len(set(round(centre, 3) for centre in on_grid)) >= 3:
            parts.append(f"{len(on_grid)} x {shape_text} at {pitch:g} um pitch")
            if len(centres) > len(on_grid):
                parts.append(f"{len(centres) - len(on_grid)} x {shape_text} off the pitch")
        else:
            parts.append(f"{len(centres)} x {shape_text}")
    return f"{summary} ({', '.join(parts)})"


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--rtl", default="rtl/stap_top.sv")
arguments = parser.parse_args()

top, ports = read_ports(arguments.rtl)
macros = read_macros(arguments.lef)
if not macros:
    fail([f"{arguments.lef} holds no MACRO"])
if top not in macros:
    fail([f"{arguments.lef} holds no MACRO {top} (only {', '.join(sorted(macros))})"])
macro = macros[top]
if macro["size"] is None:
    fail([f"MACRO {top} in {arguments.lef} has no SIZE"])

# every pin and every bit of every port first, so that one run lists all faults
errors = []
for name, pin in macro["pins"].items():
    if not pin["shapes"]:
        errors.append(f"pin {name} has no shape in {arguments.lef}")
    elif any(shape[0] is None for shape in pin["shapes"]):
        errors.append(f"pin {name} has a shape without a LAYER in {arguments.lef}")

rows = []
listed = set()
for name, msb, lsb in ports:
    if msb == lsb == 0 and name in macro["pins"]:
        bit_names = [name]
        label = name
    else:
        step = 1 if msb >= lsb else -1
        bit_names = [f"{name}[{index}]" for index in range(lsb, msb + step, step)]
        label = f"{name}[{msb}:{lsb}]"
    missing = [bit for bit in bit_names if bit not in macro["pins"]]
    if missing:
        errors.append(f"port {', '.join(missing)} of {arguments.rtl} has no pin in {arguments.lef}")
        continue
    listed.update(bit_names)
    rows.append((label, [macro["pins"][bit] for bit in bit_names]))

# pins that the port list lacks, buses grouped by name
extra = {}
for name in macro["pins"]:
    if name in listed:
        continue
    bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if bus:
        extra.setdefault(bus.group(1), []).append((int(bus.group(2)), name))
    else:
        extra.setdefault(name, []).append((None, name))
supplies = []
for name, members in sorted(extra.items()):
    pins = [macro["pins"][member] for _, member in members]
    if members[0][0] is None:
        label = name
    else:
        indices = [index for index, _ in members]
        label = f"{name}[{max(indices)}:{min(indices)}]"
    if all(pin["use"] in ("power", "ground") for pin in pins):
        supplies.append((label, pins))
    else:
        rows.append((label, pins))

if errors:
    fail(errors)

lines = [
    ".. generated by scripts/pin_table.py from the LEF abstract of the block, do not edit by hand",
    "",
    f"The table lists the pins of the block's LEF abstract ({top}, {macro['size'][0]:,.2f} x {macro['size'][1]:,.2f} um).",
    "A position is the centre of a pin shape along its edge, in um from the lower left corner of the block,",
    "and a bus gives the span of its bits. Supply pins are given by their shapes.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - pin",
    "     - direction",
    "     - use",
    "     - edge",
    "     - layer",
    "     - span",
]

for label, pins in rows + supplies:
    layers = sorted(set(shape[0] for pin in pins for shape in pin["shapes"]))
    if all(pin["use"] in ("power", "ground") for pin in pins):
        edge = "stripes"
        span = describe_supply(pins[0]) if len(pins) == 1 else f"{sum(len(pin['shapes']) for pin in pins)} shapes"
    else:
        edge, span = place(pins, macro["size"])
    lines += [
        f"   * - {label}",
        f"     - {', '.join(sorted(set(pin['direction'] for pin in pins)))}",
        f"     - {', '.join(sorted(set(pin['use'] for pin in pins)))}",
        f"     - {edge}",
        f"     - {', '.join(layers)}",
        f"     - {span}",
    ]

with open(arguments.output, "w") as target:
    target.write("\n".join(lines) + "\n")
