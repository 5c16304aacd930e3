"""Hold the placed block and the flow settings to the floorplan and scan plan.

Run as: openroad -python -exit flow/check_plan.py [STAGE_DIR [FINISHED_DATABASE]]
STAGE_DIR (default build/flow) holds 3_scan.odb, 4_place.odb and 4_place_grt.odb.
A finished database, when given, is judged in place of the last two.
With PLACE_STOP=global, 4_place.odb is a global placement and has no global route.
PLAN_REVISION=b judges the pins by revision B's sides.
"""
import os
import re
import sys
from pathlib import Path

import odb

TARGET_UTILIZATION = 0.56
# Outline frozen at RTL freeze, in database units (nm): die, then core
FROZEN_OUTLINE = (260280, 130140, 255960, 125820)
CORE_ROWS = 466
CORE_SITES = 4740
UTILIZATION_TOLERANCE = 0.005
REGION_DENSITY_CAP = 0.65
ROW_HEIGHT = 270
SITE_WIDTH = 54
M4_PITCH = 48
CHANNEL_MIN = 5.9
GAP_MIN = 36.0
CLOCK_PIN_WINDOW = 5.0
CORE_CHAINS = 15
RING_CHAIN = 15
CHAIN_SPREAD = 1.10
# A global placement leaves a few cells over the macros for the legalizer to
# move out. Macros that the placer did not keep clear would draw about a sixth
# of the cell area, their share of the core.
GLOBAL_UNDER_MACRO = 0.01
MACRO = "fakeregfile_128x64"
TAP = "TAPCELL"
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
FORBIDDEN_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}

failures = []
global_only = os.environ.get("PLACE_STOP") == "global"
revision = os.environ.get("PLAN_REVISION", "a")


def check(ok, label, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {label}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(label)


def plain(name):
    return name.replace("\\", "")


def load(path):
    if not path.is_file():
        check(False, f"read {path}", "file missing")
        return None
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(path))
    return db.getChip().getBlock()


def setting(path, pattern):
    text = Path(path).read_text()
    match = re.search(pattern, text, re.MULTILINE)
    return match.group(1) if match else None


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def bank_index(name):
    numbers = [int(n) for n in re.findall(r"\d+", plain(name))]
    if len(numbers) == 1:
        return numbers[0]
    return 10 * numbers[-2] + numbers[-1]


# Flow settings
def check_settings():
    rows = setting("flow/floorplan.tcl", r"^set core_rows (\d+)")
    sites = setting("flow/floorplan.tcl", r"^set core_sites (\d+)")
    check((rows, sites) == (str(CORE_ROWS), str(CORE_SITES)),
          f"floorplan states the frozen core of {CORE_ROWS} rows and {CORE_SITES} sites",
          f"set to {rows} rows and {sites} sites")
    density = setting("flow/place.tcl", r"^set placement_density ([\d.]+)")
    check(density is not None and float(density) <= REGION_DENSITY_CAP,
          "placement target density under the region cap", f"set to {density}")
    top = setting("flow/setup.tcl", r"^set max_routing_layer (\w+)")
    check(top in ALLOWED_LAYERS, "top routing layer at most M7", f"set to {top}")
    grid = Path("flow/pdn.tcl").read_text()
    layers = set()
    for braced, single in re.findall(r"-(?:layers?|pins) (?:\{([^}]*)\}|(\w+))", grid):
        layers.update((braced or single).split())
    check(layers and layers <= ALLOWED_LAYERS, "power grid layers within M1 to M7",
          " ".join(sorted(layers)))


