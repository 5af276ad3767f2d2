# SRAM nets that a closing stage or round redraws although their pins did not change, from the stage's
# start database and its placed one (legalized, before any wire is removed), with the nets counted as
# changed_nets in flow/reroute.tcl counts them: new, gaining or losing a pin, or at a new, resized or
# moved instance. Given the stage's final database too, it counts the wired nets whose wiring differs
# from the start, which shows what the router moved on its own
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"redrawn nets: cannot read {path}")
    return database.getChip().getBlock()


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]


def places(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient()) for inst in block.getInsts()}


def pins(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())


def wiring(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: redrawn_nets.py START.odb PLACED.odb [FINAL.odb]")
    start, placed = load(sys.argv[1]), load(sys.argv[2])
    old_places = places(start)
    old_pins = {net.getName(): pins(net) for net in signal_nets(start)}

    changed = set()
    for inst in placed.getInsts():
        place = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
        if old_places.get(inst.getName()) != place:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                    changed.add(net.getName())
    for net in signal_nets(placed):
        if old_pins.get(net.getName()) != pins(net):
            changed.add(net.getName())

    sram = set()
    for inst in placed.getInsts():
        if inst.getMaster().isBlock():
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                    sram.add(net.getName())
    unchanged = sorted(name for name in sram - changed if placed.findNet(name).getWire() is not None)
    print(f"{len(changed)} nets changed, {len(sram)} at SRAM pins, {len(sram & changed)} of those changed, "
          f"{len(unchanged)} wired SRAM nets unchanged")
    if len(sys.argv) == 4:
        final = load(sys.argv[3])
        moved = set()
        for net in signal_nets(start):
            if net.getWire() is None:
                continue
            after = final.findNet(net.getName())
            if after is None or wiring(after) != wiring(net):
                moved.add(net.getName())
        print(f"{len(moved)} wired nets of the start wired otherwise at the end, {len(moved - changed)} of them unchanged, "
              f"{len(moved & set(unchanged))} of those at SRAM pins")


main()
