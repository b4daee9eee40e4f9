#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# TARGETS

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.5
LEAST_HALO_UM = 2.0
HIGHEST_SIGNAL_LAYER = "M6"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLY_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CHAINS = 4
MACRO_ORIENTATIONS = {"west": "FN", "east": "N"}  # MY on the west edge, R0 on the east edge
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(SL|L|R)$")
TAP = re.compile(r"^TAPCELL_ASAP7_75t_(SL|L|R)$")
BUFFER = re.compile(r"^(BUF|HB\d|INV)\w*_ASAP7_75t_(SL|L|R)$")

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def passed(text):
    print("pass " + text)


# READING

def lef_sizes(files):
    sizes = {}
    for file in files:
        name = None
        for line in Path(file).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(file):
    """The DEF's header values and its sections as lists of statements."""
    text = Path(file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count_x) * int(step_x)) / units))
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        body = found.group(1) if found else ""
        sections[name] = [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]
    return units, die, rows, sections


def components(statements, units):
    found = {}
    for statement in statements:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        found[words[1]] = (words[2], location)
    return found


def pins(statements, units):
    found = {}
    for statement in statements:
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        found[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        }
    return found


def nets(statements):
    found = {}
    for statement in statements:
        name = statement.split()[1]
        found[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    return found


# CHECKS

def check_utilization(floorplan, sizes):
    units, die, rows, sections = floorplan
    cells = components(sections["COMPONENTS"], units)
    left = min(row[0] for row in rows)
    right = max(row[2] for row in rows)
    bottom = min(row[1] for row in rows)
    top = max(row[1] for row in rows) + sizes["row_height"]
    core = (right - left) * (top - bottom)
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in cells.values() if not TAP.match(master))
    utilization = 100.0 * area / core
    text = f"utilization at the floorplan {utilization:.1f}% (target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT})"
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        fail(text)
    else:
        passed(text)
    side_ratio = (right - left) / (top - bottom)
    text = f"core {right - left:.2f} x {top - bottom:.2f} um, near-square (ratio {side_ratio:.3f})"
    if abs(side_ratio - 1.0) > 0.02:
        fail(text)
    else:
        passed(text)
    return left, right, bottom, top


def check_macros(placed, sizes, core, macro_names):
    units, die, rows, sections = placed
    cells = components(sections["COMPONENTS"], units)
    left, right, bottom, top = core
    boxes = []
    for name, (master, location) in cells.items():
        if master not in macro_names:
            continue
        if location is None:
            fail(f"macro {name} is not placed")
            continue
        x, y, orientation = location
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            fail(f"macro {name} is turned by 90 degrees ({orientation})")
            continue
        boxes.append((name, x, y, x + width, y + height))
        if abs(x - left) < 0.5:
            side = "west"
        elif abs(x + width - right) < 0.5:
            side = "east"
        else:
            fail(f"macro {name} at x {x:.2f} is on neither side edge")
            continue
        if orientation != MACRO_ORIENTATIONS[side]:
            fail(f"macro {name} on the {side} edge is {orientation}, not {MACRO_ORIENTATIONS[side]}")
        else:
            passed(f"macro {name} on the {side} edge, {orientation}, pins toward the logic")
    found = sorted(master for master, _ in cells.values() if master in macro_names)
    if found != sorted(macro_names):
        fail(f"macros placed {found}, expected {sorted(macro_names)}")

    closest = None
    intruders = 0
    for name, (master, location) in cells.items():
        if master in macro_names or master not in sizes or location is None:
            continue
        x, y, _ = location
        width, height = sizes[master]
        for _, box_left, box_bottom, box_right, box_top in boxes:
            gap_x = max(box_left - (x + width), x - box_right, 0.0)
            gap_y = max(box_bottom - (y + height), y - box_top, 0.0)
            gap = max(gap_x, gap_y)
            if closest is None or gap < closest:
                closest = gap
            if gap < LEAST_HALO_UM - 1e-3 and not TAP.match(master):
                intruders += 1
    text = f"keep-out around macros: closest cell {closest:.2f} um, {intruders} cells inside {LEAST_HALO_UM} um"
    if intruders:
        fail(text)
    else:
        passed(text)


def check_pins(placed):
    units, die, rows, sections = placed
    found = pins(sections["PINS"], units)
    die_top = die[3]
    wrong = []
    for name, pin in found.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in SUPPLY_LAYERS:
                fail(f"supply pin {name} on {pin['layer']}")
            continue
        if pin["at"] is None or abs(pin["at"][1] - die_top) > 0.5 or pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(name)
    signals = [name for name, pin in found.items() if pin["use"] not in ("POWER", "GROUND")]
    text = f"{len(signals) - len(wrong)} of {len(signals)} signal pins on the north edge"
    if wrong or not signals:
        fail(text + (": " + " ".join(wrong[:8]) if wrong else ""))
    else:
        passed(text)


