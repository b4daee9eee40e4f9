#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENTS = [f"u_sc{index}" for index in range(8)]
PARTITION = "subcarrier_eq"
MACROS = ("fakeram7_128x64", "fakeregfile_64x64", "fakeregfile_32x46")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# LEF: size and class of each macro
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        kind = None
        size = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name, kind, size = words[1], None, None
            elif name and words[0] == "CLASS":
                kind = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: size not understood: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                if size is None:
                    raise InputError(f"{path}:{number}: {name} has no size")
                sizes[name] = (size[0], size[1], kind)
                name = None
    if not sizes:
        raise InputError("no macro sizes in the LEF files")
    return sizes


# DEF: die, rows and placed components
def read_def(path):
    text = read_text(path)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise InputError(f"{path}: no UNITS")
    scale = 1.0 / int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise InputError(f"{path}: no rectangular DIEAREA")
    die = [int(value) * scale for value in match.groups()]

    rows = []
    row_pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = row_pattern.match(line)
        if not match:
            raise InputError(f"{path}: row not understood: {line}")
        x, y, _, across, up, step_x, _ = match.groups()
        if int(up) != 1:
            raise InputError(f"{path}: a row of {up} sites upward is not handled: {line}")
        x, y = int(x) * scale, int(y) * scale
        rows.append((x, y, x + int(across) * int(step_x) * scale))
    if not rows:
        raise InputError(f"{path}: no rows")

    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no COMPONENTS section")
    components = []
    for entry in match.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: component not understood: {entry[:80]}")
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placed:
            components.append((words[1], words[2], int(placed.group(1)) * scale, int(placed.group(2)) * scale,
                               placed.group(3)))
        elif "+ UNPLACED" in entry or "+" not in entry:
            components.append((words[1], words[2], None, None, None))
        else:
            raise InputError(f"{path}: placement of {words[1]} not understood: {entry[:80]}")
    if len(components) != int(match.group(1)):
        raise InputError(f"{path}: {len(components)} components, the header says {match.group(1)}")
    return die, rows, components


