#!/usr/bin/env python3
"""Share registers and products of the mutant with the engine's in an RTLIL file."""
import os
import re
import sys

# registers that may differ between the two engines: for the lane gate those written on the lane
# clock or from the accumulator, for the wideband valid pipeline its own cone
UNSHARED = {
    "lane": re.compile(
        r"(p_phase[01]|p_use|p_cross|p_double|op_[a-z]+|slice_(re|im)|part_\w+|product_(re|im)|pair_(re|im)"
        r"|tree_(re|im)|term_\w+|acc_\w+|start_high|high_first|low_(re|im)|class_(re|im)|trace)(\[.*)?"),
    "wide": re.compile(r"(w_valid|w6_last|write_bank|write_addr|wide_acc)(\[.*)?"),
}


def main():
    # mode share drives each paired register of u_mutant from u_engine's counterpart, and mode check
    # keeps the pair and asserts it equal in place of the module's own assertions and assumptions
    source, target, mode, module, kind = sys.argv[1:6]
    unshared = UNSHARED[kind]
    lines = open(source).read().split("\n")
    kept = []
    pairs = []
    products = []
    current = None
    line = 0
    while line < len(lines):
        text = lines[line]
        if text.startswith("module "):
            current = text.split()[1].lstrip("\\")
        if mode == "check" and current == module and re.match(r"  cell \$(check|assert|assume|cover) ", text):
            while kept and kept[-1].startswith("  attribute"):
                kept.pop()
            line = lines.index("  end", line) + 1
            continue
        if current == module and text.startswith("  cell $mul "):
            end = lines.index("  end", line)
            origin = [item for item in kept[-4:] if item.startswith("  attribute \\src ")]
            products.append((origin[0].split('"')[1] if origin else "", len(kept), end - line + 1))
            kept.extend(lines[line:end + 1])
            line = end + 1
            continue
        cell = re.match(r"  cell \$\w*dff\w* \S+$", text)
        if cell and current == module:
            end = lines.index("  end", line)
            body = lines[line:end + 1]
            output = [item[len("    connect \\Q "):] for item in body if item.startswith("    connect \\Q ")]
            name = re.match(r"\\u_mutant\.(\S+)$", output[0]) if output else None
            if name and not unshared.fullmatch(name.group(1)):
                pairs.append(name.group(1))
                if mode == "share":
                    while kept and kept[-1].startswith("  attribute"):
                        kept.pop()
                    line = end + 1
                    continue
            kept.extend(body)
            line = end + 1
            continue
        kept.append(text)
        line += 1

    widths = {}
    for text in lines:
        found = re.match(r"  wire (?:width (\d+) )?.*?(\S+)$", text)
        if found:
            widths[found.group(2)] = int(found.group(1) or 1)
    if not pairs:
        sys.exit("shared_registers: no register of u_mutant found in %s" % module)
    added = []
    for number, name in enumerate(pairs):
        mutant = "\\u_mutant.%s" % name
        engine = "\\u_engine.%s" % name
        if mode == "share":
            added.append("  connect %s %s" % (mutant, engine))
            continue
        equal = "$shared_equal_%d" % number
        added += [
            "  wire %s" % equal,
            "  cell $eq $shared_compare_%d" % number,
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH %d" % widths[mutant],
            "    parameter \\B_WIDTH %d" % widths[engine],
            "    parameter \\Y_WIDTH 1",
            "    connect \\A %s" % mutant,
            "    connect \\B %s" % engine,
            "    connect \\Y %s" % equal,
            "  end",
            "  cell $assert $shared_assert_%d" % number,
            "    connect \\A %s" % equal,
            "    connect \\EN 1'1",
            "  end",
        ]
    added += share_products(kept, products)
    # RTLIL wants each wire declared ahead of its first use
    wires = [text for text in added if text.startswith("  wire ")]
    cells = [text for text in added if not text.startswith("  wire ")]
    start = kept.index("module \\%s" % module)
    kept[kept.index("end", start):kept.index("end", start)] = cells
    kept[start + 1:start + 1] = wires
    open(target, "w").write("\n".join(kept))
    print("shared_registers: %s %d registers of %s" % (mode, len(pairs), module))


