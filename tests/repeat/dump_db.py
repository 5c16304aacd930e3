"""Dump a database's instances, nets, pins and route guides as text.

usage: openroad -python -exit tests/repeat/dump_db.py DATABASE PREFIX

Writes PREFIX.insts (id, name, master, location, orientation, status),
PREFIX.nets (id, name, types, whether it has wires, its pins), PREFIX.guides
(one line a guide) and PREFIX.pins (port shapes), in the database's own order,
so that a diff shows ids as well as contents.
"""
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: dump_db.py DATABASE PREFIX")
path, prefix = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
if odb.read_db(database, path) is None:
    sys.exit(f"error: cannot read {path}")
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"error: no block in {path}")
block = chip.getBlock()


def box(rect):
    return f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}"


with open(prefix + ".insts", "w") as out:
    for inst in block.getInsts():
        x, y = inst.getLocation()
        out.write(f"{inst.getId()} {inst.getName()} {inst.getMaster().getName()} "
                  f"{x} {y} {inst.getOrient()} {inst.getPlacementStatus()}\n")

guides = 0
with open(prefix + ".nets", "w") as nets, open(prefix + ".guides", "w") as guide_file:
    for net in block.getNets():
        terms = [f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in net.getITerms()]
        terms += [f"PIN/{b.getName()}" for b in net.getBTerms()]
        wire = "y" if net.getWire() else "n"
        nets.write(f"{net.getId()} {net.getName()} {net.getSigType()} {net.getWireType()} "
                   f"wire={wire} {' '.join(terms)}\n")
        for guide in net.getGuides():
            via = guide.getViaLayer().getName() if guide.getViaLayer() else "-"
            guide_file.write(f"{net.getName()} {guide.getLayer().getName()} {via} "
                             f"{box(guide.getBox())} {int(guide.isCongested())}\n")
            guides += 1

with open(prefix + ".pins", "w") as out:
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                out.write(f"{bterm.getName()} {shape.getTechLayer().getName()} {box(shape)} "
                          f"{pin.getPlacementStatus()}\n")

print(f"{path}: {len(block.getInsts())} instances, {len(block.getNets())} nets, {guides} guides")
