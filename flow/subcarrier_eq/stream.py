import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout, kept as empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEF files are named here instead, or the
    # vias would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Every cell comes in empty from the DEF and takes its shapes from the cells' GDS below.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    for path in args.gds:
        layout.read(path)

    # CHECKS
    # Each placed cell must have a layout now, unless the pattern allows it.

    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0:
            if args.allow_empty and fnmatch.fnmatch(name, args.allow_empty):
                print(f"no layout, kept empty: {name}")
            else:
                missing.append(name)
    if missing:
        print(f"cells without a layout: {' '.join(missing)}", file=sys.stderr)
        return 1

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
