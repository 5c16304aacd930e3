"""Extracted SPEF with the nets listed in NETS taken from an estimate: merge_spef.py EXTRACTED ESTIMATED NETS OUT."""

import re
import sys

UNIT = re.compile(r"^\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)")
SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def plain(name):
    """A name without SPEF or Verilog escapes, so both writers' names compare."""
    return name.replace("\\", "")


def units(path):
    found = {}
    with open(path) as spef:
        for line in spef:
            match = UNIT.match(line)
            if match:
                found[match.group(1)] = float(match.group(2)) * SCALE[match.group(3).upper()]
            if line.startswith("*D_NET"):
                break
    if set(found) != {"C_UNIT", "R_UNIT"}:
        sys.exit(f"error: {path} has no capacitance or resistance unit")
    return found


def estimated_blocks(path, wanted, cap_factor, res_factor):
    """The D_NET blocks of the wanted nets, in the extracted file's units."""
    blocks = {}
    block = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, name, total = line.split()
                key = plain(name)
                if key in wanted:
                    block = [f"*D_NET {name} {float(total) * cap_factor:.6g}\n"]
                    blocks[key] = block
                section = None
                continue
            if block is None:
                continue
            fields = line.split()
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                block.append(line)
                block = None
                continue
            elif section == "cap" and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * cap_factor:.6g}\n"
            elif section == "res" and len(fields) == 4:
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * res_factor:.6g}\n"
            elif section in ("cap", "res"):
                sys.exit(f"error: cannot read '{line.strip()}' in {path}")
            block.append(line)
    return blocks


def main(extracted_path, estimated_path, nets_path, out_path):
    with open(nets_path) as nets:
        wanted = {plain(line.strip()) for line in nets if line.strip()}
    extracted_units = units(extracted_path)
    estimated_units = units(estimated_path)
    cap_factor = estimated_units["C_UNIT"] / extracted_units["C_UNIT"]
    res_factor = estimated_units["R_UNIT"] / extracted_units["R_UNIT"]
    blocks = estimated_blocks(estimated_path, wanted, cap_factor, res_factor)
    missing = wanted - set(blocks)
    if missing:
        sys.exit(f"error: {len(missing)} nets have no estimate, for example {sorted(missing)[0]}")

    replaced = set()
    grounded = 0
    indices = {}
    skipping = False
    section = None
    with open(extracted_path) as spef, open(out_path, "w") as out:
        for line in spef:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                key = plain(indices.get(name, name))
                section = None
                if key in wanted:
                    out.writelines(blocks[key])
                    replaced.add(key)
                    skipping = True
                    continue
                skipping = False
            elif skipping:
                continue
            elif line.startswith("*") and not line.startswith("*D_NET") and " " in line and section is None:
                fields = line.split(maxsplit=1)
                if re.fullmatch(r"\*\d+", fields[0]):
                    indices[fields[0]] = fields[1].strip()
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END", "*CONN")):
                section = None
            # Coupling to a replaced net is grounded on this side, since its
            # far node no longer exists. Timing grounds coupling anyway.
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    other = fields[2].rsplit(":", 1)[0]
                    if plain(indices.get(other, other)) in wanted:
                        line = f"{fields[0]} {fields[1]} {fields[3]}\n"
                        grounded += 1
            out.write(line)

    if replaced != wanted:
        sys.exit(f"error: {len(wanted - replaced)} nets are not in {extracted_path}")
    print(f"merge_spef: {len(replaced)} nets estimated, {grounded} coupling capacitors grounded")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
