#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell libraries")
    parser.add_argument("--abstract", action="append", default=[], help="LEF of macros that have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell libraries
    libraries = []
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        library_cells.update(cell.name for cell in library.each_cell())

    # The LEF paths are given in full, because the technology's own count from the DEF's folder
    # and a DEF read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.macro_layouts = libraries
    lefdef.macro_resolution_mode = 0
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A macro without GDS is streamed as its LEF outline. Its pin shapes are left out, because
    # the deck takes them for metal, and the SRAM's own pins stand closer than M4 spacing allows.
    lefdef.macro_resolution_mode = 1
    lefdef.produce_lef_pins = False
    lefdef.macro_layouts = []
    lefdef.lef_files = args.lef[:1]
    abstracts = set()
    for path in args.abstract:
        abstract = db.Layout()
        abstract.read(path, options)
        for cell in abstract.each_cell():
            target = layout.cell(cell.name)
            if target is not None and target.bbox().empty() and cell.name not in library_cells:
                target.copy_tree(cell)
                abstracts.add(cell.name)

    # The DEF reader makes a cell of each via; every other cell needs a layout.
    used = {instance.cell.name for instance in top.each_inst()}
    cells = {name for name in used if not name.startswith("VIA_")}
    missing = sorted(name for name in cells if name not in library_cells and name not in abstracts)
    empty = sorted(name for name in cells if layout.cell(name).bbox().empty())
    for name in missing:
        print(f"no GDS for {name}", file=sys.stderr)
    for name in empty:
        print(f"empty cell {name}", file=sys.stderr)
    if missing or empty:
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.add_cell(top.cell_index())
    layout.write(args.out, save)

    print(f"{args.out}: top {top.name}, {len(cells) - len(abstracts)} cell types from {len(args.gds)} libraries, "
          f"{top.child_instances()} instances, LEF abstracts: {', '.join(sorted(abstracts)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
