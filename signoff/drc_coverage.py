#!/usr/bin/env python3
"""Counts the DRC windows that sign-off runs checked on one die, alone and in union, from the windows each run wrote.

Sign-off runs its deck on a draw of windows, each streamed to drc/windowN.gds with the die's outline on layer
235/0 and the layout clipped to the window and a small halo. A window is known by the cell of the die's grid
(ceil(side / 10 um) cells a side) whose area, with 1 um of halo, holds all of the window's vias (V1 to V8).

    drc_coverage.py --level NAME --run LABEL:SEED:FOLDER [...] --out FILE [--region X0,Y0,X1,Y1] [--boxes FILE]

FOLDER is a run's output folder (report.json and drc/). The table also gives each run's drc verdict and its count
of markers outside the stock classes. Any window that can't be placed, a run without windows or without a drc
check in its report, stops the script with an error. --boxes names a file of boxes (NAME X0 Y0 X1 Y1 in um a line,
'#' lines aside), such as the spare clusters: a box is reached when every window that it overlaps is in the union,
and the table lists each box with its windows; a box off the die, an unreadable line or an empty file is an error.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

OUTLINE = (235, 0)
WINDOW_UM = 10.0
HALO_UM = 1.0
VIAS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}  # V1 to V8 in the layer map


class CoverageError(Exception):
    pass


def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = None
    vias = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        if (info.layer, info.datatype) == OUTLINE:
            outline = region.bbox().to_dtype(layout.dbu)
        elif (info.layer, info.datatype) in VIAS:
            vias += region.bbox().to_dtype(layout.dbu)
    if outline is None:
        raise CoverageError(f"{path}: no die outline on layer {OUTLINE[0]}/{OUTLINE[1]}")
    if vias.empty():
        raise CoverageError(f"{path}: no via to place the window by")
    # Wires, straps and cells that cross the window's edge may keep their length; vias are small and lie inside the
    # window and its halo, so they place it.
    columns = math.ceil(round(outline.width(), 6) / WINDOW_UM)
    rows = math.ceil(round(outline.height(), 6) / WINDOW_UM)
    width = outline.width() / columns
    height = outline.height() / rows
    x = int((vias.center().x - outline.left) // width)
    y = int((vias.center().y - outline.bottom) // height)
    cell = db.DBox(outline.left + x * width, outline.bottom + y * height, outline.left + (x + 1) * width,
                   outline.bottom + (y + 1) * height).enlarged(HALO_UM, HALO_UM)
    if not (0 <= x < columns and 0 <= y < rows) or not cell.contains(vias.p1) or not cell.contains(vias.p2):
        raise CoverageError(f"{path}: vias from {vias} fit no one window of the grid")
    return (x, y), columns * rows, (outline.left, outline.bottom, width, height, columns, rows)


def drc_result(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if not check:
        raise CoverageError(f"{path}: no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures:
        raise CoverageError(f"{path}: no drc_violations figure")
    notes = " ".join(check.get("notes", []))
    match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", notes)
    if not match:
        raise CoverageError(f"{path}: no note of the windows that the deck ran on")
    return check["status"], int(figures["drc_violations"]["value"]), int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", action="append", required=True, help="LABEL:SEED:FOLDER")
    parser.add_argument("--out", required=True)
    parser.add_argument("--region", help="X0,Y0,X1,Y1 in um: also count the windows that overlap this box")
    parser.add_argument("--boxes", help="file of NAME X0 Y0 X1 Y1 in um: say which boxes the union reaches")
    args = parser.parse_args()
    try:
        seen = set()
        rows = []
        total = None
        for entry in args.run:
            label, seed, folder = entry.split(":", 2)
            status, markers, ran, windows = drc_result(folder)
            paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
            if not paths:
                raise CoverageError(f"{folder}/drc: no window written")
            cells = set()
            for path in paths:
                cell, count, grid = window_cell(path)
                if total not in (None, count) or count != windows:
                    raise CoverageError(f"{path}: a die of {count} windows, the run says {windows}")
                total = count
                cells.add(cell)
            if len(cells) != ran or len(paths) != ran:
                raise CoverageError(f"{folder}: {len(paths)} window files in {len(cells)} cells, the run says {ran}")
            new = len(cells - seen)
            seen |= cells
            rows.append((label, seed, status, markers, len(cells), new, len(seen)))
        region = None
        if args.region:
            x0, y0, x1, y1 = (float(value) for value in args.region.split(","))
            left, bottom, width, height, columns, rows_count = grid
            if not (left <= x0 < x1 <= left + width * columns and bottom <= y0 < y1 <= bottom + height * rows_count):
                raise CoverageError(f"region {args.region} is not inside the die")
            overlapped = {(x, y) for x in range(columns) for y in range(rows_count)
                          if left + x * width < x1 and left + (x + 1) * width > x0
                          and bottom + y * height < y1 and bottom + (y + 1) * height > y0}
            region = (args.region, len(overlapped), len(overlapped & seen))
        boxes = []
        if args.boxes:
            left, bottom, width, height, columns, rows_count = grid
            with open(args.boxes) as handle:
                for number, line in enumerate(handle, 1):
                    if not line.strip() or line.startswith("#"):
                        continue
                    fields = line.split()
                    if len(fields) != 5:
                        raise CoverageError(f"{args.boxes}:{number}: not NAME X0 Y0 X1 Y1")
                    name = fields[0]
                    x0, y0, x1, y1 = (float(value) for value in fields[1:])
                    if not (left <= x0 < x1 <= left + width * columns
                            and bottom <= y0 < y1 <= bottom + height * rows_count):
                        raise CoverageError(f"{args.boxes}:{number}: box {name} is not inside the die")
                    overlapped = sorted((x, y) for x in range(columns) for y in range(rows_count)
                                        if left + x * width < x1 and left + (x + 1) * width > x0
                                        and bottom + y * height < y1 and bottom + (y + 1) * height > y0)
                    boxes.append((name, overlapped, all(cell in seen for cell in overlapped)))
            if not boxes:
                raise CoverageError(f"{args.boxes}: no box")
    except (CoverageError, OSError, ValueError, KeyError) as error:
        print(f"drc-coverage: FAIL: {error}", file=sys.stderr)
        return 1
    lines = [f"DRC windows of {args.level}: {total} windows of the die, its sides cut into parts of at most {WINDOW_UM:g} um",
             "Generated by signoff/drc_coverage.py from each run's drc/window*.gds and report.json.", "",
             f"{'run':28} {'seed':>4} {'drc':>5} {'markers':>7} {'windows':>7} {'new':>4} {'union':>5}"]
    for label, seed, status, markers, count, new, union in rows:
        lines.append(f"{label:28} {seed:>4} {status:>5} {markers:7d} {count:7d} {new:4d} {union:5d}")
    lines += ["", f"union: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%)"]
    if region:
        lines.append(f"region {region[0]} um: {region[2]} of its {region[1]} windows in the union")
    if boxes:
        reached = [box for box in boxes if box[2]]
        lines += ["", f"boxes: {len(reached)} of {len(boxes)} reached (every window that a box overlaps is in the union)"]
        for name, overlapped, done in boxes:
            cells = " ".join(f"{x},{y}{'' if cell in seen else '(unchecked)'}" for x, y in overlapped
                             for cell in [(x, y)])
            lines.append(f"  {name:12} {'reached' if done else 'NOT reached':11} windows {cells}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
