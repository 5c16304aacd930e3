"""Stream the finished DEF to GDS with the kit's cell layouts: stream.py DEF GDS."""

import os
import re
import sys

import klayout.db as db

ALLOW_EMPTY = re.compile(r"fakeregfile_128x64$")


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    lef_dir = os.path.join(platform, "lef")
    # LEFs by absolute path, so that the DEF's vias are built wherever it lies
    config.lef_files = [
        os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
        os.path.join(lef_dir, "fakeregfile_128x64.lef"),
    ]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top_name = "winchcombe"
    top_index = layout.cell(top_name).cell_index()

    # Cell layouts from the kit
    # The SRAM model has no layout and stays an empty cell, a black box to
    # the sign-off decks.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in ("L", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Top cell and its tree only
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    top = streamed.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    errors = 0
    vias = 0
    for cell in streamed.each_cell():
        if cell.name.startswith("VIA_"):
            vias += 1
        if cell.is_empty() and not ALLOW_EMPTY.match(cell.name):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if vias == 0:
        print("error: no via cells, so the LEFs were not read")
        errors += 1
    print(f"cells {streamed.cells()}, via cells {vias}, errors {errors}")
    if errors:
        return 1
    streamed.write(gds_path)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
