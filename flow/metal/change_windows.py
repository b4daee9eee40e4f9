"""Lists the DRC windows that the metal-only change's wiring crosses, as boxes for signoff/drc_coverage.py --boxes.

A window is a cell of the die's 10 um grid, as sign-off draws its DRC windows. Every segment, via and patch that a
changed net has in one DEF and not in the other (new wiring, and the stubs that went) marks the cells that it
touches. Each box is a cell shrunk by 10 nm, so that it overlaps that window alone. Fails on a changed net that is in
neither DEF, or on no window at all.
"""

import argparse
import importlib.util
import math
import os
import re
import sys

# The metal-only stage's reader of DEF wiring, loaded under a name of its own.
_spec = importlib.util.spec_from_file_location(
    "metal_splice", os.path.join(os.path.dirname(os.path.abspath(__file__)), "splice.py"))
_splice = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(_splice)
elements = _splice.elements

WINDOW_UM = 10.0


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for entry in re.split(r"(?m)^\s*(?=- )", text[start:end]):
        entry = entry.strip()
        if entry.startswith("- "):
            entries[entry.split()[1]] = entry
    return entries


def die_size(text):
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return (x1 - x0) / units, (y1 - y0) / units, units


def shapes(entry, name):
    if entry is None or "+ ROUTED" not in entry:
        return set()
    result = set()
    for item in elements(entry, name):
        if item[0] == "segment":
            result.add(("segment", item[1], item[2], item[3]))
        elif item[0] == "via":
            result.add(("via", item[1], item[2], None))
        else:
            result.add(("rect", item[1], item[2], item[3]))
    return result


def extent(shape):
    kind, layer, point, last = shape
    if kind == "segment":
        return (min(point[0], last[0]), min(point[1], last[1]), max(point[0], last[0]), max(point[1], last[1]))
    if kind == "rect":
        return (point[0] + last[0], point[1] + last[1], point[0] + last[2], point[1] + last[3])
    return (point[0], point[1], point[0], point[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the 1.2 layout")
    parser.add_argument("--after", required=True, help="DEF of the 1.3 layout")
    parser.add_argument("--nets", required=True, help="the stage's list of changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before_text = open(args.before).read()
    after_text = open(args.after).read()
    width, height, units = die_size(after_text)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    before = net_entries(before_text)
    after = net_entries(after_text)

    cells = {}
    names = [line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith("#")]
    for name in names:
        if name not in before and name not in after:
            sys.exit(f"change_windows: changed net {name} is in neither DEF")
        old = shapes(before.get(name), name)
        new = shapes(after.get(name), name)
        for shape in old ^ new:
            x0, y0, x1, y1 = (value / units for value in extent(shape))
            for column in range(max(0, int(x0 // WINDOW_UM)), min(columns - 1, int(x1 // WINDOW_UM)) + 1):
                for row in range(max(0, int(y0 // WINDOW_UM)), min(rows - 1, int(y1 // WINDOW_UM)) + 1):
                    cells.setdefault((column, row), set()).add(name)
    if not cells:
        sys.exit("change_windows: the changed nets cross no window")

    with open(args.out, "w") as handle:
        handle.write("# written by flow/metal/change_windows.py: the windows that the change's wiring crosses\n")
        handle.write("# name x0_um y0_um x1_um y1_um (nets)\n")
        for column, row in sorted(cells):
            x0 = column * WINDOW_UM + 0.01
            y0 = row * WINDOW_UM + 0.01
            x1 = min((column + 1) * WINDOW_UM, width) - 0.01
            y1 = min((row + 1) * WINDOW_UM, height) - 0.01
            handle.write(f"window_{column}_{row} {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}\n")
    print(f"change_windows: {len(names)} changed nets cross {len(cells)} of {columns * rows} windows: "
          + " ".join(f"({c},{r})" for c, r in sorted(cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