# The core is the rows' extent, with the top row's height taken from the pitch of the rows.
def core_box(rows):
    heights = sorted({row[1] for row in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + pitch)


def utilization(path, sizes, skip_blocks=()):
    die, rows, components = read_def(path)
    cells = 0.0
    macros = 0.0
    physical = 0.0
    for name, master, _, _, _ in components:
        if master not in sizes:
            raise InputError(f"{path}: no LEF size of {master} ({name})")
        width, height, kind = sizes[master]
        area = width * height
        if master in skip_blocks:
            continue
        if kind and kind.startswith("BLOCK"):
            macros += area
        elif PHYSICAL.match(master) or (kind and kind.split()[-1] in ("WELLTAP", "SPACER", "ENDCAP")):
            physical += area
        else:
            cells += area
    return die, rows, components, cells, macros, physical


# Verilog netlist: instances of each module
def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    modules = {}
    module = None
    keywords = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
    instance = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            module = statement.split()[1].split("(")[0]
            modules[module] = {}
            continue
        if word in keywords:
            continue
        match = instance.match(statement)
        if not match or module is None:
            raise InputError(f"{path}: statement not understood: {statement[:80]}")
        modules[module][match.group(2)] = match.group(1)
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def count_vt(path, top, allowed):
    modules = read_netlist(path)
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    counts = {"R": 0, "L": 0, "SL": 0}
    others = {}
    for name, master in modules[top].items():
        match = CELL.match(master)
        if match:
            if not PHYSICAL.match(master):
                counts[match.group(1)] += 1
        elif master in allowed:
            others[master] = others.get(master, 0) + 1
        else:
            raise InputError(f"{path}: {name} is of {master}, neither a kit cell nor an expected block")
    if sum(counts.values()) == 0:
        raise InputError(f"{path}: no standard cells")
    return counts, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEF files")
    parser.add_argument("--partition-start", required=True, help="partition DEF at floorplan")
    parser.add_argument("--partition-final", required=True, help="partition DEF at the end of the flow")
    parser.add_argument("--top-final", required=True, help="top DEF at the end of the flow")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--start-utilization", type=float, default=54.0)
    parser.add_argument("--start-tolerance", type=float, default=1.0)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--slvt-max", type=float, default=35.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    misses = []
    try:
        sizes = read_lef_sizes(args.lef)

        # UTILIZATION
        # Standard cells and macros over the core, which is the rows' extent. Taps, fill and decap are left out.

        for stage, path in (("start", args.partition_start), ("final", args.partition_final)):
            die, rows, _, cells, macros, physical = utilization(path, sizes)
            left, bottom, right, top = core_box(rows)
            core = (right - left) * (top - bottom)
            percent = 100.0 * (cells + macros) / core
            lines.append(f"partition_{stage}_cells_um2 {cells:.1f}")
            lines.append(f"partition_{stage}_macros_um2 {macros:.1f}")
            lines.append(f"partition_{stage}_core_um {right - left:.3f} x {top - bottom:.3f}")
            lines.append(f"partition_{stage}_utilization_pct {percent:.1f}")
            with_taps = 100.0 * (cells + macros + physical) / core
            lines.append(f"partition_{stage}_utilization_with_taps_pct {with_taps:.1f}")
            width = die[2] - die[0]
            height = die[3] - die[1]
            if stage == "final" and (abs(width - partition_size[0]) > 0.001 or abs(height - partition_size[1]) > 0.001):
                raise InputError(f"the partition's final outline {width:.3f} x {height:.3f} um is not its floorplan's "
                                 f"{partition_size[0]:.3f} x {partition_size[1]:.3f} um")
            if stage == "start":
                partition_size = (width, height)
                lines.append(f"partition_die_um {width:.3f} x {height:.3f}")
                if percent > args.start_utilization + args.start_tolerance:
                    bound = args.start_utilization + args.start_tolerance
                    misses.append(f"starting utilization {percent:.1f}% of the fixed core is over {bound:.1f}%, "
                                  "so the netlist no longer fits the frozen outline")
                if abs(width - height) > 0.01 * max(width, height):
                    misses.append(f"partition {width:.2f} x {height:.2f} um is not near-square")

        die, rows, components, cells, _, _ = utilization(args.top_final, sizes, skip_blocks=(PARTITION,))
        group_area = (die[2] - die[0]) * (die[3] - die[1])
        partitions = {name: (x, y, orient) for name, master, x, y, orient in components if master == PARTITION}
        if sorted(partitions) != PLACEMENTS:
            raise InputError(f"{args.top_final}: partitions placed are {sorted(partitions)}, not u_sc0 to u_sc7")
        if PARTITION not in sizes:
            raise InputError(f"no LEF size of {PARTITION}")
        width, height, _ = sizes[PARTITION]
        if abs(width - partition_size[0]) > 0.001 or abs(height - partition_size[1]) > 0.001:
            raise InputError(f"the partition's view is {width} x {height} um, its DEF {partition_size[0]:.3f} x "
                             f"{partition_size[1]:.3f} um")
        top_region = group_area - 8 * width * height
        lines.append(f"top_final_cells_um2 {cells:.1f}")
        lines.append(f"top_final_utilization_pct {100.0 * cells / top_region:.1f}")

        # CHANNELS
        # The gap between neighbours in each row of partitions. The spine between the rows carries the top's logic
        # and is reported, not judged.

        rows_of_partitions = {}
        for name, (x, y, orient) in partitions.items():
            if orient is None:
                raise InputError(f"{name} is not placed")
            if orient not in ("N", "FS", "S", "FN"):
                raise InputError(f"{name} is turned ({orient}), which the outline does not allow")
            rows_of_partitions.setdefault(round(y, 3), []).append((x, name))
        if len(rows_of_partitions) != 2 or any(len(row) != 4 for row in rows_of_partitions.values()):
            raise InputError(f"partitions do not stand in two rows of four: {rows_of_partitions}")
        widest = 0.0
        for y, row in sorted(rows_of_partitions.items()):
            row.sort()
            for (left_x, left_name), (right_x, right_name) in zip(row, row[1:]):
                gap = right_x - (left_x + width)
                lines.append(f"channel_um {left_name} {right_name} {gap:.3f}")
                widest = max(widest, gap)
                if gap <= 0.0:
                    misses.append(f"{left_name} and {right_name} overlap by {-gap:.3f} um")
                if gap > args.channel_max:
                    misses.append(f"channel {left_name} to {right_name} {gap:.2f} um")
        south, north = sorted(rows_of_partitions)
        lines.append(f"spine_um {north - south - height:.3f}")
        lines.append(f"channel_widest_um {widest:.3f}")

        # THRESHOLD VOLTAGES
        # Counted over every standard cell of the group: the top's own and eight times the partition's.

        partition_counts, partition_macros = count_vt(args.partition_netlist, PARTITION, MACROS)
        top_counts, top_blocks = count_vt(args.top_netlist, "eq_group", (PARTITION,))
        if sorted(partition_macros) != sorted(MACROS):
            raise InputError(f"{args.partition_netlist}: SRAMs {partition_macros}, one of each expected")
        if top_blocks.get(PARTITION) != 8:
            raise InputError(f"{args.top_netlist}: {top_blocks.get(PARTITION, 0)} partitions, 8 expected")
        group_counts = {vt: top_counts[vt] + 8 * partition_counts[vt] for vt in top_counts}
        for level, counts in (("partition", partition_counts), ("top", top_counts), ("group", group_counts)):
            total = sum(counts.values())
            share = 100.0 * counts["SL"] / total
            lines.append(f"{level}_cells {total} slvt {counts['SL']} lvt {counts['L']} rvt {counts['R']} "
                         f"slvt_pct {share:.1f}")
            if share > args.slvt_max:
                misses.append(f"{level} SLVT share {share:.1f}%")
    except InputError as error:
        print(f"FAIL layout figures: {error}", file=sys.stderr)
        return 1

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print(f"FAIL layout figures: {', '.join(misses)}", file=sys.stderr)
        return 1
    print("PASS layout figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