# A multiplier of the mutant and the engine multiplier of the same RTL line whose operands carry the
# same names give free products, which agree in every step in which their operands do. This widens
# what both designs can do, so a proof still holds for the real multipliers, and it spares the solver
# from proving two multipliers equal. Multipliers without such a partner are left as they are.
def share_products(kept, products):
    groups = {}
    for source, first, length in products:
        body = kept[first:first + length]
        place = source.split(":", 1)[-1]
        key = (place, tuple(item for item in body if item.startswith("    parameter")))
        design = os.path.basename(source.split(":")[0])
        if design == "qf_engine.sv":
            groups.setdefault(key, ([], []))[0].append(first)
        elif design.startswith("qf_engine_") and design.endswith("_mutant.sv"):
            groups.setdefault(key, ([], []))[1].append(first)
    added = []
    number = 0
    for engine_cells, mutant_cells in groups.values():
        engine_ports = {first: ports(kept, first) for first in engine_cells}
        for mutant_first in mutant_cells:
            mutant = ports(kept, mutant_first)
            wanted = [mutant[operand][1].replace("\\u_mutant.", "\\u_engine.") for operand in ("A", "B")]
            matches = [first for first in engine_cells
                       if [engine_ports[first][operand][1] for operand in ("A", "B")] == wanted]
            if len(matches) != 1:
                continue
            engine = engine_ports[matches[0]]
            width = mutant["Y_WIDTH"]
            name = "$shared_product_%d" % number
            kept[engine["Y"][0]] = "    connect \\Y %s_engine_unused" % name
            kept[mutant["Y"][0]] = "    connect \\Y %s_mutant_unused" % name
            added += [
                "  wire width %d %s_engine_unused" % (width, name),
                "  wire width %d %s_mutant_unused" % (width, name),
                "  wire width %d %s_own" % (width, name),
                "  wire %s_a" % name,
                "  wire %s_b" % name,
                "  wire %s_same" % name,
                "  cell $anyseq %s_engine_free" % name,
                "    parameter \\WIDTH %d" % width,
                "    connect \\Y %s" % engine["Y"][1],
                "  end",
                "  cell $anyseq %s_mutant_free" % name,
                "    parameter \\WIDTH %d" % width,
                "    connect \\Y %s_own" % name,
                "  end",
            ]
            for operand in ("A", "B"):
                added += [
                    "  cell $eq %s_equal_%s" % (name, operand.lower()),
                    "    parameter \\A_SIGNED 0",
                    "    parameter \\B_SIGNED 0",
                    "    parameter \\A_WIDTH %d" % mutant[operand + "_WIDTH"],
                    "    parameter \\B_WIDTH %d" % mutant[operand + "_WIDTH"],
                    "    parameter \\Y_WIDTH 1",
                    "    connect \\A %s" % engine[operand][1],
                    "    connect \\B %s" % mutant[operand][1],
                    "    connect \\Y %s_%s" % (name, operand.lower()),
                    "  end",
                ]
            added += [
                "  cell $and %s_both" % name,
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                "    parameter \\A_WIDTH 1",
                "    parameter \\B_WIDTH 1",
                "    parameter \\Y_WIDTH 1",
                "    connect \\A %s_a" % name,
                "    connect \\B %s_b" % name,
                "    connect \\Y %s_same" % name,
                "  end",
                "  cell $mux %s_pick" % name,
                "    parameter \\WIDTH %d" % width,
                "    connect \\A %s_own" % name,
                "    connect \\B %s" % engine["Y"][1],
                "    connect \\S %s_same" % name,
                "    connect \\Y %s" % mutant["Y"][1],
                "  end",
            ]
            number += 1
    print("shared_registers: share %d products" % number)
    return added


def ports(kept, first):
    found = {}
    line = first
    while kept[line] != "  end":
        text = kept[line]
        connection = re.match(r"    connect \\(A|B|Y) (.*)$", text)
        if connection:
            found[connection.group(1)] = (line, connection.group(2))
        width = re.match(r"    parameter \\(A_WIDTH|B_WIDTH|Y_WIDTH) (\d+)$", text)
        if width:
            found[width.group(1)] = int(width.group(2))
        line += 1
    return found


main()