# Outline, rows and sites
def check_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    dbu = block.getDefUnits()
    check(die.dx() == 2 * die.dy(), "die exactly 2:1",
          f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
    check((die.dx(), die.dy(), core.dx(), core.dy()) == FROZEN_OUTLINE,
          "outline as frozen: die 260.280 x 130.140 um, core 255.960 x 125.820 um",
          f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")
    check(core.dx() % SITE_WIDTH == 0 and core.dy() % ROW_HEIGHT == 0,
          "core a whole number of sites and rows",
          f"{core.dx() / SITE_WIDTH:.3f} sites x {core.dy() / ROW_HEIGHT:.3f} rows")
    check((core.yMin() - die.yMin()) % ROW_HEIGHT == 0 and core.xMin() % SITE_WIDTH == 0,
          "core origin on the row and site grid")
    margins = [core.xMin() - die.xMin(), core.yMin() - die.yMin(),
               die.xMax() - core.xMax(), die.yMax() - core.yMax()]
    check(all(1.5 * dbu <= m <= 3.0 * dbu for m in margins), "core margin about 2 um",
          " ".join(f"{m / dbu:.3f}" for m in margins))


def check_utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(TAP):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = area / (core.dx() * core.dy())
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          "starting utilization 56%", f"{100 * utilization:.2f}% on the scan netlist")


# Macros, rows, channels and gap
def check_macros(block):
    core = block.getCoreArea()
    dbu = block.getDefUnits()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    check(len(macros) == 20, "twenty SRAMs", str(len(macros)))
    centre = (core.xMin() + core.xMax()) / 2
    rows = {0: [], 1: []}
    not_flush = []
    wrong_orient = []
    for inst in macros:
        bank = bank_index(inst.getName())
        bbox = inst.getBBox()
        north = bank < 10
        rows[0 if north else 1].append((bank % 10, inst))
        if north:
            flush = 0 <= core.yMax() - bbox.yMax() < M4_PITCH
        else:
            flush = bbox.yMin() == core.yMin()
        if not flush:
            not_flush.append(f"bank {bank} at y {bbox.yMin() / dbu:.3f}")
        expected = "MY" if (bbox.xMin() + bbox.xMax()) / 2 < centre else "R0"
        if inst.getOrient() != expected or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong_orient.append(f"bank {bank} {inst.getOrient()} {inst.getPlacementStatus()}, wants {expected}")
    check(not not_flush, "banks 0 to 9 flush with the north core edge, 10 to 19 with the south",
          "; ".join(not_flush))
    check(not wrong_orient, "macros west of centre MY and east R0, fixed", "; ".join(wrong_orient))

    # Legal macro places: inside the core, on the manufacturing grid, apart
    grid = block.getTech().getManufacturingGrid()
    illegal = []
    for index, inst in enumerate(macros):
        bbox = inst.getBBox()
        name = inst.getName()
        if bbox.xMin() < core.xMin() or bbox.yMin() < core.yMin() or bbox.xMax() > core.xMax() or bbox.yMax() > core.yMax():
            illegal.append(f"{name} outside the core")
        if bbox.xMin() % grid or bbox.yMin() % grid:
            illegal.append(f"{name} off the {grid / dbu} um grid")
        for other in macros[index + 1:]:
            if overlap(box(bbox), box(other.getBBox())) > 0:
                illegal.append(f"{name} overlaps {other.getName()}")
    check(not illegal, "macros inside the core, on the grid, overlapping nothing", "; ".join(illegal))
    narrow = []
    for row, members in rows.items():
        label = "north" if row == 0 else "south"
        ordered = [inst for _, inst in sorted(members, key=lambda item: item[0])]
        xs = [inst.getBBox().xMin() for inst in ordered]
        check(xs == sorted(xs) and len(ordered) == 10, f"{label} row holds ten banks in order from the west")
        west = [inst for inst in ordered if inst.getOrient() == "MY"]
        east = [inst for inst in ordered if inst.getOrient() == "R0"]
        check(len(west) == 5 and len(east) == 5, f"{label} row has five banks each side of the gap")
        if len(west) != 5 or len(east) != 5:
            continue
        gap = (east[0].getBBox().xMin() - west[-1].getBBox().xMax()) / dbu - 2 * 6.0
        check(gap >= GAP_MIN, f"{label} row central gap about 40 um", f"{gap:.2f} um between the channels")
        # Each pin side needs its channel up to the next macro or the core edge.
        for inst in ordered:
            bbox = inst.getBBox()
            others = [o.getBBox() for o in ordered if o is not inst]
            if inst.getOrient() == "MY":
                limit = min([o.xMin() for o in others if o.xMin() >= bbox.xMax()] + [core.xMax()])
                channel = (limit - bbox.xMax()) / dbu
            else:
                limit = max([o.xMax() for o in others if o.xMax() <= bbox.xMin()] + [core.xMin()])
                channel = (bbox.xMin() - limit) / dbu
            if channel < CHANNEL_MIN:
                narrow.append(f"bank {bank_index(inst.getName())} {channel:.2f} um")
    check(not narrow, "a 6 um channel on every pin side", "; ".join(narrow))
    return macros


def check_keepouts(block, macros):
    boxes = [box(inst.getBBox()) for inst in macros]
    under = []
    under_area = 0
    cell_area = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box(inst.getBBox())
        cell_area += (cell[2] - cell[0]) * (cell[3] - cell[1])
        covered = sum(overlap(cell, macro) for macro in boxes)
        if covered:
            under.append(plain(inst.getName()))
            under_area += covered
    if global_only:
        share = under_area / cell_area if cell_area else 1.0
        check(share <= GLOBAL_UNDER_MACRO, "cells under the macros at most 1% of the cell area (global placement)",
              f"{len(under)} cells, {100 * share:.3f}%")
    else:
        check(not under, "no cell under a macro", f"{len(under)} cells, first {under[:3]}" if under else "")
    hard = [b for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() in (0, 100)]
    for inst in macros:
        covered = any(overlap(box(b.getBBox()), box(inst.getBBox())) == inst.getBBox().getDX() * inst.getBBox().getDY()
                      for b in hard)
        if not covered:
            check(False, f"placement blockage over {plain(inst.getName())}")
            return
    check(True, "placement blockage over every macro")


# Pins by interface
def pin_rules(name, die, dbu):
    centre = (die.xMin() + die.xMax()) / 2
    if name.startswith("ce_") and revision == "b":
        return "north", lambda b: b.xMax() <= centre
    if name.startswith("ce_"):
        return "west", lambda b: b.yMin() >= (die.yMin() + die.yMax()) / 2
    if name.startswith("rpt_"):
        return "east", None
    if name in ("clk", "rst_n"):
        return "south", lambda b: abs((b.xMin() + b.xMax()) / 2 - centre) <= CLOCK_PIN_WINDOW * dbu
    if name.startswith("ring_") or name.startswith("scan_") or name == "test_mode":
        return "south", None
    if name in ("VDD", "VSS"):
        return None, None
    return "unknown", None


def pin_edge(b, die):
    if b.xMin() == die.xMin():
        return "west"
    if b.xMax() == die.xMax():
        return "east"
    if b.yMin() == die.yMin():
        return "south"
    if b.yMax() == die.yMax():
        return "north"
    return "inside"


def check_pins(block):
    die = block.getDieArea()
    dbu = block.getDefUnits()
    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        edge, extra = pin_rules(name, die, dbu)
        if edge is None:
            layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
            check(layers == {"M7"}, f"supply pins of {name} on M7", " ".join(sorted(layers)))
            continue
        count += 1
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if edge == "unknown" or not shapes:
            misplaced.append(f"{name} (no rule or not placed)")
            continue
        for shape in shapes:
            layer = shape.getTechLayer().getName()
            if pin_edge(shape, die) != edge or layer not in ("M4", "M5") or (extra and not extra(shape)):
                misplaced.append(f"{name} {pin_edge(shape, die)} {layer}")
    check(count > 0 and not misplaced, f"pin sides by interface, revision {revision.upper()}",
          f"{count} signal pins" + (f", wrong: {misplaced[:5]}" if misplaced else ""))


# Routing layers
def check_layers(block):
    found = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    found.add(via.getBottomLayer().getName())
                    found.add(via.getTopLayer().getName())
                else:
                    found.add(sbox.getTechLayer().getName())
        for guide in net.getGuides():
            found.add(guide.getLayer().getName())
        wire = net.getWire()
        if wire:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer:
                    found.add(layer.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                found.add(shape.getTechLayer().getName())
    check(not (found & FORBIDDEN_LAYERS), "nothing of ours on M8 or M9",
          "layers used: " + " ".join(sorted(found)))


# Region density
# Fill is left out, so that a finished database is judged on its placed cells.
def density_regions(block, macros):
    core = block.getCoreArea()
    channel = 6000
    west = [m.getBBox() for m in macros if m.getOrient() == "MY"]
    east = [m.getBBox() for m in macros if m.getOrient() == "R0"]
    south_top = max(m.getBBox().yMax() for m in macros if m.getBBox().yMin() == core.yMin())
    north_bottom = min(m.getBBox().yMin() for m in macros if m.getBBox().yMin() != core.yMin())
    west_x0 = min(b.xMin() for b in west)
    west_x1 = max(b.xMax() for b in west) + channel
    east_x0 = min(b.xMin() for b in east) - channel
    east_x1 = max(b.xMax() for b in east)
    x0, y0, x1, y1 = core.xMin(), core.yMin(), core.xMax(), core.yMax()
    return {
        "west strip": (x0, y0, west_x0, y1),
        "west channels north": (west_x0, north_bottom, west_x1, y1),
        "west channels south": (west_x0, y0, west_x1, south_top),
        "band west": (west_x0, south_top, west_x1, north_bottom),
        "gap north": (west_x1, north_bottom, east_x0, y1),
        "gap band": (west_x1, south_top, east_x0, north_bottom),
        "gap south": (west_x1, y0, east_x0, south_top),
        "band east": (east_x0, south_top, east_x1, north_bottom),
        "east channels north": (east_x0, north_bottom, east_x1, y1),
        "east channels south": (east_x0, y0, east_x1, south_top),
        "east strip": (east_x1, y0, x1, y1),
    }


def check_density(block, macros):
    regions = density_regions(block, macros)
    blocked = [box(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    cells = [box(inst.getBBox()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()
             and inst.getMaster().getType() != "CORE_SPACER"]
    worst = 0.0
    for name, rect in regions.items():
        free = (rect[2] - rect[0]) * (rect[3] - rect[1]) - sum(overlap(rect, b) for b in blocked)
        used = sum(overlap(rect, c) for c in cells)
        density = used / free if free > 0 else 0.0
        worst = max(worst, density)
        check(density <= REGION_DENSITY_CAP, f"density of {name} at most 65%", f"{100 * density:.1f}%")
    return worst


# Scan chains
def is_flop(inst):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", inst.getMaster().getName()) is not None


def clock_domain(block, port):
    sinks = set()
    seen = set()
    bterm = next((b for b in block.getBTerms() if plain(b.getName()) == port), None)
    pending = [bterm.getNet()] if bterm and bterm.getNet() else []
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_flop(inst) or inst.getMaster().isBlock():
                sinks.add(inst.getName())
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    pending.append(output.getNet())
    return sinks


def single_stage(inst):
    inputs = [t for t in inst.getITerms() if t.isInputSignal()]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
    return not is_flop(inst) and not inst.getMaster().isBlock() and len(inputs) == 1 and len(outputs) == 1


def next_scan_inputs(net):
    """Scan inputs reached from a net through buffers and inverters only."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif single_stage(inst):
                outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
                pending.append(outputs[0].getNet())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and plain(bterm.getName()).startswith("scan_out"):
                found.append(bterm)
    return found


def check_chains(block):
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDF")}
    ring = clock_domain(block, "ring_clk")
    core = clock_domain(block, "clk")
    ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
    chains = {}
    visited = set()
    broken = []
    for chain in range(CORE_CHAINS + 1):
        start = ports.get(f"scan_in[{chain}]")
        end_name = f"scan_out[{chain}]"
        if start is None or start.getNet() is None:
            broken.append(f"scan_in[{chain}] unconnected")
            continue
        members = []
        net = start.getNet()
        while True:
            targets = next_scan_inputs(net)
            if len(targets) != 1:
                broken.append(f"chain {chain} forks or stops after {len(members)} flops")
                break
            target = targets[0]
            if isinstance(target, odb.dbBTerm):
                if plain(target.getName()) != end_name:
                    broken.append(f"chain {chain} ends on {plain(target.getName())}")
                break
            if target.getName() in visited:
                broken.append(f"chain {chain} revisits {plain(target.getName())}")
                break
            visited.add(target.getName())
            members.append(target.getName())
            net = target.findITerm("QN").getNet()
        chains[chain] = members
    check(not broken, "sixteen chains traced from scan_in to scan_out", "; ".join(broken[:4]))
    if broken:
        return
    left = set(scan_flops) - visited
    check(not left, "every scan flop in a chain", f"{len(left)} left out" if left else f"{len(visited)} flops")
    ring_chain = chains[RING_CHAIN]
    check(ring_chain and all(name in ring and name not in core for name in ring_chain),
          "chain 15 holds the ring-domain flops", f"{len(ring_chain)} flops")
    check(all(name in ring_chain for name in scan_flops if name in ring),
          "no ring-domain flop outside chain 15")
    sizes = [len(chains[c]) for c in range(CORE_CHAINS)]
    foreign = [name for c in range(CORE_CHAINS) for name in chains[c] if name not in core or name in ring]
    check(not foreign, "chains 0 to 14 hold core flops only", f"{len(foreign)} others" if foreign else "")
    check(min(sizes) > 0 and max(sizes) <= CHAIN_SPREAD * min(sizes),
          "chains 0 to 14 balanced within 10%", f"{min(sizes)} to {max(sizes)} flops")


def main():
    stage_dir = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
    finished = Path(sys.argv[2]) if len(sys.argv) > 2 else None
    if revision not in ("a", "b"):
        check(False, "pin sides of the revision", f"no rule for PLAN_REVISION={revision}")
    check_settings()
    start = load(stage_dir / "3_scan.odb")
    if start:
        check_utilization(start)
    if finished:
        print(f"note: placement, pins, chains and routing layers judged on {finished}")
    placed = load(finished or stage_dir / "4_place.odb")
    if placed:
        check_outline(placed)
        macros = check_macros(placed)
        if len(macros) == 20:
            check_keepouts(placed, macros)
            check_density(placed, macros)
        check_pins(placed)
        check_chains(placed)
    # A placement stopped after global placement has no global route, so its
    # layers are judged on the power grid and the pins alone.
    if global_only:
        print("note: global placement without global route, routing layers judged on the grid and pins")
        routed = placed
    elif finished:
        routed = placed
    else:
        routed = load(stage_dir / "4_place_grt.odb")
    if routed:
        check_layers(routed)
    print(f"{len(failures)} failed" if failures else "plan check passed")
    sys.exit(1 if failures else 0)


main()
