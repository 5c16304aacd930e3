"""Hold cells of a database by what their chains feed: hold_classes.py DB [PREFIX]."""

import collections
import sys

import odb

BUFFERS = {"BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12",
           "BUFx12f", "BUFx16f", "BUFx24", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"}


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def driver(net):
    """Port name, or the instance that drives the net."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port " + bterm.getName().split("[")[0]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def loads(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            yield from (load for load in iterm.getNet().getITerms() if load.isInputSignal())


def pin_kind(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return "sram"
    if master.isSequential():
        return "scan" if iterm.getMTerm().getName() == "SI" else "data"
    return "logic"


def main(path, prefix):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"error: cannot read {path}")
    block = database.getChip().getBlock()
    holds = {inst.getName() for inst in block.getInsts() if inst.getName().startswith(prefix)}
    if not holds:
        sys.exit(f"error: no cell named {prefix}* in {path}")

    # A chain starts at a hold cell that no other hold cell drives, and
    # takes the class of everything its cells feed.
    classes = collections.Counter()
    sources = collections.defaultdict(collections.Counter)
    heads = 0
    for name in sorted(holds):
        head = block.findInst(name)
        source = driver(input_net(head))
        if not isinstance(source, str) and source is not None and source.getName() in holds:
            continue
        heads += 1
        if isinstance(source, str):
            source_label = source
        elif source is None:
            source_label = "none"
        elif source.getMaster().isSequential():
            source_label = "register"
        else:
            source_label = "logic"
            # Port input buffers sit between hold cells, so trace back through buffers
            back = source
            for _ in range(20):
                if back.getMaster().getName().split("_")[0] not in BUFFERS:
                    break
                back = driver(input_net(back))
                if isinstance(back, str):
                    source_label = back + ", through its buffer"
                    break
                if back is None:
                    break

        kinds = set()
        cells = 0
        stack = [head]
        while stack:
            inst = stack.pop()
            cells += 1
            for load in loads(inst):
                if load.getInst().getName() in holds:
                    stack.append(load.getInst())
                else:
                    kinds.add(pin_kind(load))

        if source_label.startswith("port") and kinds == {"logic"}:
            label = "port nets, ahead of the input buffer"
        elif kinds == {"scan"}:
            label = "scan inputs only"
        elif kinds == {"data"}:
            label = "register D only"
        elif "sram" in kinds:
            label = "SRAM inputs"
        elif "scan" in kinds and "logic" in kinds:
            label = "scan inputs and logic"
        else:
            label = "logic into registers"
        classes[label] += cells
        sources[label][source_label] += cells

    total = sum(classes.values())
    print(f"hold cells {len(holds)} in {heads} chains")
    for label, count in classes.most_common():
        detail = ", ".join(f"{name} {n}" for name, n in sources[label].most_common(3))
        print(f"{label}: {count} ({detail})")
    if total != len(holds):
        sys.exit(f"error: {len(holds) - total} hold cells counted in no chain or twice")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else "hold")
