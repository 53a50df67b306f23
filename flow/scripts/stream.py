import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout.")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the LEF paths are given in full, because the technology file's are relative to the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.def_file} has no cell {args.top}")

    # cell abstracts from the LEF give way to the cells' layout
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.match(cell.name):
                print(f"stream: {cell.name} has no layout and stays empty")
            else:
                print(f"stream: ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: ERROR {cell.name} is not placed under {args.top}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")

    output.write(args.out)
    print(f"stream: {args.out} written, {output.cells()} cells")


if __name__ == "__main__":
    main()