def check_layers(report):
    settings = dict(line.split(None, 1) for line in Path(report).read_text().splitlines() if line.strip())
    lowest, highest = settings["signal_layers"].split()
    text = f"signal routing on {lowest} to {highest}"
    if lowest not in SIGNAL_LAYERS or highest != HIGHEST_SIGNAL_LAYER:
        fail(text + f", the partition routes on M1 to {HIGHEST_SIGNAL_LAYER}")
    else:
        passed(text)


def check_supply_layers(placed):
    units, die, rows, sections = placed
    used = set()
    for statement in sections["SPECIALNETS"]:
        used.update(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+)", statement))
    metals = sorted(layer for layer in used if layer.startswith("M"))
    above = [layer for layer in metals if layer not in SUPPLY_LAYERS]
    text = f"supply grid on {' '.join(metals)}"
    if above or not metals:
        fail(text)
    else:
        passed(text)


def check_scan(placed, netlist):
    units, die, rows, sections = placed
    cells = components(sections["COMPONENTS"], units)
    connections = nets(sections["NETS"])
    synthesized = len(re.findall(r"^\s*DFF\w+_ASAP7_75t_\w+\s", Path(netlist).read_text(), re.M))
    plain = [name for name, (master, _) in cells.items() if FLOP.match(master) and not master.startswith("SDFH")]
    scan = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    text = f"{len(scan)} scan flops for {synthesized} synthesized flops, {len(plain)} left without scan"
    if plain or len(scan) != synthesized or not scan:
        fail(text)
    else:
        passed(text)

    net_at = {}
    loads_on = {}
    for net, pins_on_net in connections.items():
        for instance, pin in pins_on_net:
            net_at[(instance, pin)] = net
            loads_on.setdefault(net, []).append((instance, pin))
    # scan_en reaches the flops through the buffer tree that placement built, with an even count of inverters
    enable = set()
    reached = [("scan_en", False)]
    seen = set()
    while reached:
        net, inverted = reached.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads_on.get(net, []):
            master = cells.get(instance, ("", None))[0]
            if pin == "SE" and instance in scan and not inverted:
                enable.add(instance)
            elif pin == "A" and BUFFER.match(master):
                reached.append((net_at.get((instance, "Y")), inverted != master.startswith("INV")))
    if enable != scan:
        fail(f"{len(scan - enable)} scan flops without scan_en on SE")
    else:
        passed("every scan flop has scan_en on SE")

    on_chains = set()
    for chain in range(CHAINS):
        net = net_at.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net is not None:
            following = [instance for instance, pin in loads_on.get(net, []) if pin == "SI" and instance in scan]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in on_chains:
                fail(f"chain {chain} runs into {flop} twice")
                break
            on_chains.add(flop)
            length += 1
            net = net_at.get((flop, "QN"))
        buffers = [instance for instance, pin in loads_on.get(net, []) if pin == "A"]
        reaches_output = any(net_at.get((buffer, "Y")) == net_at.get(("PIN", f"scan_out[{chain}]"))
                             for buffer in buffers)
        text = f"chain {chain} from scan_in[{chain}] to scan_out[{chain}]: {length} flops"
        if length == 0 or not reaches_output:
            fail(text + ", and it does not reach its output pin")
        else:
            passed(text)
    if on_chains != scan:
        fail(f"{len(scan - on_chains)} scan flops on no chain")
    else:
        passed("every scan flop is on a chain")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the partition's floorplan and placed design to the floorplan and scan targets.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="the floorplan stage's settings, default beside the floorplan")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    macro_names = arguments.macros.split()
    sizes = lef_sizes(
        [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
        + [platform / "lef" / f"{name}.lef" for name in macro_names])
    sizes["row_height"] = 0.270
    report = arguments.report or str(Path(arguments.floorplan).with_suffix(".rpt"))

    floorplan = def_sections(arguments.floorplan)
    placed = def_sections(arguments.placed)
    core = check_utilization(floorplan, sizes)
    check_macros(placed, sizes, core, macro_names)
    check_pins(placed)
    check_layers(report)
    check_supply_layers(placed)
    check_scan(placed, arguments.netlist)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the targets missed")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FLOORPLAN CHECK FAILED: could not run ({type(error).__name__}: {error})")
        sys.exit(1)
