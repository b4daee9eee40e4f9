import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks'")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit cells' layouts")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths would count from the DEF's folder, so the LEF files are named here, with full paths,
    # or the vias would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Every cell and block comes in empty from the DEF and takes its shapes from a GDS below.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    for path in args.gds:
        layout.read(path)

    # BLOCKS
    # A block's GDS holds its own copies of the kit cells. Those are skipped, so each kit cell keeps the one layout
    # that the kit's GDS gave it, and the block's empty cell takes the block's shapes.

    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    blocks = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        blocks[name] = path
        layout.read(path, block_options)

    # CHECKS
    # Each placed cell and block must have a layout now. Inside a block, the SRAM macros have none in the kit and
    # stay empty.

    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0:
            missing.append(name)
    if missing:
        print(f"cells without a layout: {' '.join(missing)}", file=sys.stderr)
        return 1
    for name in blocks:
        cell = layout.cell(name)
        if cell is None or cell.child_cells() == 0:
            print(f"block {name} took nothing from {blocks[name]}", file=sys.stderr)
            return 1
        print(f"block {name}: {cell.child_cells()} cells, {len(list(top.each_child_cell()))} cells under the top,"
              f" {sum(1 for instance in top.each_inst() if instance.cell.name == name)} placements")

    # Library cells that nothing places go.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # No write time in the file: two builds of one commit then give the same bytes, and the hand-off manifest's
    # hashes compare between builds.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top {top.name}, {len(placed)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
