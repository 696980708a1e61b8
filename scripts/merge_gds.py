"""Streams a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so every LEF is
    # named here by its absolute path. A DEF read without them loses its vias.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells keep only their names from LEF. Their layouts come from the GDS
    # files, and vias that the DEF defines stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    black_boxes = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                black_boxes.append(cell.name)
            else:
                print(f"merge_gds: cell {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} errors, no GDS written")

    merged.write(args.out_file)
    cells = sum(1 for _ in merged.each_cell())
    print(f"merge_gds: {args.out_file}, {cells} cells, black boxes: {' '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    main()
