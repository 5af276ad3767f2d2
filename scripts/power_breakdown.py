import json
import math
import re
import sys
from collections import defaultdict

SUPPLY_VOLTS = 1.2
REPORT_TOLERANCE = 0.01
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")
PHYSICAL = re.compile(r"sg13g2_(antenna|fill|decap|tie)")

# the scripted stages of the tree by name, as the insertion budget counts them
TREE_STAGES = [
    ("input buffer, port branches and delay chain", re.compile(r"(clock_input|clock_ungated|port_clock_.*|port_delay_\d+)$")),
    ("trunk, taps, macro branches and gate drivers", re.compile(r"(trunk_|tap_|macro_clock_).*|.*\.gate_drive$")),
]
LOCAL_STAGE = "local levels below the taps and gates"


def tree_stage(name):
    return next((stage for stage, pattern in TREE_STAGES if pattern.match(name)), LOCAL_STAGE)


def fail(message):
    print(f"power breakdown: FAIL, {message}")
    sys.exit(1)


def read_rows(path, header, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not begin with the header {' '.join(header)}")
    if len(lines) < 2:
        fail(f"{path} holds no instance")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} columns, not {len(header)}: {line[:80]}")
        if fields[0] in rows:
            fail(f"{path} line {number} repeats instance {fields[0]}")
        try:
            rows[fields[0]] = columns(fields)
        except ValueError as error:
            fail(f"{path} line {number} does not parse ({error}): {line[:80]}")
    return rows


def power_value(fields):
    values = [float(field) for field in fields]
    if not all(math.isfinite(value) for value in values):
        raise ValueError("a power is not finite")
    return values[-1]


