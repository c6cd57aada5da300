"""Final GDS merge"""

import glob
import os
import sys

import klayout.db as db

TOP = "mwf_engine"
METAL_LAYERS = [8, 10, 30, 50, 67, 126]
PIN_DATATYPE = 2
DRAWING_DATATYPE = 0


def kit_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram_cells = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                  "RM_IHPSG13_1P_512x64_c2_bm_bist"]
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", cell + ".lef") for cell in sram_cells]
    gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    gds += [os.path.join(kit, "sg13g2_sram", "gds", cell + ".gds") for cell in sram_cells]
    for path in lefs + gds:
        if not os.path.isfile(path):
            sys.exit(f"gds.py: missing {path}")
    return os.path.join(platform, "sg13g2.map"), lefs, gds


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    def_path, gds_path = sys.argv[1:]
    map_file, lefs, gds_files = kit_files()

    # Read the DEF with absolute LEF paths
    # The LEF paths are given in full, so the vias resolve wherever the DEF lies.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = map_file
    config.lef_files = lefs
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    print(f"Reading {def_path}")
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds.py: no cell {TOP} in {def_path}")

    # Replace the abstracts by the kit's layouts
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            abstracts.add(cell.name)
            cell.clear()
    for path in gds_files:
        print(f"Merging {os.path.basename(path)}")
        layout.read(path)
    empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds.py: no layout for {len(empty)} cells, first {empty[0]}")

    # Draw the block pins as metal
    # The DRC and LVS decks read metal on the drawing datatype alone, so any
    # part of a pin shape that has no drawn metal under it is drawn there.
    added = 0.0
    for number in METAL_LAYERS:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        bare = db.Region(top.shapes(pins)) - db.Region(top.shapes(drawing))
        top.shapes(drawing).insert(bare)
        added += bare.area() * layout.dbu * layout.dbu
    print(f"Drew {added:.3f} um2 of pin shapes that had no metal")

    # Write the top cell and what it uses
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(TOP).copy_tree(top)
    result.write(gds_path)
    print(f"Wrote {gds_path}: {result.cells()} cells")


if __name__ == "__main__":
    main()
