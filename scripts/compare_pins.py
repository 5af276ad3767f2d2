import argparse
import sys
from collections import Counter

from pin_plan import LefError, single_macro


def plain(value):
    return format(value.normalize(), "f")


def text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(str(value) for value in points)}"


def size_of(points):
    xs, ys = points[0::2], points[1::2]
    return max(xs) - min(xs), max(ys) - min(ys)


# shapes left over on one side are paired by layer, kind and order, so that a shifted shape reads as
# moved rather than as one missing and one added
def differences(old_shapes, new_shapes):
    gone = list((Counter(old_shapes) - Counter(new_shapes)).elements())
    came = list((Counter(new_shapes) - Counter(old_shapes)).elements())
    found = []
    for shape in sorted(gone):
        partner = next((other for other in sorted(came) if other[:2] == shape[:2] and len(other[2]) == len(shape[2])), None)
        if partner is None:
            found.append(f"missing shape {text(shape)}")
            continue
        came.remove(partner)
        if size_of(shape[2]) == size_of(partner[2]):
            dx = partner[2][0] - shape[2][0]
            dy = partner[2][1] - shape[2][1]
            found.append(f"moved by {plain(dx)} {plain(dy)} um: {text(shape)} -> {text(partner)}")
        else:
            found.append(f"resized: {text(shape)} -> {text(partner)}")
    found += [f"added shape {text(shape)}" for shape in sorted(came)]
    return found


def all_shapes(pin):
    return [shape for port in pin["ports"] for shape in port]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()

    try:
        _, old = single_macro(arguments.old)
        _, new = single_macro(arguments.new)
    except LefError as error:
        print(f"compare pins: {error}", file=sys.stderr)
        sys.exit(2)

    report = []
    if old["name"] != new["name"]:
        report.append(f"macro: {old['name']} -> {new['name']}")
    if old["size"] != new["size"]:
        report.append(f"macro size: {old['size']} -> {new['size']}")

    names = sorted(set(old["pins"]) | set(new["pins"]))
    differing = 0
    for name in names:
        if name not in new["pins"]:
            found = ["missing pin"]
        elif name not in old["pins"]:
            found = ["added pin"]
        else:
            old_pin, new_pin = old["pins"][name], new["pins"][name]
            found = []
            if len(old_pin["ports"]) != len(new_pin["ports"]):
                found.append(f"{len(old_pin['ports'])} ports -> {len(new_pin['ports'])}")

            # shapes are compared port by port where either pin has more than one port
            if len(old_pin["ports"]) <= 1 and len(new_pin["ports"]) <= 1:
                found += differences(all_shapes(old_pin), all_shapes(new_pin))
            else:
                for index in range(max(len(old_pin["ports"]), len(new_pin["ports"]))):
                    old_port = old_pin["ports"][index] if index < len(old_pin["ports"]) else []
                    new_port = new_pin["ports"][index] if index < len(new_pin["ports"]) else []
                    found += [f"port {index + 1}: {line}" for line in differences(old_port, new_port)]
        if found:
            differing += 1
            report += [f"{name}: {line}" for line in found]

    for line in report:
        print(line)
    print(f"pins: {len(names)} compared, {differing} differ")
    if report:
        print(f"FAIL: pins of {arguments.new} differ from {arguments.old}")
        sys.exit(1)
    shapes = sum(len(all_shapes(pin)) for pin in old["pins"].values())
    print(f"PASS: {len(names)} pins and {shapes} shapes of {arguments.new} equal those of {arguments.old}")


if __name__ == "__main__":
    main()