def table(headers, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    border = "  ".join("=" * width for width in widths)
    for row in [None, headers, None, *rows, None]:
        if row is None:
            print(border)
        else:
            print("  ".join(f"{cell:{side}{width}}" for cell, side, width in zip(row, align, widths)).rstrip())
    print()


def shares(title, groups, total):
    rows = [(label, f"{count:,}", f"{watts * 1e3:.3f}", f"{100 * watts / total:.2f}%") for label, (count, watts) in groups]
    table([title, "count", "mW", "share"], rows, "<>>>")


def ranked(groups):
    return sorted(groups.items(), key=lambda item: -item[1][1])


def add(groups, key, watts):
    count, total = groups[key]
    groups[key] = (count + 1, total + watts)


if len(sys.argv) not in (3, 4):
    sys.exit("usage: power_breakdown.py instances.tsv clock_tree.tsv [report.json]")
power = read_rows(sys.argv[1], ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                  lambda fields: (fields[1], power_value(fields[2:])))
tree = read_rows(sys.argv[2], ["instance", "master", "kind", "level", "gate", "root", "unit"],
                 lambda fields: (fields[1], fields[2], fields[3] if fields[3] == "-" else int(fields[3]), *fields[4:]))

# the table and the database must list the same instances of the same masters
unlisted = sorted(set(power) - set(tree))
if unlisted:
    fail(f"{len(unlisted):,} instances of the table are not in the database, {', '.join(unlisted[:3])} among them")
missing = sorted(set(tree) - set(power))
if missing:
    fail(f"{len(missing):,} instances of the database are not in the table, {', '.join(missing[:3])} among them")
changed = sorted(name for name in power if power[name][0] != tree[name][0])
if changed:
    fail(f"{len(changed):,} instances have another master in the database, {changed[0]} among them")
if not any(row[1] == "register" for row in tree.values()):
    fail("the clock tree holds no register")

# every instance into exactly one group
summary = defaultdict(lambda: (0, 0.0))
detail = defaultdict(lambda: defaultdict(lambda: (0, 0.0)))
clock_buffers = []
for name, (master, watts) in power.items():
    kind, level, gate, root, unit = tree[name][1:]
    if kind == "buffer":
        group = "clock buffers"
        add(detail["clock buffers by drive"], master, watts)
        add(detail["clock buffers by level"], f"level {level}", watts)
        add(detail["clock buffers by stage"], tree_stage(name), watts)
        add(detail["clock buffers by nearest gate"], f"{root}, ungated" if gate == "ungated" else gate, watts)
        clock_buffers.append((watts, name, master, level, gate, root))
    elif kind == "inverter":
        group = "clock inverters"
        add(detail["clock inverters by drive"], master, watts)
    elif kind == "clock_gate":
        group = "clock gates"
    elif master.startswith("RM_IHPSG13_"):
        group = "macros"
        add(detail["macros"], master, watts)
    elif kind == "register" or SEQUENTIAL.match(master):
        group = "registers"
        add(detail["registers by unit"], unit, watts)
    elif PHYSICAL.match(master):
        group = "antenna, fill and tie"
    elif BUFFER.match(master):
        group = "data buffers"
        add(detail["data buffers by drive"], master, watts)
    else:
        group = "combinational"
        add(detail["combinational by unit"], unit, watts)
    add(summary, group, watts)

total = sum(watts for _, watts in power.values())
grouped = sum(watts for _, watts in summary.values())
if total <= 0.0 or abs(grouped - total) > 1e-9 * total:
    fail(f"the groups add to {grouped * 1e3:.6f} mW against the table's {total * 1e3:.6f} mW")

shares("group", ranked(summary), total)
for title in ["clock buffers by drive", "clock buffers by stage", "clock buffers by level", "clock inverters by drive", "registers by unit",
              "combinational by unit", "data buffers by drive", "macros"]:
    rows = ranked(detail[title])
    if title == "clock buffers by level":
        rows = sorted(detail[title].items(), key=lambda item: int(item[0].split()[1]))
    shares(title, rows, total)

# the busiest clock buffers and subtrees, and the buffers that hardly switch
subtrees = ranked(detail["clock buffers by nearest gate"])
shares(f"clock buffers by nearest gate, 20 of {len(subtrees)}", subtrees[:20], total)
clock_buffers.sort(reverse=True)
rows = [(name, master, level, gate, root, f"{watts * 1e6:.1f}") for watts, name, master, level, gate, root in clock_buffers[:20]]
table(["clock buffer", "master", "level", "nearest gate", "root", "uW"], rows, "<<><<>")
quiet = [row[0] for row in clock_buffers if row[0] < 1e-6]
busy = [row[0] for row in clock_buffers if row[0] > 10e-6]
bands = [("under 1 uW", (len(quiet), sum(quiet))), ("over 10 uW", (len(busy), sum(busy)))]
shares(f"clock buffers, {len(clock_buffers):,} in all", bands, total)
other = defaultdict(int)
for master, kind, *_ in tree.values():
    if kind == "other":
        other[master] += 1
if other:
    print("Loads on clock nets outside the tree: " + ", ".join(f"{count} {master}" for master, count in sorted(other.items())) + ".")
    print()

# the sign-off groups, which count a cell as clock when all its outputs are clocks
line = f"total {total * 1e3:.3f} mW in {len(power):,} instances, {total / SUPPLY_VOLTS * 1e3:.3f} mA at {SUPPLY_VOLTS} V"
if len(sys.argv) == 4:
    try:
        with open(sys.argv[3]) as handle:
            figures = json.load(handle)["figures"]
        reported = float(figures["power_mw"]) * 1e-3
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power_mw figure in {sys.argv[3]} ({error})")
    mapped = {"clock_power_mw": ["clock buffers", "clock inverters", "clock gates"], "sequential_power_mw": ["registers"],
              "combinational_power_mw": ["combinational", "data buffers", "antenna, fill and tie"], "macro_power_mw": ["macros"]}
    rows = []
    for figure, groups in mapped.items():
        theirs = figures.get(figure)
        theirs = f"{theirs:.3f}" if isinstance(theirs, (int, float)) else "-"
        rows.append((figure, ", ".join(groups), f"{sum(summary[group][1] for group in groups) * 1e3:.3f}", theirs))
    table(["report figure", "groups", "mW", "report mW"], rows, "<<>>")
    difference = 100 * (total - reported) / reported if reported else float("inf")
    line += f", report {reported * 1e3:.3f} mW, difference {difference:+.3f}%"
    if abs(difference) > 100 * REPORT_TOLERANCE:
        fail(line)
print(line)
