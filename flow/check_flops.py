"""Every register of revision A keeps its master, place and orientation in revision B: check_flops.py A.odb B.odb."""

import sys

import odb


def registers(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"error: cannot read {path}")
    block = database.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isSequential():
            found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return found, block


def main(start_path, final_path):
    start, _ = registers(start_path)
    if not start:
        sys.exit(f"error: no register in {start_path}")
    _, final_block = registers(final_path)

    misses = []
    for name, (master, location, orient) in sorted(start.items()):
        inst = final_block.findInst(name)
        if inst is None:
            misses.append(f"{name}: removed")
            continue
        now = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
        if now[0] != master:
            misses.append(f"{name}: master {master} became {now[0]}")
        if now[1] != location or now[2] != orient:
            misses.append(f"{name}: at {location} {orient}, now {now[1]} {now[2]}")

    for line in misses[:40]:
        print(line)
    if len(misses) > 40:
        print(f"... and {len(misses) - 40} more")
    verdict = "FAIL" if misses else "PASS"
    print(f"check_flops {verdict}: {len(start)} registers, {len(misses)} changed")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
