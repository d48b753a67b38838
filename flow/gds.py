#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
FLAVORS = ("R", "L", "SL")
MACROS = ("fakeram7_2048x39", "fakeram_256x64", "fakeregfile_64x64")

# The kit ships no layout for its SRAM macros. They stay empty cells, which
# sign-off takes as black boxes with the pins of their LEF.
BLACK_BOXES = re.compile(r"fake(ram|regfile).*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP
    # The platform's technology gives the layer map and the pin datatype. Its
    # LEF paths count from the folder of the DEF, so they are replaced here
    # with absolute ones, or the vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lef_files += [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
    lef_files += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    options.lefdef_config.lef_files = [str(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False

    # DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # CELL LAYOUTS
    # Cells that the DEF reader drew from their LEF are emptied and filled
    # from the kit's GDS. Vias keep the shapes that the reader gave them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for flavor in FLAVORS:
        layout.read(str(PLATFORM / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds"))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # CHECKS
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not BLACK_BOXES.fullmatch(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, no GDS written")

    merged.write(args.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"gds: wrote {args.out} with {cells} cells")


if __name__ == "__main__":
    main()
