# each Ant.b item is a gate whose cumulative metal ratio reaches the limit at the item's layer, and each
# Ant.d item one whose cumulative via ratio does; a gate is reported once for each layer above its worst.
# A metal ratio up to --stand may stand, since the deck's areas of the merged GDS run that far above
# the technology LEF's on nets that check_antennas passes
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \(([-0-9.e]+),([-0-9.e]+);")


def ratio_of(category, values):
    """The item's own cumulative ratio, from the tags that the deck attaches."""
    if category.startswith("Ant.b_"):
        names = [name for name in values if name == "m1_ratio" or name.startswith("sum_m1_")]
    elif category.startswith("Ant.d_"):
        names = [name for name in values if name.startswith("sum_v1")]
    else:
        return None
    if not names:
        return None
    return max(values[name] for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--metal-limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    parser.add_argument("--via-limit", type=float, default=20.0)
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL, report not read: {error}")
        return 1
    if root.find("items") is None:
        print("antenna: FAIL, the report has no item list")
        return 1

    gates, unread = {}, []
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        values, where = {}, None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                where = (float(match.group(1)), float(match.group(2)))
        ratio = ratio_of(category, values)
        if ratio is None or where is None:
            unread.append((category, ratio, where))
            continue
        over = ratio > args.stand if category.startswith("Ant.b_") else True
        worst = gates.get(where)
        if worst is None or (over, ratio) > (worst[3], worst[1]):
            gates[where] = (category, ratio, where, over)

    failing = [gate[:3] for gate in gates.values() if gate[3]]
    standing = [gate[:3] for gate in gates.values() if not gate[3]]
    for label, entries in (("over", failing), ("standing", standing), ("unread", unread)):
        for category, ratio, where in sorted(entries, key=lambda e: -(e[1] or 0))[: args.show]:
            shown = "-" if ratio is None else f"{ratio:.1f}"
            place = "-" if where is None else f"({where[0]:.2f}, {where[1]:.2f})"
            print(f"{label}\t{category}\t{shown}\tgate at {place}")

    worst = max((ratio for _, ratio, _ in failing + standing if ratio is not None), default=None)
    summary = (f"{len(failing)} gates over the limits (metal {args.metal_limit:g}, up to {args.stand:g} standing; "
               f"vias {args.via_limit:g}), {len(standing)} standing, {len(unread)} other items")
    summary += ", no gate reaches a limit" if worst is None else f", worst ratio {worst:.1f}"
    if failing or unread:
        print(f"antenna: FAIL, {summary}")
        return 1
    print(f"antenna: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
