"""Writes a copy of a finished database with one register moved by a site and another given a
different master: moved_flop.py IN.odb OUT.odb."""

import sys

import odb


def main(in_path, out_path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, in_path) is None:
        sys.exit(f"error: cannot read {in_path}")
    block = database.getChip().getBlock()
    registers = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
    registers.sort(key=lambda inst: inst.getName())
    if len(registers) < 2:
        sys.exit(f"error: fewer than two registers in {in_path}")

    moved = registers[0]
    x, y = moved.getLocation()
    site = block.getRows()[0].getSite().getWidth()
    moved.setLocation(x + site, y)
    print(f"moved {moved.getName()} by {site} dbu")

    resized = registers[1]
    master = resized.getMaster().getName()
    stem, flavour = master.rsplit("_", 1)
    other = stem + ("_SL" if flavour == "L" else "_L")
    other_master = database.findMaster(other)
    if other_master is None:
        sys.exit(f"error: no master {other} for {resized.getName()}")
    resized.swapMaster(other_master)
    print(f"resized {resized.getName()} from {master} to {other}")

    odb.write_db(database, out_path)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
