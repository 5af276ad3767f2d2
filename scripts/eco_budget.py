import argparse
import os
import sys

import odb

TOUCHED_LIMIT_PCT = 5.0
AREA_LIMIT_PCT = 2.0


# openroad -python turns SystemExit into a traceback and status 1, so leave through os._exit
def leave(status, message):
    print(message, file=sys.stderr if status == 2 else sys.stdout, flush=True)
    os._exit(status)


def read_instances(path):
    if not os.path.isfile(path):
        leave(2, f"eco budget: {path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        leave(2, f"eco budget: cannot read {path}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    instances = {}
    for inst in block.getInsts():
        master = inst.getMaster()

        # fill and decap cells come and go with every refill
        if master.getType() == "CORE_SPACER":
            continue

        area = master.getWidth() * master.getHeight() / units / units
        standard = not master.isBlock()
        instances[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), area, standard)
    return instances


def compare(before, after):
    counts = {"resized": 0, "added": 0, "removed": 0, "moved": 0}
    for name, (master, location, orient, _, _) in after.items():
        if name not in before:
            counts["added"] += 1
        elif before[name][0] != master:
            counts["resized"] += 1
        elif before[name][1] != location or before[name][2] != orient:
            counts["moved"] += 1
    counts["removed"] = sum(1 for name in before if name not in after)
    counts["touched"] = sum(counts.values())
    return counts


def cell_area(instances):
    return sum(area for _, _, _, area, standard in instances.values() if standard)


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("round")
parser.add_argument("--previous", help="database of the round before, for this round's own share")
arguments = parser.parse_args()

base = read_instances(arguments.base)
latest = read_instances(arguments.round)
if not base:
    leave(2, f"eco budget: {arguments.base} holds no instances")

total = compare(base, latest)
touched_pct = 100.0 * total["touched"] / len(base)
base_area = cell_area(base)
added_area = cell_area(latest) - base_area
area_pct = 100.0 * added_area / base_area

line = (
    f"eco budget: {total['touched']} of {len(base)} instances touched ({touched_pct:.2f}%, limit {TOUCHED_LIMIT_PCT:g}%: "
    f"{total['resized']} resized, {total['added']} added, {total['removed']} removed, {total['moved']} moved), "
    f"cell area {added_area:+.1f} of {base_area:.1f} um2 ({area_pct:+.2f}%, limit {AREA_LIMIT_PCT:g}%)"
)
if arguments.previous:
    previous = read_instances(arguments.previous)
    step = compare(previous, latest)
    step_area = cell_area(latest) - cell_area(previous)
    line += f", this round {step['touched']} touched and {step_area:+.1f} um2"

over = touched_pct > TOUCHED_LIMIT_PCT or area_pct > AREA_LIMIT_PCT
leave(1 if over else 0, line + (", OVER BUDGET" if over else ""))
