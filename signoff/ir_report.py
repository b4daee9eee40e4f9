#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap
import tomllib

import numpy

from ir_placements import PLACEMENTS, RAILS, InputError, nearest_drop, read_def_outline, read_report, read_voltages, \
    to_top

NO_CURRENT = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BUMP_HEADER = ["bump", "net", "x_um", "y_um", "straps", "feed_points"]
ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')


# INPUTS

def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: not TOML: {error}")


def read_table(path, header, delimiter):
    with open_text(path) as handle:
        reader = csv.reader(handle, delimiter=delimiter)
        found = next(reader, [])
        if found != header:
            raise InputError(f"{path}:1: header not understood: {delimiter.join(found)}")
        rows = []
        for fields in reader:
            if len(fields) != len(header):
                raise InputError(f"{path}:{reader.line_num}: {len(fields)} fields, {len(header)} expected")
            rows.append((reader.line_num, fields))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: not a number: {text}")


# Per-instance power of a run: name to (cell, watts).
def read_instances(path):
    instances = {}
    for line, fields in read_table(path, INSTANCE_HEADER, "\t"):
        watts = [number(path, line, text) for text in fields[2:]]
        if min(watts) < 0.0:
            raise InputError(f"{path}:{line}: negative power")
        if fields[0] in instances:
            raise InputError(f"{path}:{line}: {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], watts[3])
    return instances


def read_bumps(path):
    bumps = []
    for line, fields in read_table(path, BUMP_HEADER, "\t"):
        if fields[1] not in RAILS:
            raise InputError(f"{path}:{line}: net {fields[1]} is not a supply rail")
        if not (fields[4].isdigit() and fields[5].isdigit()):
            raise InputError(f"{path}:{line}: straps and feed points not understood: {' '.join(fields[4:])}")
        bumps.append((fields[0], fields[1], number(path, line, fields[2]), number(path, line, fields[3]),
                      int(fields[5])))
    return bumps


# The bumps must be those that the top's run was fed from: as many feed points of each rail as its IR check names.
def check_bumps(path, bumps, report):
    notes = " ".join(report["checks"]["ir"].get("notes", []))
    for rail in RAILS:
        match = re.search(rf"{rail} at the (\d+) points of power.sources", notes)
        if not match:
            raise InputError(f"top report: the IR check names no count of {rail} feed points")
        points = sum(bump[4] for bump in bumps if bump[1] == rail)
        if points != int(match.group(1)):
            raise InputError(f"{path}: {points} {rail} feed points, the top's run had {match.group(1)}")


def read_activity(path, names):
    found = {}
    with open_text(path) as handle:
        # The file ends with the lines that apply the figures, which are not read here.
        for line, text in enumerate(handle, 1):
            if not text.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(text.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{line}: activity not understood: {text.strip()[:80]}")
            if match.group(1) in names:
                found[match.group(1)] = (number(path, line, match.group(2)), number(path, line, match.group(3)))
    missing = [name for name in names if name not in found]
    if missing:
        raise InputError(f"{path}: no activity for {', '.join(missing)}")
    return found


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    return digest.hexdigest()


# A layout file must be the one that the run read, or its placements may not be the run's.
def check_input(report, path, level):
    key = os.path.normpath(path)
    recorded = report.get("inputs", {}).get(key)
    if recorded is None:
        raise InputError(f"{path}: not an input of the {level} run")
    if sha256(path) != recorded:
        raise InputError(f"{path}: differs from the file that the {level} run read")


# RUN NAMES
# The run table names each sign-off run. The level's run is the last sign-off row whose WNS and hold agree with the
# report, and the figures that the run recorded must still be those of the report.

def run_name(path, level, report):
    figures = report.get("figures", {})
    for figure in ("setup_slack_ns", "hold_slack_ns"):
        if figure not in figures:
            raise InputError(f"{level} report: no figure {figure}")
    setup_ps = figures["setup_slack_ns"] * 1000.0
    hold_ps = figures["hold_slack_ns"] * 1000.0
    header = ["run", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2", "commit_or_note"]
    name = None
    with open_text(path) as handle:
        reader = csv.reader(handle)
        found = next(reader, [])
        if found != header:
            raise InputError(f"{path}:1: header not understood: {','.join(found)}")
        # The note is free text and may hold commas of its own.
        rows = []
        for fields in reader:
            if len(fields) < len(header):
                raise InputError(f"{path}:{reader.line_num}: {len(fields)} fields, at least {len(header)} expected")
            rows.append((reader.line_num, fields))
    for line, fields in rows:
        if fields[1] != level or fields[2] != "signoff" or not fields[3] or not fields[5]:
            continue
        if abs(number(path, line, fields[3]) - setup_ps) <= 0.051 and abs(number(path, line, fields[5]) - hold_ps) <= 0.051:
            name = fields[0]
    if name is None:
        raise InputError(f"{path}: no sign-off run of {level} with WNS {setup_ps:.1f} ps and hold {hold_ps:.1f} ps")
    return name


def check_recorded(path, level, report):
    figures = report["figures"]
    count = 0
    for line, (name, figure, value) in read_table(path, ["name", "figure", "value"], ","):
        if name != level:
            continue
        count += 1
        recorded = number(path, line, value)
        if figure not in figures:
            raise InputError(f"{path}:{line}: the {level} report has no figure {figure}")
        if abs(figures[figure] - recorded) > 1e-5 * max(1.0, abs(recorded)):
            raise InputError(f"{path}:{line}: {level} recorded {figure} {recorded}, the report gives {figures[figure]}")
    if count == 0:
        raise InputError(f"{path}: no recorded figure of {level}")


def power_run(report, level):
    for item in report["checks"]["power"].get("items", []):
        if item.get("name") == "total":
            match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
            if match:
                return match.groups()
    raise InputError(f"{level} report: the power check names no run, mode and corner")


def activity_window(report, level):
    """The stretch of the power run over which sign-off counted the activity: (from_ns, to_ns, run_ns)."""
    found = []
    for note in report["checks"]["power"].get("notes", []):
        match = re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if match:
            found.append(tuple(float(value) for value in match.groups()))
    if len(found) != 1:
        raise InputError(f"{level} report: {len(found)} notes of the power check say where the activity was counted,"
                         " not one")
    return found[0]


def check_figure(report, check, figure, level):
    try:
        return float(report["checks"][check]["figures"][figure]["value"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{level} report: no figure {figure} in the {check} check")


# VOLTAGE MAPS

def read_rail(folder, rail, instances, supply):
    path = f"{folder}/ir/{rail}.voltage.csv"

    # The voltage map escapes the brackets of bus bits, the power run does not.
    rows = [(name.replace("\\", ""), x, y, drop) for name, x, y, drop in read_voltages(path, rail, supply)]
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise InputError(f"{path}: an instance has more than one {rail} row")
    if set(names) != set(instances):
        missing = len(set(instances) - set(names))
        extra = len(set(names) - set(instances))
        raise InputError(f"{path}: {missing} instances of the power run have no row and {extra} rows name no "
                         f"instance of it")
    return rows


def drawing(cells, watts):
    return numpy.array([watt > 0.0 and not NO_CURRENT.match(cell) for cell, watt in zip(cells, watts)])


# PICTURE
# A raster of the drop at 1.25 times, the worst of the nodes in each pixel, drawn with the layout viewer so that
# the picture needs no plotting package.

# A pixel spans four cell rows of 0.27 um, so it holds two rails of each net and no pixel row is empty.
PIXEL = 1.08
MAP_MARGIN = 4.32
PALETTE = [(0x44, 0x01, 0x54), (0x3b, 0x52, 0x8b), (0x21, 0x91, 0x8c), (0x5e, 0xc9, 0x62), (0xfd, 0xe7, 0x25)]
LEVELS = 40


def level_color(index):
    position = index / (LEVELS - 1) * (len(PALETTE) - 1)
    low = min(int(position), len(PALETTE) - 2)
    part = position - low
    red, green, blue = (round(a + (b - a) * part) for a, b in zip(PALETTE[low], PALETTE[low + 1]))
    return (red << 16) | (green << 8) | blue


def octagon(x, y, across):
    half = across / 2.0
    corner = half * 0.4142
    points = [(-corner, -half), (corner, -half), (half, -corner), (half, corner), (corner, half), (-corner, half),
              (-half, corner), (-half, -corner)]
    return [(x + dx, y + dy) for dx, dy in points]


def draw_map(path, scene):
    import klayout.db as db
    import klayout.lay as lay

    view = lay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    cell = layout.create_cell("IR_MAP")
    view.select_cell(cell.cell_index(), index)

    def add_layer(number, color, hollow=False, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return layout.layer(number, 0)

    # colour levels
    x0, y0, x1, y1 = scene["region"]
    pixel = scene["pixel"]
    low, high = scene["range"]
    grid = scene["grid"]
    levels = numpy.clip(((numpy.nan_to_num(grid, nan=low) - low) / (high - low) * LEVELS).astype(int), 0, LEVELS - 1)
    for level in range(LEVELS):
        region = db.Region()
        rows, columns = numpy.nonzero((levels == level) & numpy.isfinite(grid))
        for row, column in zip(rows, columns):
            region.insert(db.DBox(x0 + column * pixel, y0 + row * pixel, x0 + (column + 1) * pixel,
                                  y0 + (row + 1) * pixel).to_itype(layout.dbu))
        layer = add_layer(level + 1, level_color(level))
        cell.shapes(layer).insert(region.merged())

    # colour scale
    bar_x = x1 + 6.0
    bar_width = 5.0
    step = (y1 - y0) / LEVELS
    for level in range(LEVELS):
        cell.shapes(layout.layer(level + 1, 0)).insert(
            db.DBox(bar_x, y0 + level * step, bar_x + bar_width, y0 + (level + 1) * step).to_itype(layout.dbu))
    lines = add_layer(100, 0x000000, hollow=True, width=1)
    thick = add_layer(101, 0x000000, hollow=True, width=3)
    texts = add_layer(102, 0x000000)
    cell.shapes(lines).insert(db.DBox(bar_x, y0, bar_x + bar_width, y1).to_itype(layout.dbu))
    for tick in scene["ticks"]:
        y = y0 + (tick - low) / (high - low) * (y1 - y0)
        cell.shapes(lines).insert(db.DPath([db.DPoint(bar_x + bar_width, y), db.DPoint(bar_x + bar_width + 1.5, y)],
                                           0.0).to_itype(layout.dbu))
        cell.shapes(texts).insert(db.DText(f"{tick:.1f} mV", db.DTrans(db.DVector(bar_x + bar_width + 2.5, y - 0.9))))

    # placement, bumps and marks
    cell.shapes(thick).insert(db.DBox(*scene["outline"]).to_itype(layout.dbu))
    cell.shapes(lines).insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    marks = add_layer(103, 0xe8000b, hollow=True, width=3)
    bump_layer = add_layer(104, 0xffffff, hollow=True, width=3)
    for x, y in scene["bumps"]:
        cell.shapes(bump_layer).insert(db.DPolygon([db.DPoint(px, py) for px, py in octagon(x, y, 16.0)])
                                       .to_itype(layout.dbu))
    for kind, x, y in scene["marks"]:
        if kind == "worst":
            for dx, dy in ((1, 1), (1, -1)):
                cell.shapes(marks).insert(db.DPath([db.DPoint(x - 2.5 * dx, y - 2.5 * dy),
                                                    db.DPoint(x + 2.5 * dx, y + 2.5 * dy)], 0.0).to_itype(layout.dbu))
        elif kind == "instance":
            cell.shapes(marks).insert(db.DPolygon([db.DPoint(px, py) for px, py in octagon(x, y, 4.0)])
                                      .to_itype(layout.dbu))
        else:
            cell.shapes(lines).insert(db.DPolygon([db.DPoint(x - 2.0, y), db.DPoint(x, y - 2.0), db.DPoint(x + 2.0, y),
                                                   db.DPoint(x, y + 2.0)]).to_itype(layout.dbu))

    # titles and legend
    for row, text in enumerate(scene["title"]):
        cell.shapes(texts).insert(db.DText(text, db.DTrans(db.DVector(x0, y1 + 2.0 + 3.0 * (len(scene["title"]) - 1 - row)))))
    for row, text in enumerate(scene["legend"]):
        cell.shapes(texts).insert(db.DText(text, db.DTrans(db.DVector(x0, y0 - 4.0 - 3.0 * row))))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-flag", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.max_hier()
    box = db.DBox(x0 - 2.0, y0 - 5.0 - 3.0 * len(scene["legend"]), x1 + 30.0,
                  y1 + 5.0 + 3.0 * len(scene["title"]))
    width = 1000
    height = int(round(width * box.height() / box.width()))
    view.save_image_with_options(path, width, height, 0, 1, 0.8, box, False)


def nice_range(values):
    low = numpy.floor(values.min() * 2.0) / 2.0
    high = numpy.ceil(values.max() * 2.0) / 2.0
    if high - low < 1.0:
        high = low + 1.0
    step = 0.5
    while (high - low) / step > 8:
        step *= 2.0
    high = low + numpy.ceil((high - low) / step) * step
    ticks = list(numpy.arange(low, high + step / 2.0, step))
    return (low, high), ticks


# REPORT TEXT

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, 110, break_on_hyphens=False, break_long_words=False) + [""]


def bullets(items):
    lines = []
    for item in items:
        wrapped = textwrap.wrap(item, 108, break_on_hyphens=False, break_long_words=False)
        lines += [f"- {wrapped[0]}"] + [f"  {line}" for line in wrapped[1:]]
    return lines + [""]


def where(point):
    return f"({point[0]:.2f}, {point[1]:.2f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top level sign-off folder")
    parser.add_argument("--partition", required=True, help="partition sign-off folder")
    parser.add_argument("--top-def", required=True, help="routed group DEF that the top's run read")
    parser.add_argument("--partition-def", required=True, help="routed partition DEF that the partition's run read")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--runs", required=True, help="run table")
    parser.add_argument("--recorded", required=True, help="figures recorded by the sign-off runs")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("--pictures", required=True, help="stem of the two PNG maps, _VDD.png and _VSS.png added")
    args = parser.parse_args()

    try:
        result = collect(args)
    except InputError as error:
        print(f"FAIL IR report: {error}", file=sys.stderr)
        return 1
    write_report(args, result)
    for rail in RAILS:
        draw_map(f"{args.pictures}_{rail}.png", result["scenes"][rail])
    for rail in RAILS:
        worst = result["worst"][rail]
        print(f"worst {rail} {worst['scaled']:.2f} mV at {worst['placement']}, margin {worst['margin']:.2f} mV")
    print(f"wrote {args.report}, {args.pictures}_VDD.png and {args.pictures}_VSS.png")
    return 0


def collect(args):
    limit_mv = args.supply * args.limit_pct * 10.0

    # limits and their shares
    top_limits = read_toml(args.top_limits)
    partition_limits = read_toml(args.partition_limits)
    shares = {}
    for level, limits, path in (("top", top_limits, args.top_limits),
                                ("partition", partition_limits, args.partition_limits)):
        try:
            shares[level] = float(limits["limits"]["ir_drop_pct"])
            corner = limits["power"]["corner"]
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: no limits.ir_drop_pct or power.corner")
        if corner != args.corner:
            raise InputError(f"{path}: power at {corner}, not {args.corner}")
    if abs(shares["top"] + shares["partition"] - args.limit_pct / args.scale) > 1e-6:
        raise InputError(f"the shares {shares['top']}% and {shares['partition']}% do not add up to "
                         f"{args.limit_pct}% / {args.scale}")
    macro_mw = partition_limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise InputError(f"{args.partition_limits}: no power.macro_mw")

    # runs
    top_report = read_report(f"{args.top}/report.json", "top")
    partition_report = read_report(f"{args.partition}/report.json", "partition")
    top_name = top_report.get("name")
    partition_name = partition_report.get("name")
    runs = {}
    for level, report in ((top_name, top_report), (partition_name, partition_report)):
        check_recorded(args.recorded, level, report)
        runs[level] = run_name(args.runs, level, report)
    check_input(top_report, args.top_def, "top")
    check_input(partition_report, args.partition_def, "partition")

    # placements
    partition_die, _ = read_def_outline(args.partition_def, None)
    # The run's name may differ from the partition's cell (a release configuration); the report names the cell.
    partition_cell = partition_report.get("top")
    if not partition_cell:
        raise InputError(f"{args.partition}/report.json: names no top cell")
    _, placed = read_def_outline(args.top_def, partition_cell)
    if sorted(placed) != PLACEMENTS:
        raise InputError(f"{args.top_def}: partitions placed are {sorted(placed)}, not u_sc0 to u_sc7")
    size = (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1])
    boxes = {name: (x, y, x + size[0], y + size[1]) for name, (x, y, _) in placed.items()}

    # power: the partition's cells plus the specification's SRAM figures, the top's cells plus each partition's run
    top_instances = read_instances(f"{args.top}/power/instances.tsv")
    partition_instances = read_instances(f"{args.partition}/power/instances.tsv")
    srams = []
    for name, (cell, watts) in sorted(partition_instances.items()):
        if cell in macro_mw:
            total = watts + macro_mw[cell] / 1000.0
            partition_instances[name] = (cell, total)
            srams.append((name, cell, watts, macro_mw[cell]))
    if sorted(cell for _, cell, _, _ in srams) != sorted(macro_mw):
        raise InputError(f"{args.partition}/power/instances.tsv: SRAMs {[cell for _, cell, _, _ in srams]}, "
                         f"expected one each of {sorted(macro_mw)}")
    partition_mw = float(partition_report["figures"]["power_mw"])
    top_mw = float(top_report["figures"]["power_mw"])
    partition_sum = sum(watts for _, watts in partition_instances.values()) * 1000.0
    top_cells_mw = sum(watts for name, (_, watts) in top_instances.items() if name not in PLACEMENTS) * 1000.0
    if abs(partition_sum - partition_mw) > 1e-3 * partition_mw:
        raise InputError(f"the partition's instances and SRAMs add up to {partition_sum:.3f} mW, its report "
                         f"{partition_mw:.3f} mW")
    if abs(top_cells_mw + len(PLACEMENTS) * partition_mw - top_mw) > 1e-3 * top_mw:
        raise InputError(f"the top's cells and eight partitions add up to "
                         f"{top_cells_mw + len(PLACEMENTS) * partition_mw:.3f} mW, its report {top_mw:.3f} mW")

    # workload and activity
    workload = {}
    for level, report in (("top", top_report), ("partition", partition_report)):
        test, mode, corner = power_run(report, level)
        if corner != args.corner:
            raise InputError(f"{level} report: power at {corner}, not {args.corner}")
        workload[level] = {"test": test, "mode": mode, "corner": corner,
                           "window_ns": check_figure(report, "power", "workload_ns", level),
                           "counted": activity_window(report, level),
                           "macro_mw": check_figure(report, "power", "macro_power_mw", level),
                           "notes": report["checks"]["power"].get("notes", [])}
    figures = top_report["figures"]
    for figure in ("bench_workload_start_ns", "bench_workload_end_ns", "bench_symbols_per_cycle"):
        if figure not in figures:
            raise InputError(f"top report: no figure {figure}")
    # Both levels count over the same stretch of the same run, the bench's sustained window.
    for level in ("top", "partition"):
        start, end, run = workload[level]["counted"]
        window = (float(figures["bench_workload_start_ns"]), float(figures["bench_workload_end_ns"]))
        if abs(start - window[0]) > 0.05 or abs(end - window[1]) > 0.05:
            raise InputError(f"{level} report: activity counted from {start} to {end} ns, not over the sustained "
                             f"window {window[0]} to {window[1]} ns")
        if abs((end - start) - workload[level]["window_ns"]) > 0.05:
            raise InputError(f"{level} report: workload of {workload[level]['window_ns']} ns, not the counted "
                             f"{end - start:.1f} ns")
    if workload["top"]["counted"] != workload["partition"]["counted"]:
        raise InputError("the two levels counted their activity over different stretches of the run")
    activity = read_activity(f"{args.top}/activity/activity.tcl", ["clk", "smp_valid"])
    partition_activity = read_activity(f"{args.partition}/activity/activity.tcl", ["clk", "smp_valid"])

    bumps = read_bumps(args.bumps)
    check_bumps(args.bumps, bumps, top_report)
    bump_counts = {name: {rail: [bump for bump in bumps if bump[1] == rail and box[0] <= bump[2] <= box[2]
                                 and box[1] <= bump[3] <= box[3]] for rail in RAILS}
                   for name, box in boxes.items()}

    # drops
    rows = []
    top_rows = []
    worst = {}
    scenes = {}
    for rail in RAILS:
        top_voltages = read_rail(args.top, rail, top_instances, args.supply)
        part_voltages = read_rail(args.partition, rail, partition_instances, args.supply)

        part_names = [row[0] for row in part_voltages]
        part_points = numpy.array([(x - partition_die[0], y - partition_die[1]) for _, x, y, _ in part_voltages])
        part_drops = numpy.array([row[3] for row in part_voltages])
        part_cells = [partition_instances[name][0] for name in part_names]
        part_watts = [partition_instances[name][1] for name in part_names]
        part_drawing = drawing(part_cells, part_watts)
        part_worst = part_drops.max()
        drawing_index = numpy.flatnonzero(part_drawing)

        # the top's own cells
        own = [row for row in top_voltages if row[0] not in PLACEMENTS]
        own_drawing = [row for row in own if top_instances[row[0]][1] > 0.0
                       and not NO_CURRENT.match(top_instances[row[0]][0])]
        own_worst = max(own, key=lambda row: row[3])
        own_instance = max(own_drawing, key=lambda row: row[3])
        top_rows.append({"rail": rail, "worst": own_worst, "instance": own_instance,
                         "cell": top_instances[own_instance[0]][0],
                         "current_ua": top_instances[own_instance[0]][1] / args.supply * 1e6})

        for placement in PLACEMENTS:
            pins = [row for row in top_voltages if row[0] == placement]
            if not pins:
                raise InputError(f"{args.top}/ir/{rail}.voltage.csv: no {rail} row of {placement}")
            pin_drops = numpy.array([row[3] for row in pins])
            x, y, orient = placed[placement]
            points = to_top(part_points, (x, y), size, orient)
            if len(pins) == 1:
                at_pins = numpy.full(len(part_points), pin_drops[0])
            else:
                at_pins = nearest_drop(points, numpy.array([(row[1], row[2]) for row in pins]), pin_drops)
            total = at_pins + part_drops
            node = int(total.argmax())
            instance = int(drawing_index[total[drawing_index].argmax()])
            scaled = args.scale * total[node] * 1000.0
            row = {"placement": placement, "rail": rail, "pins": len(pins), "pin_nodes": pins,
                   "top_worst": pin_drops.max() * 1000.0, "top_mean": pin_drops.mean() * 1000.0,
                   "part_worst": part_worst * 1000.0, "scaled": scaled, "margin": limit_mv - scaled,
                   "node": points[node], "instance": f"{placement}/{part_names[instance]}",
                   "cell": part_cells[instance], "current_ua": part_watts[instance] / args.supply * 1e6,
                   "instance_at": points[instance], "instance_scaled": args.scale * total[instance] * 1000.0,
                   "bumps": {rail_name: len(found) for rail_name, found in bump_counts[placement].items()}}
            rows.append(row)
            if rail not in worst or scaled > worst[rail]["scaled"]:
                worst[rail] = row
                worst[rail]["map"] = (points, args.scale * total * 1000.0)

        # the worst placement's map
        row = worst[rail]
        box = boxes[row["placement"]]
        region = (box[0] - MAP_MARGIN, box[1] - MAP_MARGIN, box[2] + MAP_MARGIN, box[3] + MAP_MARGIN)
        columns = int(numpy.ceil((region[2] - region[0]) / PIXEL))
        lines = int(numpy.ceil((region[3] - region[1]) / PIXEL))
        region = (region[0], region[1], region[0] + columns * PIXEL, region[1] + lines * PIXEL)
        points, values = row["map"]
        grid = numpy.full((lines, columns), -numpy.inf)
        numpy.maximum.at(grid, (((points[:, 1] - region[1]) / PIXEL).astype(int),
                                ((points[:, 0] - region[0]) / PIXEL).astype(int)), values)
        grid[numpy.isinf(grid)] = numpy.nan
        value_range, ticks = nice_range(values)
        pin = row["pin_nodes"][int(numpy.argmax([node[3] for node in row["pin_nodes"]]))]
        scenes[rail] = {
            "region": region, "pixel": PIXEL, "grid": grid, "range": value_range, "ticks": ticks, "outline": box,
            "bumps": [(x, y) for _, net, x, y, _ in bumps if net == rail
                      and region[0] <= x <= region[2] and region[1] <= y <= region[3]],
            "marks": [("worst", *row["node"]), ("instance", *row["instance_at"]), ("pin", pin[1], pin[2])],
            "title": [f"{row['placement']} {rail}: static drop at {args.scale} x the power-virus power, "
                      f"worst node of each {PIXEL} um pixel",
                      f"runs {runs[top_name]} ({top_name}) and {runs[partition_name]} ({partition_name}), "
                      f"{args.corner} {args.supply} V, limit {limit_mv:.1f} mV"],
            "legend": [f"red cross: worst node, {row['scaled']:.2f} mV at {where(row['node'])} um, "
                       f"margin {row['margin']:.2f} mV",
                       f"red octagon: worst instance that draws current, {row['scaled']:.2f} mV",
                       f"  {row['instance']}",
                       f"black diamond: the top's {rail} node of {row['placement']}",
                       f"white octagons: {rail} bumps; blank: no supply pin (SRAMs, outside the placement)"],
        }

    return {"limit_mv": limit_mv, "shares": shares, "runs": runs, "reports": {top_name: top_report,
            partition_name: partition_report}, "top_name": top_name, "partition_name": partition_name,
            "rows": rows, "top_rows": top_rows, "worst": worst, "scenes": scenes, "srams": srams,
            "partition_mw": partition_mw, "top_mw": top_mw, "top_cells_mw": top_cells_mw, "workload": workload,
            "activity": activity, "partition_activity": partition_activity, "figures": figures, "boxes": boxes,
            "placed": placed, "bump_counts": bump_counts, "size": size}


def write_report(args, result):
    limit_mv = result["limit_mv"]
    shares = result["shares"]
    runs = result["runs"]
    top_name = result["top_name"]
    partition_name = result["partition_name"]
    top_run = runs[top_name]
    partition_run = runs[partition_name]
    both_runs = f"{top_run} ({top_name}) and {partition_run} ({partition_name})"
    scale = args.scale
    share_top_mv = shares["top"] * args.supply * 10.0
    share_part_mv = shares["partition"] * args.supply * 10.0
    rows = result["rows"]
    out = [f".. Generated by make ir-report (signoff/ir_report.py) from the sign-off runs {top_run} and {partition_run},",
           f"   read from {args.top} and {args.partition}. Edit the script, not this file.", ""]

    out += ["Static IR drop at each placement", "================================", ""]
    out += paragraph(f"This report is generated by ``make ir-report`` from the whole sign-off runs {top_run} of "
                     f"``{top_name}`` and {partition_run} of ``{partition_name}``, as named in the run table. Every "
                     "figure below comes from those two runs.")
    out += paragraph(f"The specification allows {args.limit_pct:g}% of {args.supply} V ({limit_mv:.1f} mV) of static "
                     f"drop per rail at every instance, in all eight placements, at {scale} times the power-virus "
                     f"power at {args.corner}. The drops of the two levels add, so the limit is shared out between "
                     "them, and each sign-off run checks its own level at 1.0 times the power-virus power against "
                     "its share.")
    out += table(["level", "share at 1.0 x", f"share at {scale} x"], [
        [f"top (``{top_name}``), from the bumps to each placement's M6 pins",
         f"{shares['top']:g}% ({share_top_mv:.2f} mV)",
         f"{shares['top'] * scale:g}% ({share_top_mv * scale:.2f} mV)"],
        [f"partition (``{partition_name}``), from its M6 pins to each instance",
         f"{shares['partition']:g}% ({share_part_mv:.2f} mV)",
         f"{shares['partition'] * scale:g}% ({share_part_mv * scale:.2f} mV)"],
        ["both", f"{shares['top'] + shares['partition']:g}% ({share_top_mv + share_part_mv:.2f} mV)",
         f"{args.limit_pct:g}% ({limit_mv:.2f} mV)"],
    ])

    # results
    out += ["Results", "-------", ""]
    out += paragraph(f"For each placement and rail the table gives the top's drop at the placement's supply pins "
                     "(the worst and the mean over the pin nodes that the top's analysis writes), the partition's "
                     f"own worst drop, their sum at {scale} times the power-virus power, and the margin to "
                     f"{limit_mv:.1f} mV, from runs {both_runs}. Drops are counted from {args.supply} V on VDD and "
                     "from 0 V on VSS.")
    body = [[f"``{row['placement']}``", row["rail"], str(row["pins"]), f"{row['top_worst']:.2f}",
             f"{row['top_mean']:.2f}", f"{row['part_worst']:.2f}", f"{row['scaled']:.2f}", f"{row['margin']:.2f}"]
            for row in rows]
    out += table(["placement", "rail", "top pin nodes", "top worst (mV)", "top mean (mV)", "partition worst (mV)",
                  f"sum at {scale} x (mV)", f"margin to {limit_mv:.1f} mV (mV)"], body)
    worst = result["worst"]
    out += paragraph(" ".join(f"The worst {rail} figure is {worst[rail]['scaled']:.2f} mV at "
                              f"``{worst[rail]['placement']}``, {worst[rail]['margin']:.2f} mV inside the limit."
                              for rail in RAILS))
    top_pins_mv = max(row["top_worst"] for row in rows) * scale
    part_mv = max(row["part_worst"] for row in rows) * scale
    own_mv = max(top_row["worst"][3] for top_row in result["top_rows"]) * 1000.0 * scale
    out += paragraph(f"Each level is also inside its own share at {scale} times. The top's worst placement pin "
                     f"reaches {top_pins_mv:.2f} mV and its own cells {own_mv:.2f} mV, against "
                     f"{share_top_mv * scale:.2f} mV. The partition's worst drop reaches {part_mv:.2f} mV, against "
                     f"{share_part_mv * scale:.2f} mV.")

    # where
    out += ["Worst node and worst instance", "-----------------------------", ""]
    out += paragraph("Locations are in the group's coordinates, in um. A partition node is moved into each "
                     "placement by the placement's origin and orientation in the routed group DEF (the south row N, "
                     "the north row FS, mirrored about the x axis). The worst instance is the one with the largest "
                     "drop among those that draw current, so filler, tap and decap cells and cells without power "
                     "are left out. Its current is its power in the power run over the supply, at 1.0 times, from "
                     f"runs {both_runs}.")
    body = [[f"``{row['placement']}``", row["rail"], where(row["node"]),
             f"``{row['instance']}`` ({row['cell']})", where(row["instance_at"]), f"{row['current_ua']:.2f}",
             f"{row['instance_scaled']:.2f}"] for row in rows]
    out += table(["placement", "rail", "worst node", "worst instance that draws current", "at",
                  "current (uA)", f"its drop at {scale} x (mV)"], body)
    for top_row in result["top_rows"]:
        node = top_row["worst"]
        instance = top_row["instance"]
        out += paragraph(f"Among the top's own cells the worst {top_row['rail']} node is at {where(node[1:3])} "
                         f"({node[3] * 1000.0:.2f} mV, {node[3] * 1000.0 * scale:.2f} mV at {scale} times), and "
                         f"the worst instance that draws current is ``{instance[0]}`` ({top_row['cell']}, "
                         f"{top_row['current_ua']:.1f} uA) at {where(instance[1:3])}, "
                         f"{instance[3] * 1000.0 * scale:.2f} mV at {scale} times.")

    # pictures
    out += ["Maps", "----", ""]
    out += paragraph("Each map shows the worst placement of its rail, with the sum of the top's drop at the "
                     f"placement's pins and the partition's own drop at every supply pin, at {scale} times. Each "
                     f"pixel of {PIXEL} um shows the worst node in it.")
    for rail in RAILS:
        name = os.path.basename(f"{args.pictures}_{rail}.png")
        out += [f".. figure:: {name}", "   :width: 100%", "",
                f"   {rail} at ``{worst[rail]['placement']}``, runs {both_runs}.", ""]

    # method
    workload = result["workload"]
    figures = result["figures"]
    activity = result["activity"]
    partition_activity = result["partition_activity"]
    clock_ghz = activity["clk"][0] / 2.0 / 1e9
    window_ns = figures["bench_workload_end_ns"] - figures["bench_workload_start_ns"]
    sram_mw = sum(mw for _, _, _, mw in result["srams"])
    out += ["How the figures were made", "-------------------------", ""]
    out += paragraph(f"Both runs take power and IR at {args.corner} ({args.supply} V) in mode "
                     f"``{workload['top']['mode']}``, with the activity of the testbench's power-virus run "
                     f"``{workload['top']['test']}``. That run drives full-scale uncorrelated samples into all eight "
                     "subcarriers, loads full-scale taps of alternating sign into the FIR copies and holds them "
                     "there, forces the pilot least-squares sweeps and re-solves, and sets the largest blind step.")
    start_ns, end_ns, run_ns = workload["top"]["counted"]
    out += paragraph(f"Sign-off counts the activity over the run's sustained window only, from {start_ns:.1f} to "
                     f"{end_ns:.1f} ns of the {run_ns:.1f} ns run ({window_ns:.1f} ns, about "
                     f"{window_ns * clock_ghz:.0f} cycles of the clock at {clock_ghz:.4f} GHz), at both levels. Over "
                     f"that window the run carries {figures['bench_symbols_per_cycle']:g} symbols a cycle, and the "
                     f"samples are valid in {activity['smp_valid'][1] * 100.0:.1f}% of the cycles at the top "
                     f"({partition_activity['smp_valid'][1] * 100.0:.1f}% at the partition). The cell power is the "
                     "average over the sustained window, so the quieter start and end of the run do not dilute it. "
                     "The activity comes from a simulation without cell "
                     "delays, so glitch power is left out.")
    out += paragraph(f"The partition draws {result['partition_mw']:.2f} mW, of which {sram_mw:.1f} mW are its SRAMs. "
                     f"The top draws {result['top_mw']:.2f} mW, the eight partitions at {result['partition_mw']:.2f} "
                     f"mW each and {result['top_cells_mw']:.2f} mW of its own cells. At {scale} times these are "
                     f"{result['partition_mw'] * scale:.2f} mW and {result['top_mw'] * scale:.2f} mW. Static drop is "
                     "linear in current, so the drops of both runs are scaled by the same factor.")
    out += paragraph("Each SRAM draws the specification's figure at full access rate, whatever the simulated "
                     "accesses. The partition's limits give it as ``macro_mw``, and the sign-off run adds it to what "
                     "the SRAM's view gives. The views that the run reads are copies of the kit's views with the "
                     "kit's placeholder energies and leakage taken out, so only the power of the SRAM's pins "
                     "remains in them.")
    out += table(["SRAM", "macro", "view's own power (uW)", "specification (mW)"],
                 [[f"``{name}``", cell, f"{watts * 1e6:.3f}", f"{mw:.1f}"] for name, cell, watts, mw in result["srams"]])
    out += paragraph("The bumps lie on a 50 um grid, VDD and VSS alternating. The table counts the bumps whose "
                     "centre lies over each placement, and gives the top's node for each rail of the placement.")
    body = []
    for placement in PLACEMENTS:
        x, y, orient = result["placed"][placement]
        counts = result["bump_counts"][placement]
        nodes = [row for row in rows if row["placement"] == placement]
        body.append([f"``{placement}``", f"({x:.3f}, {y:.3f}) {orient}", str(len(counts["VDD"])),
                     str(len(counts["VSS"])),
                     ", ".join(f"{row['rail']} {where(row['pin_nodes'][0][1:3])}" for row in nodes)])
    out += table(["placement", "origin and orientation", "VDD bumps", "VSS bumps", "top's nodes"], body)
    out += paragraph("The top's analysis writes one voltage for each placement and rail, at the node that it gives "
                     "for the placement's supply terminal, so the worst and the mean over the pins are the same "
                     "figure where the results give one pin node. The partition's worst drop is added to it "
                     "wherever that worst node lies. Where the top gives several pin nodes, each node of the "
                     "partition takes the drop of the nearest of them.")

    out += ["Estimates", "---------", ""]
    out += bullets([
        "The SRAM power is the specification's figure at full access rate, not that of a characterized view.",
        "The SRAMs have a typical view only, so the pin power of their views is a typical figure, and the "
        "specification's figure does not change with the corner.",
        f"The cell power is averaged over the power-virus run's sustained window ({start_ns:.1f} to {end_ns:.1f} "
        "ns), and glitch power is left out.",
        "The top's figure is the voltage at one node of each placement's pin, not the worst over the pin's whole "
        "extent, and the partition's worst point is added to it as if it lay under that node. The second "
        "overstates the sum, while a point of the pin between bumps may sit a little lower than the node.",
    ])

    out += ["Runs", "----", ""]
    body = []
    for level in (top_name, partition_name):
        report = result["reports"][level]
        body.append([f"``{level}``", runs[level], report.get("version", ""), report.get("verdict", ""),
                     f"{float(report['figures']['ir_drop_mv']):.2f}", f"{float(report['figures']['power_mw']):.2f}"])
    out += table(["level", "run", "sign-off version", "verdict", "worst drop at 1.0 x (mV)", "power (mW)"], body)

    with open(args.report, "w") as handle:
        handle.write("\n".join(out).rstrip("\n") + "\n")


if __name__ == "__main__":
    sys.exit(main())
