import argparse
import sys

import klayout.db as db

from gds_layers import CheckError, kit_names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--cell", help="the cell whose drawing changes, the top by default")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--shape", help="a kit layer name ('Active drawing'): one of the cell's own shapes moves")
    change.add_argument("--instance", help="a child cell: one of its placements in the cell moves")
    parser.add_argument("--move-um", type=float, default=0.1)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell) if args.cell else layout.top_cell()
    if cell is None:
        print(f"gds break: no cell {args.cell} in {args.gds}", file=sys.stderr)
        return 1
    move = db.Trans(db.Vector(round(args.move_um / layout.dbu), 0))

    # The lowest and leftmost candidate moves, so that a copy made again is the same.
    if args.shape:
        try:
            names = kit_names(args.layer_properties, args.tech)
        except CheckError as error:
            print(f"gds break: {error}", file=sys.stderr)
            return 1
        keys = [key for key, name in names.items() if name == args.shape]
        index = layout.find_layer(*keys[0]) if keys else None
        shapes = list(cell.shapes(index).each()) if index is not None else []
        if not shapes:
            print(f"gds break: no {args.shape} shape in {cell.name}", file=sys.stderr)
            return 1
        shape = min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
        moved = f"{args.shape} {keys[0][0]}/{keys[0][1]} shape {shape.bbox()} of {cell.name}"
        shape.transform(move)
    else:
        instances = [instance for instance in cell.each_inst() if instance.cell.name == args.instance]
        if not instances:
            print(f"gds break: no placement of {args.instance} in {cell.name}", file=sys.stderr)
            return 1
        instance = min(instances, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
        moved = f"{args.instance} at {instance.bbox().p1} in {cell.name}"
        instance.transform(move)

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds break: {args.out}: moved {moved} by {args.move_um} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
