#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

import numpy

PLACEMENTS = [f"u_sc{index}" for index in range(8)]
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_voltages(path, rail, supply):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: header not understood: {','.join(header)}")
        for fields in reader:
            if len(fields) != 6:
                raise InputError(f"{path}:{reader.line_num}: {len(fields)} fields, 6 expected")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: not a number: {','.join(fields)}")
            if not -0.001 <= volts <= supply + 0.001:
                raise InputError(f"{path}:{reader.line_num}: {volts} V lies outside 0 to {supply} V")
            drop = supply - volts if rail == "VDD" else volts
            rows.append((fields[0].strip(), x, y, drop))
    if not rows:
        raise InputError(f"{path}: no pins")
    return rows


def read_def_outline(path, cell):
    die = None
    placed = {}
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(cell or "") + r"\s+\+\s+(?:FIXED|FIRM|PLACED|COVER)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: die area not a rectangle: {line.strip()}")
                die = numbers
            elif cell and cell in line:
                match = pattern.search(line)
                if match:
                    placed[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / units
    return [value * scale for value in die], {name: (x * scale, y * scale, orient)
                                             for name, (x, y, orient) in placed.items()}


def read_report(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON: {error}")
    checks = report.get("checks", {})
    for section in ("power", "ir"):
        if section not in checks:
            raise InputError(f"{path}: no {section} check in the {level} report")
    figures = report.get("figures", {})
    for figure in ("ir_drop_mv", "power_mw"):
        if figure not in figures:
            raise InputError(f"{path}: no figure {figure} in the {level} report")
    return report


# Partition coordinates into the top's, for a partition placed at (x, y) with its die's lower left corner there.
def to_top(points, origin, size, orient):
    x, y = origin
    width, height = size
    local_x = points[:, 0]
    local_y = points[:, 1]
    if orient == "N":
        return numpy.column_stack((x + local_x, y + local_y))
    if orient == "FS":
        return numpy.column_stack((x + local_x, y + height - local_y))
    if orient == "FN":
        return numpy.column_stack((x + width - local_x, y + local_y))
    if orient == "S":
        return numpy.column_stack((x + width - local_x, y + height - local_y))
    raise InputError(f"orientation {orient} of a partition is not handled")


# For each point of the partition's map, the top's drop at the nearest of this placement's pin nodes.
def nearest_drop(points, nodes, drops):
    result = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = ((chunk[:, None, :] - nodes[None, :, :]) ** 2).sum(axis=2)
        result[start:start + 4096] = drops[distance.argmin(axis=1)]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top level sign-off folder")
    parser.add_argument("--partition", required=True, help="partition sign-off folder")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--corner", required=True, help="corner at which both levels took power and IR")
    parser.add_argument("--supply", type=float, required=True, help="supply of that corner in V")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the power-virus power")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit as a share of the supply")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    limit_mv = args.supply * args.limit_pct * 10.0
    try:
        top_report = read_report(f"{args.top}/report.json", "top")
        partition_report = read_report(f"{args.partition}/report.json", "partition")
        partition_die, _ = read_def_outline(args.partition_def, None)
        _, placed = read_def_outline(args.top_def, "subcarrier_eq")
        if sorted(placed) != PLACEMENTS:
            raise InputError(f"{args.top_def}: partitions placed are {sorted(placed)}, not u_sc0 to u_sc7")
        size = (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1])

        misses = []
        table = []
        level_worst = {"top": 0.0, "partition": 0.0}
        for rail in RAILS:
            top_rows = read_voltages(f"{args.top}/ir/{rail}.voltage.csv", rail, args.supply)
            part_rows = read_voltages(f"{args.partition}/ir/{rail}.voltage.csv", rail, args.supply)

            part_points = numpy.array([(x - partition_die[0], y - partition_die[1]) for _, x, y, _ in part_rows])
            part_drops = numpy.array([drop for _, _, _, drop in part_rows])
            part_worst = part_drops.max()
            part_worst_name = part_rows[int(part_drops.argmax())][0]
            level_worst["partition"] = max(level_worst["partition"], part_worst * 1000.0)
            level_worst["top"] = max(level_worst["top"], max(row[3] for row in top_rows) * 1000.0)

            # The top's own cells, which no partition covers.
            own = [row for row in top_rows if row[0] not in PLACEMENTS]
            if own:
                own_worst = max(own, key=lambda row: row[3])
                scaled = args.scale * own_worst[3] * 1000.0
                table.append(("top cells", rail, "cells", own_worst[3] * 1000.0, 0.0, scaled, own_worst[0]))
                if scaled > limit_mv:
                    misses.append(f"top cells {rail} {scaled:.2f} mV")

            for placement in PLACEMENTS:
                pins = [row for row in top_rows if row[0] == placement]
                if not pins:
                    raise InputError(f"{args.top}/ir/{rail}.voltage.csv: no {rail} pin of {placement}")
                if len(pins) == 1:
                    # One voltage for the placement's supply terminal: the partition's worst point is added to it.
                    method = "pin"
                    top_drop = pins[0][3]
                    combined = top_drop + part_worst
                    where = part_worst_name
                else:
                    # Several pin nodes: each point of the partition's map takes the drop of the nearest one.
                    method = "map"
                    x, y, orient = placed[placement]
                    points = to_top(part_points, (x, y), size, orient)
                    nodes = numpy.array([(row[1], row[2]) for row in pins])
                    drops = numpy.array([row[3] for row in pins])
                    total = nearest_drop(points, nodes, drops) + part_drops
                    worst = int(total.argmax())
                    combined = total[worst]
                    top_drop = drops.max()
                    where = part_rows[worst][0]
                scaled = args.scale * combined * 1000.0
                table.append((placement, rail, method, top_drop * 1000.0, part_worst * 1000.0, scaled, where))
                if scaled > limit_mv:
                    misses.append(f"{placement} {rail} {scaled:.2f} mV")
    except InputError as error:
        print(f"FAIL per-placement IR: {error}", file=sys.stderr)
        return 1

    # Each level's worst pin must be the worst point that its report gives, or the files do not belong together.
    for level, report, worst_mv in (("top", top_report, level_worst["top"]), ("partition", partition_report,
                                                                          level_worst["partition"])):
        reported_mv = float(report["figures"]["ir_drop_mv"])
        if abs(worst_mv - reported_mv) > max(0.05, 0.02 * reported_mv):
            print(f"FAIL per-placement IR: the {level}'s pins give {worst_mv:.2f} mV, its report {reported_mv:.2f} mV",
                  file=sys.stderr)
            return 1

    lines = [f"corner {args.corner}, supply {args.supply} V, power {args.scale} times the power-virus run's, "
             f"limit {args.limit_pct}% = {limit_mv:.2f} mV"]
    lines.append(f"top power {top_report['figures']['power_mw']} mW, "
                 f"partition power {partition_report['figures']['power_mw']} mW")
    lines.append("")
    lines.append("placement\trail\tmethod\ttop_mV\tpartition_mV\tcombined_scaled_mV\tlimit_mV\tverdict\tworst_instance")
    for placement, rail, method, top_mv, part_mv, scaled, where in table:
        verdict = "pass" if scaled <= limit_mv else "FAIL"
        lines.append(f"{placement}\t{rail}\t{method}\t{top_mv:.2f}\t{part_mv:.2f}\t{scaled:.2f}\t{limit_mv:.2f}\t"
                     f"{verdict}\t{where}")
    lines.append("")
    for rail in RAILS:
        rows = [row for row in table if row[1] == rail and row[2] != "cells"]
        worst = max(rows, key=lambda row: row[5])
        lines.append(f"worst {rail} {worst[5]:.2f} mV at {worst[0]}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    if misses:
        print(f"FAIL per-placement IR: {', '.join(misses)} over {limit_mv:.2f} mV", file=sys.stderr)
        return 1
    print(f"PASS per-placement IR: every placement within {limit_mv:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
